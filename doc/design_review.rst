Design review
=============

The architecture plan was reviewed before design work by working concrete cases through it. Every fault found was fixed in the plan, and rows R1 to R14 keep the result. Rows R15 to R19 are faults found in later work on the architecture. Each was fixed or settled in the specification. The last column names the testbench run or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane ends a page while the others are mid-page. The next page's header and 16 index beats come before its data, a two-beat buffer runs dry for at least 8 cycles and the rate falls to about 31.75 bytes a cycle.
     - high
     - Header, index and discarded beats need no data-buffer room, each lane has more data buffering, and the router serves ready lanes round-robin.
     - ``test=workload``, ``test=index16``
   * - R2
     - Sixteen blocks of sequences with 14 literals and a 4-byte match barely compress. Four pages need about 1,092 beats in 1,024 cycles, so the rate is at most 30 although every sequence has 8 bytes.
     - medium
     - The specification states the input bound of 256 beats a page, and the workload stays inside it.
     - ``test=workload``, with the workload pages held to the bound by the model
   * - R3
     - Rows of 40 bytes with a field at byte 24 are framed at 32 bytes, so every later row is decided on the wrong bytes. The status needs the sequence number and dropped count, which only the header unit knows.
     - medium
     - Row length and key select reach the filter on ``cfg_``. A page descriptor travels with the page end on ``lnk_`` and ``dec_``, and each block's decoded length rides on its first link word.
     - ``test=rows``, ``test=drop``
   * - R4
     - A match of offset 3 on a word boundary needs five bytes of the word being built, which no stage holds, so offsets 1 to 7 come out wrong.
     - medium
     - The byte select has a replicate mode for offsets below 8, with a one-hot select decoded a cycle early.
     - ``test=offsets``
   * - R5
     - The key term is rewritten while a page is in a lane. The header unit dropped blocks under the old term and the filter drops the rest under the new one, so the page returns no rows.
     - high
     - Row length, key select, term and table registers accept writes only while the engine is disabled and drained, and answer SLVERR otherwise.
     - ``test=registers``
   * - R6
     - ``rst_n`` falls shortly after an edge while a beat is offered to a ready lane. The registered ready stays high, the router counts a beat that the reset clears, and the ready can go metastable near the edge.
     - medium
     - Every ready and valid port is held low by the synchronized reset, and the router restarts its job after a core reset. Assertion is synchronized as well (R18).
     - ``test=reset_core``
   * - R7
     - A core reset in mid-page leaves the router sending the rest of the page, which the cleared context reads as a header, and every later page on that lane is out of frame.
     - high
     - A context opens only on a beat with the magic and 1 to 16 blocks, and ``in_last`` always closes it. Lengths that disagree with ``in_last`` make the page malformed.
     - ``test=reset_core``, ``test=malformed``
   * - R8
     - A signed key range of -5 to 3 read unsigned has its minimum above its maximum, and the block is dropped without notice.
     - medium
     - The index follows the key term's signedness. A block whose minimum is above its maximum is kept and its page marked malformed.
     - ``test=drop``, ``test=malformed``
   * - R9
     - After the late change a block starting with a match of offset 4 takes its bytes from the forwarding loop, not the window, so a fix at the macros' read data leaves them nonzero, and a mask added to the loop later lengthens the lane's tightest path.
     - high
     - The frozen lane computes a per-byte zero mask in the copy address stage from a region start register and applies it at the final byte select. The late change only moves the register's load to each block start.
     - ``test=offsets`` at a page start, not yet run at a block start
   * - R10
     - The macro model charges 1.345 pJ a clock edge, so an ungated macro draws 5.7 mW before sign-off adds 2.5 mW, and the 1% partition share allows only 0.6 ohm to each macro. The macro's 218 ps read has only a typical view.
     - high
     - Each bank's read and write clocks are gated by their own enables in the SRAM wrapper, the read is timed at 240 ps, and the IR split is checked on each placed partition.
     - placement run, sign-off timing
   * - R11
     - The output stage sits behind the filter's tree and the input stage does not, so the two groups of port registers lie 130 to 240 ps apart against a 47 ps limit.
     - medium
     - Every ``clk`` register shares one target latency, a partition's pin latency plus its own tree.
     - sign-off timing
   * - R12
     - Both clocks are created at zero phase, but the chip's divider adds 27 to 85 ps, and a register-bus path with 10 ps of hold slack fails on the chip.
     - medium
     - 50 ps between ``clk`` and ``ctrl_clk`` is modelled as clock uncertainty between them and stated as a requirement on the chip.
     - sign-off timing
   * - R13
     - A 135 x 66 um lane cannot stack two 33.6 um macros, and eight in a row with the default 10 um halo need 137 um.
     - medium
     - Lane of about 124 x 72 um with two rows of four macros in facing pairs, and halos set in the script.
     - placement run
   * - R14
     - Up to ten terms were promised with the filter sized for eight. Ten terms add about 7,000 cells and would put the filter at 66% utilization.
     - medium
     - The engine is built with one ``NUM_TERMS``, set to 6 after the first synthesis because that value comes nearest the filter's estimate.
     - placement run
   * - R15
     - With the lanes in step, four 16-block indexes fill the stream for 68 cycles, and each lane waits 72 cycles for its next data beat. A buffer of six beats lasts 24 cycles.
     - high
     - Each lane buffers 20 beats, four at the top and a 32-word link FIFO in the lane, which cover the 72 cycles and the latency from the input port to the lane's parser (specification, Sizes and margins).
     - ``test=index16``, ``test=workload``
   * - R16
     - A block that decodes short leaves an incomplete row, so the filter waits for bytes that never come, or frames the next page's rows from the wrong byte.
     - high
     - The lane pads or cuts every block to its indexed decoded length and reports it, and the filter discards an incomplete row at the page end.
     - ``test=malformed``
   * - R17
     - A page's status can leave after rows of the same lane's next page, because only one status leaves per beat and a status may wait behind other lanes' statuses while its lane's rows go on.
     - low
     - Allowed. Statuses of a lane stay in page order and the router assigns rows by the rows-passed count.
     - ``test=stall``, ``test=random``
   * - R18
     - An asynchronous assertion of a reset clears ready and valid registers between clock edges, so a port can change in the middle of a cycle and a transfer is half seen.
     - medium
     - The synchronizers synchronize assertion as well as release, so every port changes only at a clock edge. The minimum reset lengths cover the extra edges.
     - ``test=reset_core``, ``test=reset_ctrl``, ``test=reset_both``
   * - R19
     - For offsets 1 to 7 the zero mask was taken from the match's nominal source, not from the replicated byte actually selected, so bytes before the page start passed and the previous page's data leaked into the new one.
     - high
     - The mask is computed from the address of the byte actually selected, match start - d + (k mod d).
     - ``test=offsets``
