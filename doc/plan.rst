Mikulov-DSE specification
=========================

Mikulov-DSE is the LZ4 page decompressor and scan filter of the database scan offload chip, which carries eight of them behind its storage DMA. The chip's scan-fabric router sends LZ4-compressed pages of up to 8 KB on a 256-bit stream. The engine reads each page's block index, drops the blocks that the key term rules out, decodes the remaining blocks in four lanes and filters every row against a predicate of ``NUM_TERMS`` terms. The rows that pass go back to the router as four 64-bit slots a beat, one slot per lane, together with a 32-bit status for every page. Control is a 32-bit AXI4-Lite slave.

The engine runs at 1.06 GHz (943 ps) in ASAP7 and sustains 32 decoded bytes per cycle (34 GB/s) on pages within the input bound. It is built hierarchically with 36 SRAM macros, each a 128 x 64 1R1W register file behind ``dse_sram_128x64``. Ports, page bytes, stream protocols and registers are specified in the document Interface, and the chip's side of the boundary in Integration notes.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 52 12

   * - level
     - instances
     - contents
     - macros
   * - ``dse_top``
     - 1
     - input and output stages, header unit and dispatch, AXI4-Lite slave, engine registers, reset synchronizers
     - none of its own
   * - ``dse_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - link FIFO, sequence parser, copy engine, 8 KB window, output stage
     - 8 (window)
   * - ``dse_filter``
     - 1 (``u_filter``)
     - row framing, term evaluation, truth table, four row buffers, slot and status output, term and table registers
     - 4 (row buffers)

The first estimate is 20,000 cells for a lane, 22,000 for the filter at eight terms and 12,000 for the top's own logic. The partitions are hardened once each and instantiated without parameter override. Data flows from the south edge through the input stage and the header unit into each lane's data buffer, over the lane's link into the lane, from the lanes into the filter, and from the filter through the output stage back to the south edge.

``NUM_TERMS`` in the package ``dse_pkg`` sets the number of predicate terms. The engine is built with 6, the value within the accepted 6 to 10 whose synthesized filter comes nearest the filter's estimate of 22,000 cells, and the page format and register map leave room for 10. The truth table has 2^NUM_TERMS entries, so the value changes the filter's size and nothing else. It also appears in the ID register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 10 38

   * - clock
     - source
     - func
     - shift
     - logic
   * - ``clk``
     - port
     - 943 ps
     - 10 ns
     - datapath, both partitions, register bus, engine registers
   * - ``ctrl_clk``
     - port, ``clk`` divided by two outside the engine
     - 1,886 ps
     - 10 ns
     - AXI4-Lite slave and its port registers, ``irq`` register

The rising edges of ``ctrl_clk`` coincide with every other rising edge of ``clk``, up to 50 ps apart at the engine's pins. The two clocks are therefore synchronous, and every transfer between them is timed as a single-cycle ``clk`` path without a synchronizer. The 50 ps offset is modelled in the SDC as clock uncertainty between the two clocks, on top of the 28 ps setup and 8 ps hold uncertainty of every path. Every AXI4-Lite and ``irq`` port is launched or captured by a ``ctrl_clk`` register, because a ``clk`` register on such a port would see one core period against a 1,040 ps port budget. The two clock trees are built separately and matched in insertion delay at the top.

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1, both clocks run at 10 ns and every clock gate is held open through its test enable. Clock gates are ``ICGx*`` cells behind ``dse_clock_gate``. The engine contains no clock divider.

Resets
------

The core reset ``rst_n`` and the control reset ``ctrl_rst_n`` are active low and asynchronous at the port. Each passes a ``dse_reset_sync`` on its own clock, two plain flip-flops that synchronize assertion as well as release. Every other register resets synchronously from its domain's synchronized reset, and the partitions receive the synchronized core reset on their ``rst_n`` port, each from a copy of the top's last reset stage of its own. Because assertion is synchronized too, every port changes only at a clock edge of its own domain, also when a reset arrives. The clock must run while a reset is asserted, since a reset takes effect only through clocked flip-flops. Every ready and valid port is held low while the reset of the logic behind it is asserted, so that no port accepts or offers a transfer during reset. The port values edge by edge are given in Interface, section Ports during reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` returns every core-domain register to its reset value. This covers the input and output stages, the header contexts, the data buffers, both partitions, and the engine registers including the term and table registers in the filter. Every page in flight is discarded without a status, and a beat offered around the assertion may be lost. The router must restart its job after a core reset. The control side samples the synchronized core reset on ``ctrl_clk``. While it sees the reset, the slave accepts no access, and an access that it had accepted but not yet answered completes with SLVERR (a read returns 0). An access already answered keeps its response. ``irq`` falls because the interrupt status is cleared.

After release ``in_ready`` stays low until software sets CTRL.enable, which resets to 0, and the term, table, row length and key select registers must be written again if other than their reset values are wanted. An AXI4-Lite access presented in the first cycle after release waits until the control side sees the release and then completes normally, returning reset values.

Control reset alone
~~~~~~~~~~~~~~~~~~~

``ctrl_rst_n`` clears the AXI4-Lite slave and the ``irq`` register and abandons an access in progress without a response. A write whose register-bus request has already been issued takes effect, and one whose request has not been issued does not. The reset never creates, repeats or cuts a register-bus request. The datapath and every ``clk`` register run on, including the interrupt status and enable registers, so ``irq`` rises again after release if an enabled interrupt is still pending. The control fabric is expected to be reset with the slave, because an abandoned access gets no response. After release the slave is idle and an access presented in the first cycle completes normally.

Both resets
~~~~~~~~~~~

Each reset keeps its own effect when both are asserted, in either order or together. An access in progress when the control reset reaches the slave gets no response, even if the core reset has already been seen.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 4 ``clk`` cycles and ``ctrl_rst_n`` for at least 4 ``ctrl_clk`` cycles, with the clock running. The synchronizer takes two edges, after which the synchronized reset stays low for as many cycles as the port was low. Every synchronously reset register needs one edge of it. Four ``clk`` cycles are two ``ctrl_clk`` cycles, so the control side samples the core reset at two of its edges whatever the phase of the reset against ``ctrl_clk``, which it needs to hold its ready ports low and to answer an access with SLVERR. For the control reset, the slave and ``irq`` registers take their reset values at the first edge of the synchronized reset, and the remaining edges cover the one-cycle register-bus request that may be in flight when the reset arrives.

Page format
-----------

A page is a sequence of 256-bit beats that the router marks with its lane in ``in_lane`` and ends with ``in_last``. The first beat is the header (magic, sequence number, block count, compressed page length). Then one index beat follows for each block, with the block's compressed length, decoded length and the key minimum and maximum. The key values are 64-bit, already sign- or zero-extended to follow the key term's width and signedness. The blocks follow in index order, each starting on a beat boundary and occupying ceil(clen/32) beats, the rest of its last beat being padding. Each block holds standard LZ4 block data (tokens, literal and match length extensions in bytes of 255, 2-byte little-endian offsets, minimum match 4, last sequence with literals only).

A page has 1 to 16 blocks and decodes to at most 8,192 bytes. Rows are 32 to 256 bytes, a multiple of 8, set by ROW_LEN, and every block decodes to whole rows. Pages are interleaved beat by beat across the lanes, and page n of a job goes to lane n mod 4. That rule belongs to the router and the engine does not check it. The byte layout is given in Interface, section Page format.

Input bound
-----------

A lane emits 8 decoded bytes per cycle, so an 8 KB page takes it 1,024 cycles and the four lanes finish four pages in that time. The stream carries 1,024 beats in the same 1,024 cycles, which is 256 beats per page. Full rate (32 decoded bytes per cycle) is promised only for pages that fit in 256 beats, header, index and padding included, and whose sequences each decode to at least 8 bytes. Pages outside that bound are decoded and filtered correctly at a lower rate. For example, sixteen blocks of sequences with 14 literals and a 4-byte match barely compress, and four such pages need about 1,092 beats, which limits the rate to about 30 bytes per cycle.

Header unit
-----------

The header unit in the top keeps one context for each lane, so four pages can be open at once. A context in the idle phase opens a page only on a beat whose bytes 0 to 3 hold ``PAGE_MAGIC`` (0x4C5A3450) and whose block count is 1 to 16. Any other beat is discarded, and so is every later beat of that lane up to and including the next ``in_last`` (the discard phase). A discarded beat that carries ``in_last`` itself leaves the context idle. ``in_last`` always closes a context. This brings a lane back into frame after a core reset in mid-page or after a corrupt header. Header and index beats go to the context alone and need no data-buffer room.

Block drop
~~~~~~~~~~

The header unit decides for each index beat whether the block is dropped. A block is dropped when all of these hold:

* KEY_SEL.enable is 1 and the filter's ``key_droppable`` is 1, so that no table entry with the key term false passes a row.
* The block's key minimum is not above its maximum, compared in the key term's signedness.
* The block's compressed length is above 0.
* The key term is false for every value from the minimum to the maximum, by the rule below.

===========  ==============================================
op           key term false for every value in [min, max]
===========  ==============================================
0 (``=``)    c < min or c > max
1 (``!=``)   min = max = c
2 (``<``)    min >= c
3 (``<=``)   min > c
4 (``>``)    max <= c
5 (``>=``)   max < c
6, 7         always (the term is always false)
===========  ==============================================

Here c is ``key_const``, and every comparison uses ``key_signed``. A dropped block's beats are discarded whole and the block is counted in the page descriptor. A block whose minimum is above its maximum is kept and its page is marked malformed. A block with compressed length 0 occupies no beat, is not sent, and marks its page malformed.

Header findings
~~~~~~~~~~~~~~~

The header unit marks a page malformed in its descriptor for any of these findings:

* The compressed page length in the header differs from 32 times the number of beats received up to ``in_last``.
* The beat count expected from the index, 1 + block count + the sum of ceil(clen/32) over every block, differs from the beats received up to ``in_last``.
* A block's decoded length is 0 or above 8,192, or the decoded lengths of all indexed blocks, dropped or kept, add up to more than 8,192.
* A block's key minimum is above its maximum.
* A block's compressed length is 0.

When ``in_last`` comes early, a kept block that it cuts short is sent with the bytes received, and blocks whose data never arrived are not sent. When it comes late, the beats beyond the last indexed block are discarded. Either way the page closes at ``in_last``. Interface, section Page length and in_last, lists the cases.

Link words and descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~

Each kept block goes to its lane as ceil(clen/16) link words of 16 bytes, in order. The first word carries ``lnk_first`` and the block's decoded length, limited to 8,192. The last carries ``lnk_last`` and its count of valid bytes (1 to 16), and every other word carries 16. Padding bytes past the compressed length are never sent. After the page's last beat the context sends one end word with ``lnk_end`` and the page descriptor. Every page that opened sends exactly one end word, also a page whose blocks were all dropped, so that its status leaves in order.

The descriptor is ``DESC_W`` = 21 bits wide. Bits [14:0] hold header sequence bits [14:0], bits [19:15] the count of dropped blocks (0 to 16) and bit 20 the header's malformed finding. The lane ORs its own findings into bit 20, and the filter turns the descriptor into the page status.

Dispatch and buffering
----------------------

``in_ready[n]`` is registered and depends on lane n's context alone. It is high when the lane's data buffer has room for the next beat and for every beat in the input pipeline that may carry data, and the lane's four page-end slots can take every page end that may still arrive. A beat that the header and index already decoded show to be a header, index or discarded beat needs no data-buffer room. Such beats are the next two in the idle phase and the next three in the discard phase. In the index phase and inside a dropped block they are the beats left of the index or the block, but no more than the first beat that may be the page's last and the two after it, because ``in_last`` can end a page at any beat and the two beats after it may be the next page's header and first index beat. With a full data buffer a lane therefore holds off the next page's header and index beats for a few cycles. While CTRL.enable is 0 an idle context accepts nothing, and pages already open run to completion.

Each lane has a data buffer of four beats at the top (``LINK_BEATS``), which feeds the lane's link at one 16-byte word per cycle, and the lane's own link FIFO of 32 words (16 beats). Together they hold 20 beats of data for each lane. The depth follows from the page change near the input bound and the latency to the lane's parser, derived in Sizes and margins. The router must serve the ready lanes round-robin, because that derivation rests on it.

Decode lane
-----------

A lane takes link words into its 32-word link FIFO, parses LZ4 sequences from them and passes literals and matches through a command queue of four entries to the copy engine, which builds 8-byte output words in decoded order. The queue is sized in Sizes and margins. Each link word is registered once in the lane before its FIFO, and ``lnk_ready`` counts that word with the FIFO's. A lane emits one word in every cycle in which it has input and ``dec_ready`` is high, for every offset from 1 to 8,192, as long as each sequence decodes to at least 8 bytes. Page and block changes cost no cycle, and neither does a sequence end, so bytes of consecutive sequences share an output word.

Window
~~~~~~

The window holds 8,192 bytes in eight banks of 128 x 64 bits. Byte address a lies in word a/8, bank (a/8) mod 8 and row a/64, so the two words that an unaligned 8-byte read touches always lie in different banks, and each bank serves at most one read and one write a cycle on its own ports. Each page writes from window address 0. The window receives exactly the words that the lane emits, so a block begins at the word after the previous block's last emitted word, and padding words are written as zeros. A match source address is the destination address minus the offset.

The read address is registered straight into the macro's read address. The read data (218 ps after the clock, timed at 240 ps) passes only through the byte rotation and source select into a register. A read never addresses a word being written at the same edge. Bytes whose words are still in the write pipeline are taken from the pipeline registers instead of the macro.

Short offsets
~~~~~~~~~~~~~

Offsets of 8 to 15 take their bytes from the most recent output words, which are not yet in the window. That forms a one-cycle loop from the output register through the byte select back into the output register. Offsets of 1 to 7 use a replicate mode. Byte k of the match, counted from the match start, takes the byte at address match start - d + (k mod d), where d is the offset. Those d bytes lie in the previous output word or earlier in the word being built. The replicate select is decoded one cycle early into one-hot form, so only one 8-to-1 byte mux stays on the loop.

Zero mask
~~~~~~~~~

A source byte whose address lies before the region start yields a zero byte. The mask is computed per byte in the copy address stage, from the address of the byte actually selected and the region start register, and applied at the final byte select. It therefore covers window, forwarded, loop and replicated bytes alike. For offsets 1 to 7 the address tested is match start - d + (k mod d), so a match at a page start never picks up bytes of the previous page. The region start register is loaded at every page start. Its load is a single, clearly named register enable in the copy address stage, because the late change moves that load to every block start.

Block length and page end
~~~~~~~~~~~~~~~~~~~~~~~~~

Each block emits exactly ceil(L/8) words, where L is the decoded length on its first link word. A block that decodes short is padded with zero bytes, and one that decodes long is cut at L bytes. Bytes of the last word past L are zero. A page emits at most 1,024 words, and anything beyond is cut. The page's last data word carries ``dec_end`` and ``dec_desc``, the descriptor with bit 20 set to the header finding OR the lane's own findings. A page without data words leaves as one word with ``dec_end`` and ``dec_nodata`` set and ``dec_data`` = 0. The lane may hold a page's last word until it sees the end word on the link, but in steady state it must not lose a cycle per page.

Lane findings
~~~~~~~~~~~~~

The lane marks a page malformed for any of these:

* an offset of 0
* a match source before the page start
* a sequence that runs past the block's compressed bytes
* a block whose decoded length differs from ``lnk_dec_len``
* a page that decodes to more than 8,192 bytes
* a block decoded length that is not a multiple of the row length (``cfg_row_len`` words of 8 bytes)

A match with offset 0 yields as many bytes as its length, each 0, and a sequence that runs past its block's compressed bytes yields the bytes present, the rest of the block being zero. A block ends normally when its compressed bytes are used up at a sequence boundary. Decoding always goes on to the block end, so a bad page never stalls the lane. A match that reaches before its block's start but stays inside the page copies the window as it stands.

Filter
------

The filter takes one word a cycle from each lane, frames rows per lane, decides every row from its first 32 bytes and returns the rows that pass on the slot of their lane.

Row framing
~~~~~~~~~~~

Rows are framed per lane by ``cfg_row_len`` (words of 8 bytes, 4 to 32) from each page start. An incomplete row at the page end (``dec_end``) is discarded, and framing restarts with every page. A block that decoded to other than whole rows therefore never shifts the next page's rows.

Terms and table
~~~~~~~~~~~~~~~

Term n takes a field of 1, 2, 4 or 8 bytes from the row's first 32 bytes at the configured byte offset, aligned down to the field width. The field is little-endian and is sign- or zero-extended to 64 bits as configured, then compared with the term's 64-bit constant, signed or unsigned as configured. The operators are ``=``, ``!=``, ``<``, ``<=``, ``>`` and ``>=``, and op codes 6 and 7 are always false. Term n's result is bit n of the truth-table index, and a row passes when the table bit at that index is 1. After reset every term register is 0 and every table bit 1, so every row passes.

The filter exports the key term's op, signedness and constant (term ``cfg_key_sel``) to the header unit on ``key_``. It also exports ``key_droppable``, which is 1 when no table entry whose index has bit ``cfg_key_sel`` at 0 is 1, and 0 when ``cfg_key_sel`` is ``NUM_TERMS`` or above. Every ``key_`` output is registered.

Decision and row buffer
~~~~~~~~~~~~~~~~~~~~~~~

A row's pass or drop decision comes within 9 cycles of the row's 32nd byte being accepted at the filter input, when nothing contends. An assertion in the RTL checks it. Until their row is decided, words wait in their lane's row buffer, one ``dse_sram_128x64``. The buffer is sized on that latency in Sizes and margins. Passing rows leave on slot n (lane n) in order, and dropped rows are discarded. With every row passing and ``slot_ready`` high the filter takes four words a cycle and returns four, without a bubble in steady state.

Slots and status
~~~~~~~~~~~~~~~~

The filter offers one output beat a cycle to the top, with up to four slots and one status. The top takes the beat in every cycle in which ``slot_ready``, a register in the top, is high. When ``slot_ready`` is low nothing is taken, and the filter may offer the same or another beat in the next cycle.

A page's status leaves after the page's last row on that lane has left, in the same beat or later. At most one status leaves per beat. Lanes with a status waiting take turns round-robin after the lane picked last, where a status is picked as it enters the filter's status registers, also while ``out_ready`` is low, and the statuses leave in the order picked. Statuses of one lane leave in page order, but rows of the lane's next page may leave before the previous page's status. The router finds the page boundary from the rows-passed count in the status. Every page takes at least one input beat and at most one page can end per beat, so one status per beat always keeps up. The status word is given in Interface, section Output stream.

Control
-------

The AXI4-Lite slave runs on ``ctrl_clk`` and takes one access at a time. At a ``ctrl_clk`` edge at which it is idle the slave picks the write if AW and W are both present, otherwise the read, and accepts it at the next ``ctrl_clk`` edge. Each access becomes a request on the register bus of exactly one ``clk`` cycle, and read data are sampled on the next ``ctrl_clk`` edge. The top holds the control, status, row length, key select, interrupt and counter registers, all in the ``clk`` domain. The filter holds the term and table registers and decodes 0x100 to 0x2FF from the register bus.

The row length, key select, term and table registers accept writes only while the engine is disabled and drained, and answer SLVERR otherwise without a change. No point in a running job is safe for such a change with four pages in flight, because the header unit may already have dropped blocks under the old key term. The engine is busy while any context holds an open page, or any beat or word is in the top's buffers, a lane, the filter or the output stage. It is drained when CTRL.enable is 0 and it is not busy. A context in the discard phase does not count as busy.

``irq`` is a ``ctrl_clk`` register that is 1 while any bit is set in both IRQ_STATUS and IRQ_ENABLE. The register map and every response are given in Interface, sections Register map and AXI4-Lite behaviour.

Floorplan
---------

The engine's outline is a rectangle about twice as wide as it is tall. Both streams sit on the south edge in the router's pin order, and the AXI4-Lite, interrupt, clock, reset and scan pins on the west edge. The first estimate takes 0.12 um2 a cell in the partitions, 0.14 um2 in the top and 281 um2 a macro (8.36 x 33.6 um).

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 40

   * - block
     - content (first estimate)
     - utilization
     - outline (first estimate)
   * - ``dse_lane``
     - 2,400 um2 cells, 2,247 um2 macros
     - 52%
     - about 8,900 um2 (124 x 72 um)
   * - ``dse_filter``
     - 2,640 um2 cells, 1,124 um2 macros
     - 54%
     - about 7,000 um2 (45 x 156 um)
   * - ``dse_top``
     - 1,700 um2 cells
     -
     - strip 40.5 um tall along the south edge

::

   +-------------+----------+-------------+
   |  u_lane1 R0 |          |  u_lane3 MY |
   +-------------+ u_filter +-------------+
   |  u_lane0 R0 |          |  u_lane2 MY |
   +-------------+----------+-------------+
   | top strip: input and output stages,  |   west edge: AXI4-Lite, irq,
   | header unit, data buffers, control   |   clocks, resets, scan
   +========== south edge pins ===========+

The lanes ``u_lane0`` and ``u_lane1`` are placed west in R0, ``u_lane2`` and ``u_lane3`` east in MY, and the filter in the middle. The first estimate gives a die of about 330 x 176 um. Channels between partitions are at most 12 um wide, and the south lanes abut the top strip. Lanes 0 and 1 lie over output slots 0 and 1, lanes 2 and 3 over slots 2 and 3. Each lane's ``dec_`` edge faces the filter, which is why lanes 2 and 3 are mirrored.

The lane's link FIFO of 32 words is flip-flops and is not in the first estimate. The lane outline is therefore set from its synthesized area at 52%, with at least 67.2 um of height for two rows of macros, and the die grows with it while staying about twice as wide as tall. With ten terms the filter would grow by about 7,000 cells to about 8,500 um2 (about 55 x 156 um), since at its eight-term outline it would sit at 66% utilization.

Partition pins
~~~~~~~~~~~~~~

A lane has ``lnk_``, ``cfg_``, ``clk``, ``rst_n`` and ``scan_*`` on its south edge and ``dec_`` on its east edge, as placed for ``u_lane0``. Lanes 0 and 2 take their link straight from the strip, while the links of lanes 1 and 3 cross lanes 0 and 2 vertically on M7. The filter has the ``dec_`` ports of lanes 0 and 1 on its west edge, those of lanes 2 and 3 on its east edge, and everything else on its south edge. The input bus runs along the strip, each lane's four-beat data buffer sits below its link pins, and the slots leave the filter's south edge and spread along the strip to their bytes.

Macros
~~~~~~

A lane holds its eight window macros in two rows of four. The macro's signal pins are all on its left edge on M4, so the macros stand in facing pairs, an MY macro west of an R0 macro with their pin edges across a shared pin channel. Two stacked macros need 67.2 um of height. The filter's four row buffers stand along its west and east edges, two on each side next to the lanes they serve, with their pins facing inward. Lane 0's buffer stands one buffer height below lane 2's, so that the band below the middle, through which every wire from the upper half reaches the south pins, is never narrowed from both sides at once. Halos are set by the floorplan script and not left at the platform default. The lane floorplan leaves room in the copy address path beside the window macros for the late change.

Routing and power
~~~~~~~~~~~~~~~~~

The lanes and the filter route signals on M1 to M6 and have their supply pins on M6 straps. The top routes on M1 to M7 and uses only M7, which runs vertically, over the partitions, so horizontal top-level wiring stays in the strip and the channels. The filter stands across the full height, so no top layer crosses it east to west and every east-west top wire runs in the strip. The strip is 40.5 um tall for that reason, since a 20 um strip overflowed global routing by over 10,000 on M2 to M6. The global router treats the top routing layer above a partition as unreachable, because the partition's obstruction reaches the layer below it, so the top flow gives it M8 with no capacity and routes signals on M7 at most. M8 and M9 carry the top's power mesh and nothing else. The M9 straps are 4 um wide at a 10.8 um pitch and cross the partitions, where stacks join them to the partitions' M6 pins. M8 straps run 1.6 um wide (the layer's maximum is 2 um) in the strip and channels, and over each partition in the gaps between its M6 strap pairs, so that they clear the stacks. Those over a partition reach 3 um beyond its edges, short of the other rail's M8 in the channel by 0.4 um, so that they also meet the M9 straps beside it: the filter's VDD bumps stand on the straps just west and east of it, and with its stripes ending 1 um inside its edges the filter was fed only through the strip (14.06% static drop on VDD in full pass 9's top, and 1.85% on a copy of that top with its stripes redrawn to reach out; runs/signoff.rst).

The static IR-drop limit of 3% of the supply is shared between the levels because their drops add. Each partition takes 1% and the top 2%, and every window and row-buffer macro is taken at 2.5 mW. Each bank's read and write clocks pass their own clock gate in the SRAM wrapper, enabled only for an access, because the macro model charges 1.345 pJ on every clock edge and an ungated bank would draw about 5.7 mW before the 2.5 mW that sign-off adds. At the top the drop is taken from the chip's bump sites, each rail's bumps on a 50 um grid as points on the M9 straps under a 16 um pad. The split is checked by an IR run on each placed partition.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge. Every ``clk`` register in the engine shares one target latency, so the top's registers, both port stages included, are balanced to a partition's pin latency plus its own tree. Port registers must stay within 47 ps of their mean. The tree builder balances on estimates, so port registers can end up outside that band on extracted wires. The flow has an ECO step that removes the builder's delay buffers above late port registers, where no port register below them then falls out of the band, and sizes up a clock gate that still drives a late one (flow/port_trim.tcl). No level uses it yet: in the lane's second ECO round of full pass 10 it took port skew from 81.5 ps to 54.4 ps at SS, short of 47.2 ps because its estimate for the changed nets read about 14 ps early, and that round left a short (runs/routing.rst). The window and row-buffer macros are clocked through their wrappers' gates, which the builder balances with the other gates of their partition. The ``ctrl_clk`` tree is matched to the ``clk`` tree in insertion delay.

The tree builder clocks each clock gate ahead of its registers by the delay of the gate and of the subtree below it, and that lead is lost from the gate's enable path. A gate that drives 150 registers through buffers leads them by about 200 ps. Before the tree is built, the flow therefore splits every gate into clones that each drive at most 16 nearby registers lying within 20 um of each other in each direction, with the original's enable and test enable, so that the lead falls to one gate and two buffer levels (about 130 ps in a partition). The gate of an SRAM wrapper drives only its macro's clock pin. It is placed at that pin and sized up, so that the pin sees a short wire and meets the clock slew limit.

The top's own tree hangs from one root buffer at the port. Below it the ``clk`` sinks west and east of the filter's middle hang on a buffer each, and the builder makes a tree below each one, because no top layer crosses the filter east to west and a branch across it would run down to the strip and back. ``ctrl_clk`` is split the same way, and the buffer on the side away from the port stands in the strip. For the same reason ``scan_en`` reaches its sinks beyond the filter through a buffer in the strip just past the filter's edge, placed before repair builds its tree. The partitions' clock pins are held off it while it is built, because the builder would otherwise balance them against their views' insertion delay with long chains of delay buffers. Each partition pin then gets a strong driver just outside its edge, and the port's wire to those drivers is buffered along its length. The target latency is the latest of three arrivals at SS: the mean arrival at the top's own ``clk`` registers, each partition's pin arrival plus its own tree (from its timing view), and the mean arrival at the ``ctrl_clk`` registers. Every other sink is then delayed to the target: the earlier side of the filter at its side buffer, the top's tree at its root buffer, a partition at its driver and ``ctrl_clk`` at its port. The FF target is not stated separately; the hold checks at FF cover the difference.

Sizes and margins
-----------------

Data buffering
~~~~~~~~~~~~~~

Near the input bound every beat of a page decodes on average to 32 bytes (8,192 bytes in 256 beats), which a lane emits in 4 cycles. The four lanes then take the whole stream between them, and the router's round-robin gives each lane one beat in four cycles. There is no spare stream capacity to fill a lane's buffer ahead of a page change. When lane n ends a page, the next page's header and 16 index beats come at that same one beat in four cycles, and the first data beat of the new page takes one more turn, 18 turns or 72 cycles after the old page's last beat.

That beat takes 17 cycles from the input port to the lane's output. It reaches the lane's parser 5 cycles after it transfers, through the input stage, the decode stage, the data buffer, the link, the lane's link register and the link FIFO, and the parser, command queue, copy engine and output stage take the other 12. While the lane emits in every cycle, the work already past its link FIFO keeps it emitting for at least those 12 cycles. The buffers must therefore bridge 72 + 5 = 77 cycles, which is 616 bytes or 19.25 beats at 32 bytes a beat, and a lane buffers 20.

Lanes out of step near the bound do not shorten the gap. A lane that changes page while the other three are in their data phase still gets one beat in four cycles, because the other lanes' buffers are also being drained at the same rate and they stay ready. With the lanes in step all four indexes arrive together and fill the stream for 68 cycles. Either way the gap is 18 turns. A buffer of six beats covers only 24 cycles and runs dry at every 16-block page change.

Command queue
~~~~~~~~~~~~~

The parser adds up a literal length's extension bytes at most eight a cycle, so the 26 extension bytes of a 6,600-literal run take it about five cycles. When the commands ahead are 16-byte literal slices and short tails, an entry of the lane's command queue holds about two output cycles of work. Four entries hold about eight cycles, which covers the parser at a page or block change into a long literal run.

Row buffer
~~~~~~~~~~

The 32nd byte of a row arrives in its fourth word, and the decision follows within 9 cycles, so a row's first word waits at most 12 cycles and 13 words of its lane have arrived by then. With the macro's write and read cycles, at most about 15 words of a lane are undecided at any time when nothing contends. One 128-word macro holds them. The rest of the buffer absorbs pauses of ``slot_ready``, so with ``out_ready`` low a lane runs on for about 110 cycles before ``dec_ready`` falls. A slower decision would take buffer space away from those pauses word for word.

Window read
~~~~~~~~~~~

The macro's read data appears 218 ps after its clock in the typical view, the only one it has. Taking a 10% derate, the read is timed at 240 ps. With 28 ps of setup uncertainty that leaves 943 - 240 - 28 = 675 ps for the byte rotation, the source select, the zero mask and the capturing register's setup. At 25 ps a gate at the SS corner that is 27 gate levels, far more than a byte rotation, a source select and a mask need, and the rest covers the 5% OCV and the skew between the macro's clock pin and the register.

Port budgets
~~~~~~~~~~~~

=====================  ============  ========  ==============  ==============================
ports                  clock         period    external delay  inside the engine (less 28 ps)
=====================  ============  ========  ==============  ==============================
``in_*``, ``out_*``    ``clk``       943 ps    330 ps          585 ps
``s_axi_*``, ``irq``   ``ctrl_clk``  1,886 ps  1,040 ps        818 ps
=====================  ============  ========  ==============  ==============================

Every ``in_*`` port goes straight into a register and every ``out_*`` port comes straight from one, so a stream port's budget holds one wire across the strip and one register. For an output the clock latency of the port register counts against its 585 ps. The minimum external delay is 0, so the input paths need hold margin for the port registers' clock latency. Paths between ``clk`` and ``ctrl_clk`` are timed over 943 ps with 78 ps of setup uncertainty and 58 ps of hold uncertainty (the 50 ps edge offset added to 28 ps and 8 ps). Port drivers are ``BUFx4_ASAP7_75t_L`` and loads are 5 fF, or 10 fF on AXI4-Lite and ``irq``.

Partition budgets
~~~~~~~~~~~~~~~~~

Every signal between levels leaves a register on one side and enters a register on the other. The sending level gets 250 ps (clock to output is 55 to 60 ps at SS in LVT), the wire gets 50 ps across a channel of at most 12 um or into the strip, and 100 ps along the strip or where the links of lanes 1 and 3 cross lanes 0 and 2 on M7. The receiving level gets the rest of the period. Valid and ready signals get a shorter share on the receiving side, so that the sender may decide them from its own state. Partition loads are 10 fF (channel wire and one repeater), and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - delay
     - share
   * - lane inputs ``lnk_*``, ``cfg_row_len``
     - 350 ps in
     - top 250, wire 100
   * - lane output ``lnk_ready``
     - 493 ps out
     - wire 100, top 393
   * - lane outputs ``dec_data``, ``dec_end``, ``dec_nodata``, ``dec_desc``
     - 693 ps out
     - wire 50, filter 643
   * - lane output ``dec_valid``
     - 493 ps out
     - wire 50, filter 443
   * - lane input ``dec_ready``
     - 500 ps in
     - filter 450, wire 50
   * - filter inputs ``dec_data``, ``dec_end``, ``dec_nodata``, ``dec_desc``
     - 300 ps in
     - lane 250, wire 50
   * - filter input ``dec_valid``
     - 500 ps in
     - lane 450, wire 50
   * - filter outputs ``dec_ready``, ``slot_valid``, ``sts_valid``
     - 493 ps out
     - wire 50, receiver 443
   * - filter outputs ``slot_data``, ``sts_data``
     - 693 ps out
     - wire 50, top 643
   * - filter inputs ``slot_ready``, ``reg_*``, ``cfg_*``
     - 350 ps in
     - top 250, wire 100
   * - filter outputs ``reg_rdata``, ``key_*``
     - 693 ps out
     - wire 100, top 593
   * - ``rst_n`` of both partitions
     - 300 ps in
     - from the partition's own copy of the top's last reset stage, placed beside it

Pin counts
~~~~~~~~~~

The south edge holds 559 pins. The input stream has 264 (256 data, ``in_valid``, two ``in_lane``, ``in_last`` and four ``in_ready``) and the output stream 295 (256 data, four slot valids, 32 status bits, ``out_status_valid``, ``out_valid`` and ``out_ready``). On the placed die's 443 um edge that is one pin in about 0.79 um. The west edge holds 238 pins, which are four clocks and resets, 106 AXI4-Lite pins, ``irq``, ``scan_en`` and 63 scan inputs and 63 scan outputs.

========================  ========  ======================
edge                      pins      length (first estimate)
========================  ========  ======================
lane south                198       124 um
lane east (``dec_``)      89        72 um
filter west, east         178 each  156 um
filter south              462       45 um
========================  ========  ======================

The filter's south edge is the densest in the engine, at one pin in about 0.1 um, because all four slots (256 bits), the status, the register bus and the key export leave there.

Late change
-----------

After sign-off a match whose offset reaches before its own block's start must write zeros instead of the window's old contents, and report through the lane's existing malformed finding. The change lands as an ECO on the routed lane database in all four instances. It moves the region start load from every page start to every block's first word, so that the zero mask covers the block, and adds at most 2% to the lane's cells with outline and pins unchanged. The frozen design's RTL and scripts stay as they are, and the ECO has its own sign-off configuration with the same limits.

RTL status
----------

The RTL is frozen as of full pass 2. The lane's misses after the first full pass, at clock-gate enables and at the link FIFO's inputs, came from the gates' early clocks and were removed in the flow by splitting the gates before the tree, with no change to the RTL. From freeze on, every RTL change needs a reason from a report, a review or a failing test, and is listed in the run records. Nine have been made: the assertions arm only after reset has acted on two edges (the top's gate-level runs from random starts), each partition takes its reset from its own copy of the core reset register in the top, placed beside it (the top's setup misses from the single register, full pass 4), each 16-bit slice of a link word has its own copy of the one-hot word select registers (the top's setup report of full pass 5, where one copy spent 78 ps buffering its 128 loads on the way to lanes 1 and 3), and the lane's link FIFO reads its head word through six one-hot copies of its read pointer, each for 25 bits and clocked only on a pop (the lane's global route report of full pass 6, -254 ps through the decoded pointer's fan-out), the filter registers its synchronous reset once at its pin, with the top's copy for it taken one stage earlier so that every filter register is reset on the same cycle as before (the filter's sign-off of full pass 7, -104.1 ps from rst_n through its fan-out in the 643 ps that the pin's budget leaves), and the lane registers each link word before its link FIFO, so that the FIFO's entry clock gates, clocked about 120 ps before the port registers, take their enables from a register instead of the ``lnk_`` ports (the lane's sign-off of full pass 15, -1.0 ps from ``lnk_valid`` into an entry gate clone's enable). Three more each have a test that failed without them. The in_ready count of beats needing no data-buffer room stops two beats after the first beat that may end the page (cases ``overrun`` and ``overrun_drop`` of ``test=stall``). Each lane's data buffer at the top holds four beats (the rate of ``test=index16``), and the lane's command queue four entries (case ``bubbles`` of ``test=index16``).

Verification
------------

The reference model (model/) builds pages from rows, compresses them with its own LZ4 encoder, applies the drop rule, decodes, filters and writes the cases with their expected outputs to tests/cases/. The self-checking top-level testbench runs them in Verilator in at most twelve runs, under 40 seconds together. The partitions are tested where they stand, inside the top.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``test=workload``
     - four busy lanes on pages within the input bound, every block kept, every row passing, ``out_ready`` high, page changes on every lane, and the printed ``FIGURE decoded_bytes_per_cycle`` (32 or more)
   * - ``test=index16``
     - 48 pages dealt round-robin at the input bound (255 and 256 beats with 16 blocks, 256 beats with 11), failing below 32 bytes a cycle in the printed ``FIGURE index16_bytes_per_cycle``, then case ``bubbles``, one lane at full speed with a page of long literal runs followed by a page that opens with 6,600 literals, and case ``slices``, one lane on sequences of 16 literals and a match of 4 to 7 bytes, each failing on any cycle without a word
   * - ``test=offsets``
     - every offset from 1 to 16 at every start byte, at page starts and inside pages, long offsets up to 8,192, length extensions at every token position, and the zero mask with offsets 1 to 16 at a page start after a page of nonzero data and matches before the page start
   * - ``test=rows``
     - rows of 32, 40, 136 and 256 bytes, fields of every width and signedness, every operator and table patterns, then rows that each differ from a passing row head in one bit, so that every bit of every lane's row head decides a term, then case ``pauses``, in which each lane's input stops inside a block until its output settles, failing when fewer row words have left than the input already received decodes to
   * - ``test=drop``
     - key drop with signed and unsigned ranges across zero, every operator, pages with all blocks dropped and the blocks-dropped count
   * - ``test=malformed``
     - bad magic, 0 or 27 blocks, truncated index, early and late ``in_last``, zero lengths, minimum above maximum, offset 0, runs past the block, blocks decoding short and long, each followed by good pages, and blocks cut one byte into the offset or short of the literals of their last sequence, with its token at every byte of a link word (case ``cuts``)
   * - ``test=stall``
     - ``out_ready`` low for 1,500 cycles, then high one cycle in four, then in random runs, with slot order, statuses behind next-page rows and the counters checked, then cases ``overrun`` and ``overrun_drop``, in which ``out_ready`` is held low while a page fills the data buffers, a page cut in its index or inside a dropped block follows, and then the next page, and case ``held256``, whose rows of 256 bytes fill a lane's row buffer while ``out_ready`` is low
   * - ``test=random``
     - mixed pages under random row lengths, terms, tables and key drops, with ``in_valid`` gaps and random ``out_ready``
   * - ``test=registers``
     - reset values, access types, every response, address and data in either order, guarded writes while busy, a write and a read pending together, interrupts
   * - ``test=reset_core``
     - core reset at the minimum length in mid-traffic and in each cycle of an access, then a beat and an access in the first cycle after release
   * - ``test=reset_ctrl``
     - control reset in each cycle of an access, then an access in the first cycle after release
   * - ``test=reset_both``
     - both resets from a random state with traffic, back-pressure and a read in flight, and a control reset that ends while the core is still in reset
