Interface
=========

Mikulov-DSE takes LZ4-compressed pages from the chip's scan-fabric router on a 256-bit input stream and returns the rows that pass its filter on a 256-bit output stream, both on the south edge and synchronous to ``clk``. Software controls the engine through a 32-bit AXI4-Lite slave on ``ctrl_clk``, with one interrupt, on the west edge. This document gives what is seen at the ports and registers. The structure behind them is described in the Mikulov-DSE specification.

Top-level ports
---------------

Clock and reset ports
~~~~~~~~~~~~~~~~~~~~~

==============  =========  =====  ==========================================================================
port            direction  width  meaning
==============  =========  =====  ==========================================================================
``clk``         in         1      core clock, 943 ps
``ctrl_clk``    in         1      control clock, ``clk`` divided by two outside the engine, 1,886 ps
``rst_n``       in         1      core reset, active low, asynchronous at the port
``ctrl_rst_n``  in         1      control reset, active low, asynchronous at the port
==============  =========  =====  ==========================================================================

Input stream ports
~~~~~~~~~~~~~~~~~~

==============  =========  =====  =========  ==============================================================
port            direction  width  clock      meaning
==============  =========  =====  =========  ==============================================================
``in_data``     in         256    ``clk``    beat, byte i at bits [8i+7:8i]
``in_valid``    in         1      ``clk``    a beat is offered
``in_lane``     in         2      ``clk``    lane of the offered beat
``in_last``     in         1      ``clk``    the beat is the last of its page
``in_ready``    out        4      ``clk``    bit n: lane n accepts a beat (registered)
==============  =========  =====  =========  ==============================================================

Output stream ports
~~~~~~~~~~~~~~~~~~~

====================  =========  =====  =========  ========================================================
port                  direction  width  clock      meaning
====================  =========  =====  =========  ========================================================
``out_data``          out        256    ``clk``    four slots, slot n at bits [64n+63:64n]
``out_slot_valid``    out        4      ``clk``    bit n: slot n holds a row word of lane n
``out_status``        out        32     ``clk``    page status word
``out_status_valid``  out        1      ``clk``    ``out_status`` holds a status
``out_valid``         out        1      ``clk``    any slot or the status is valid
``out_ready``         in         1      ``clk``    the router takes the beat
====================  =========  =====  =========  ========================================================

Control ports
~~~~~~~~~~~~~

=================  =========  =====  ============  ====================================
port               direction  width  clock         meaning
=================  =========  =====  ============  ====================================
``s_axi_awaddr``   in         12     ``ctrl_clk``  write address (byte address)
``s_axi_awvalid``  in         1      ``ctrl_clk``  write address valid
``s_axi_awready``  out        1      ``ctrl_clk``  write address accepted
``s_axi_wdata``    in         32     ``ctrl_clk``  write data
``s_axi_wstrb``    in         4      ``ctrl_clk``  write strobes, all four must be set
``s_axi_wvalid``   in         1      ``ctrl_clk``  write data valid
``s_axi_wready``   out        1      ``ctrl_clk``  write data accepted
``s_axi_bresp``    out        2      ``ctrl_clk``  write response
``s_axi_bvalid``   out        1      ``ctrl_clk``  write response valid
``s_axi_bready``   in         1      ``ctrl_clk``  write response taken
``s_axi_araddr``   in         12     ``ctrl_clk``  read address (byte address)
``s_axi_arvalid``  in         1      ``ctrl_clk``  read address valid
``s_axi_arready``  out        1      ``ctrl_clk``  read address accepted
``s_axi_rdata``    out        32     ``ctrl_clk``  read data
``s_axi_rresp``    out        2      ``ctrl_clk``  read response
``s_axi_rvalid``   out        1      ``ctrl_clk``  read data valid
``s_axi_rready``   in         1      ``ctrl_clk``  read data taken
``irq``            out        1      ``ctrl_clk``  interrupt, active high, registered
=================  =========  =====  ============  ====================================

Test ports
~~~~~~~~~~

============  =========  =====  ==================================================================================
port          direction  width  meaning
============  =========  =====  ==================================================================================
``scan_en``   in         1      shift enable, 1 in shift mode, also opens every clock gate
``scan_in``   in         65     chain inputs (``SCAN_CHAINS``)
``scan_out``  out        65     chain outputs
============  =========  =====  ==================================================================================

Scan bits [12n+11:12n] are the chains of ``u_lane<n>``, bits [53:48] those of ``u_filter``, bits [63:54] the top's own ``clk`` chains and bit 64 the top's ``ctrl_clk`` chain. The scan ports are used in shift mode only.

Input stream
------------

A beat transfers at a ``clk`` edge at which ``in_valid`` and ``in_ready[in_lane]`` are both 1. The engine samples ``in_data``, ``in_lane`` and ``in_last`` only at such an edge. A beat that has not transferred may be changed or withdrawn at the next edge, so the router can offer another lane's beat while a lane is not ready. ``in_ready[n]`` is registered and depends on lane n's state alone, never on ``in_valid`` or ``in_lane``.

The router deals the pages of a job round-robin, page n to lane n mod 4, and sends each page whole and in order on its lane with ``in_last`` on its last beat. Pages of different lanes are interleaved beat by beat. Among the lanes that are ready and for which it has a beat, the router must serve them round-robin, because the depth of the engine's data buffers rests on that order. The engine decodes pages correctly whatever the order, but its throughput holds only under round-robin service and within the input bound. Full rate, 32 decoded bytes per cycle, is promised only for pages of at most 256 beats, header, index and padding included, whose LZ4 sequences each decode to at least 8 bytes.

``in_ready[n]`` is 1 when lane n will accept the next beat. A lane that is between pages accepts a beat only while CTRL.enable is 1. A beat that the header and index already decoded show to be a header, index or discarded beat needs no data-buffer room, and every other beat in flight does, so with a full buffer a lane can hold off the next header and index beats for a few cycles. A lane also holds ``in_ready`` low while its four page-end slots cannot take every page end that may still arrive. A beat that transfers is never lost, except around a core reset.

Page format
-----------

Every multi-byte field is little-endian. The first beat of a page is its header.

========  ======================  =========================================================================
bytes     field                   value
========  ======================  =========================================================================
0 to 3    magic                   0x4C5A3450 (``PAGE_MAGIC``), so byte 0 is 0x50 and byte 3 is 0x4C
4 to 5    sequence number         16 bits, the page status carries bits [14:0]
6         block count             1 to 16
7         reserved                ignored
8 to 11   compressed page length  32 x the number of beats of the page, header and index included
12 to 31  reserved                ignored
========  ======================  =========================================================================

One index beat follows for each block, in block order.

========  ==================  ===============================================================================
bytes     field               value
========  ==================  ===============================================================================
0 to 3    compressed length   bytes of LZ4 data in the block (clen), at least 1
4 to 7    decoded length      bytes that the block decodes to, 1 to 8,192 and a multiple of the row length
8 to 15   key minimum         64 bits, sign- or zero-extended to follow the key term's width and signedness
16 to 23  key maximum         64 bits, extended in the same way
24 to 31  reserved            ignored
========  ==================  ===============================================================================

The blocks follow in index order. Each starts on a beat boundary and occupies ceil(clen/32) beats, and the bytes past clen in its last beat are padding. A block is a standard LZ4 block, a series of sequences each laid out as below. The last sequence of a block has literals only and ends exactly at the block's last byte. A block may also end right after a match, and the match-length bits of a block's last token are ignored.

======================  =====================================================================================
bytes                   content
======================  =====================================================================================
token                   bits [7:4] literal count, bits [3:0] match length minus 4 (15 means extension bytes follow)
literal extension       present when the literal count is 15, bytes added to it, each 255 except the last
literals                literal count bytes
offset                  2 bytes, 1 to 65,535, distance back from the match's first byte
match extension         present when the match field is 15, bytes added to it, each 255 except the last
======================  =====================================================================================

Rows are 32 to 256 bytes and a multiple of 8, as set by ROW_LEN. Every block decodes to whole rows and a page to at most 8,192 bytes. The filter reads only a row's first 32 bytes, in which its fields are naturally aligned.

Page length and in_last
-----------------------

``in_last`` always ends a page, whatever its header and index say. A page opens only on a header beat with the magic and a block count of 1 to 16. Any other beat is discarded by a lane that is between pages, with every later beat of that lane up to and including the next ``in_last``, and no status results. Once a page has opened it always produces exactly one status.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``in_last`` on the beat that the index predicts, and the compressed page length matches
     - normal page
   * - compressed page length differs from 32 x the beats received
     - page completes normally and is marked malformed
   * - ``in_last`` on the header beat
     - no block is sent, status with 0 rows, malformed
   * - ``in_last`` within the index
     - no block is sent, status with 0 rows, malformed
   * - ``in_last`` within a kept block
     - the block is sent with the bytes received and padded to its decoded length by the lane, later blocks are not sent, malformed
   * - ``in_last`` within a dropped block
     - later blocks are not sent, malformed
   * - ``in_last`` later than the index predicts
     - beats after the last block are discarded, malformed
   * - block count 0 or above 16, or wrong magic
     - no page opens, beats are discarded up to ``in_last``
   * - block with compressed length 0
     - the block occupies no beat and is not sent, malformed
   * - block decoded length 0 or above 8,192, or a total above 8,192
     - page is decoded as far as 8,192 bytes, malformed
   * - key minimum above maximum
     - the block is kept, malformed

Block drop
~~~~~~~~~~

When KEY_SEL.enable is 1 the engine drops a block whose key range rules out the key term, provided that no truth-table entry with the key term false passes a row, the block's key minimum is not above its maximum and its compressed length is above 0. The range rule for each operator is given in the Mikulov-DSE specification, section Block drop. A dropped block produces no rows and is counted in the page status. When the index is right, the rows of a dropped block could not have passed, so dropping never changes the rows returned.

Output stream
-------------

The engine offers a beat when ``out_valid`` is 1, and the beat transfers at a ``clk`` edge at which ``out_valid`` and ``out_ready`` are both 1. While a beat is not taken, every ``out_*`` output holds its value. ``out_ready`` may change at any edge.

A beat carries up to four row words and one page status. Slot n carries 8 bytes of a row from lane n when ``out_slot_valid[n]`` is 1, byte i of the word at bits [64n+8i+7:64n+8i] in the row's byte order. A row of R bytes leaves as R/8 consecutive words on its slot, possibly over several beats. ``out_status`` holds a page status when ``out_status_valid`` is 1.

=========  ===================  ==============================================================
bits       field                value
=========  ===================  ==============================================================
[1:0]      lane                 lane that decoded the page
[2]        malformed            a header or lane finding on the page
[7:3]      blocks dropped       0 to 16
[16:8]     rows passed          rows of the page that left on the slot, 0 to 256
[31:17]    sequence             header sequence number bits [14:0]
=========  ===================  ==============================================================

Order
~~~~~

Slot n carries only lane n's rows, in page order and in row order within a page. A page's status leaves in the same beat as its last row or later. Statuses of one lane leave in page order. Rows of a lane's next page may leave before the status of its previous page, so the router must assign the rows on slot n to lane n's pages by count, taking for each page, in order, the number of rows that its status reports. Rows and statuses of different lanes have no order between them, and at most one status leaves per beat.

AXI4-Lite behaviour
-------------------

The slave takes one access at a time. At a ``ctrl_clk`` edge at which it is idle the slave picks the write if AW and W are both offered, otherwise the read, and accepts it at the next ``ctrl_clk`` edge. A write is accepted with ``s_axi_awready`` and ``s_axi_wready`` high together in one cycle, so AW and W may arrive in either order, and an address or data arriving alone waits. No access is accepted until the previous one's response has been taken. Every access is answered within four ``ctrl_clk`` cycles of its acceptance, unless a reset intervenes. ``s_axi_bvalid`` or ``s_axi_rvalid`` then holds, with its response and data, until the master takes it.

Address bits [1:0] are ignored. Each accepted access becomes one request of exactly one ``clk`` cycle on the register bus, and a write changes its register at the end of that cycle. A read returns the register's value in the request's cycle. ``s_axi_wstrb`` is used only to reject partial writes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - timing
   * - an access offered at a ``ctrl_clk`` edge at which the slave is idle
     - accepted at the next ``ctrl_clk`` edge
   * - the access's register-bus request
     - the ``clk`` cycle that begins at the first ``clk`` edge after acceptance
   * - ``in_ready`` after a write to CTRL.enable
     - changes at the third ``clk`` edge after the write is accepted, and is sampled with the new value from the fourth

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - condition, first match applies
     - response
     - effect
   * - the access is in progress when the control side sees a core reset
     - SLVERR
     - read data 0
   * - address not in the register map
     - DECERR
     - no change, read data 0
   * - write with any bit of ``s_axi_wstrb`` at 0
     - SLVERR
     - no change
   * - write to ROW_LEN, KEY_SEL, a term or a table register while STATUS.drained is 0
     - SLVERR
     - no change
   * - write to ROW_LEN with bits [8:0] below 32, above 256 or not a multiple of 8
     - SLVERR
     - no change
   * - write to KEY_SEL with bits [3:0] at ``NUM_TERMS`` or above
     - SLVERR
     - no change
   * - any other access
     - OKAY
     - as the register map says

A write to a read-only register is answered OKAY and changes nothing. STATUS.drained is taken in the ``clk`` cycle before the write's register-bus request.

Register map
------------

Every register is 32 bits and lives in the ``clk`` domain. Bits not listed read 0 and ignore writes. RW1C bits are cleared by writing 1. The addresses mapped are those listed, with n from 0 to ``NUM_TERMS`` - 1 and i from 0 to 2^NUM_TERMS/32 - 1. With six terms the term registers span 0x100 to 0x15F and the table 0x200 to 0x207, and ID reads 0x0D5E0406 (0x0D5E0400 + ``NUM_TERMS``).

================  ==================  ===========  ===========  ==========================================
address           name                access       reset        fields
================  ==================  ===========  ===========  ==========================================
0x000             CTRL                RW           0x00000000   [0] enable
0x004             STATUS              RO           0x00000002   [0] busy, [1] drained
0x008             ROW_LEN             RW, guarded  0x00000020   [8:0] row length in bytes
0x00C             KEY_SEL             RW, guarded  0x00000000   [3:0] key term, [8] enable
0x010             IRQ_STATUS          RW1C         0x00000000   [0] status sent, [1] malformed status sent
0x014             IRQ_ENABLE          RW           0x00000000   [0], [1] as IRQ_STATUS
0x018             PAGES_IN            RO           0x00000000   [31:0] pages opened
0x01C             PAGES_OUT           RO           0x00000000   [31:0] statuses sent
0x020             BLOCKS_DROPPED      RO           0x00000000   [31:0] blocks dropped
0x024             MALFORMED_PAGES     RO           0x00000000   [31:0] malformed statuses sent
0x028             ROWS_PASSED         RO           0x00000000   [31:0] rows passed
0x02C             ID                  RO           0x0D5E0406   [31:16] 0x0D5E, [15:8] lanes, [7:0] terms
0x100 + 16n       TERM n CFG          RW, guarded  0x00000000   [4:0] offset, [6:5] width, [7] signed, [10:8] op
0x104 + 16n       TERM n CONST_LO     RW, guarded  0x00000000   [31:0] constant bits [31:0]
0x108 + 16n       TERM n CONST_HI     RW, guarded  0x00000000   [31:0] constant bits [63:32]
0x10C + 16n       TERM n reserved     RW, guarded  0x00000000   none, reads 0
0x200 + 4i        TABLE i             RW, guarded  0xFFFFFFFF   [31:0] entries 32i to 32i+31
================  ==================  ===========  ===========  ==========================================

"Guarded" registers accept a write only while STATUS.drained is 1, as the response table gives.

CTRL and STATUS
~~~~~~~~~~~~~~~

CTRL.enable lets lanes that are between pages open new pages. Clearing it stops new pages from opening, and the pages already open complete and leave with their statuses. STATUS.busy is 1 while any lane has a page open, or any part of a page is still in the engine, from the input stage to the output stage. A lane that is discarding beats up to ``in_last`` is not busy. Every beat counts as busy for two cycles after it transfers, also one that is then discarded. STATUS.drained is 1 when CTRL.enable is 0 and STATUS.busy is 0. Software waits for drained before it writes a guarded register.

ROW_LEN and KEY_SEL
~~~~~~~~~~~~~~~~~~~

ROW_LEN[8:0] is the row length in bytes, 32 to 256 in steps of 8. KEY_SEL[3:0] selects the term whose field is the key column of the page index, and KEY_SEL[8] enables the block drop. The value written in bits [8:0] of ROW_LEN and bits [3:0] of KEY_SEL is checked, and other bits are ignored.

Interrupts and counters
~~~~~~~~~~~~~~~~~~~~~~~

A status is sent when it transfers on the output stream. IRQ_STATUS[0] is set for every status sent and IRQ_STATUS[1] for every status sent with the malformed bit. ``irq`` is 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1. It is a ``ctrl_clk`` register, so it follows IRQ_STATUS and IRQ_ENABLE at the next ``ctrl_clk`` edge.

The counters are 32 bits and wrap. PAGES_IN counts pages opened, BLOCKS_DROPPED the blocks dropped by the header unit, PAGES_OUT and MALFORMED_PAGES the statuses sent and those with the malformed bit, and ROWS_PASSED the sum of the rows-passed fields of the statuses sent. The registers follow the ports with these delays.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - register
     - changes at
   * - PAGES_OUT, MALFORMED_PAGES, ROWS_PASSED, IRQ_STATUS
     - the first ``clk`` edge after the status transfers
   * - PAGES_IN, BLOCKS_DROPPED
     - the third ``clk`` edge after the header or index beat transfers
   * - STATUS.busy
     - rises at the first ``clk`` edge after a beat transfers, and falls at the second ``clk`` edge after the last status transfers

Terms and table
~~~~~~~~~~~~~~~

TERM n CFG holds the term's field and operator. The offset is a byte offset into the row's first 32 bytes and is aligned down to the field width when the term is evaluated, while the register returns the value written. Width codes 0, 1, 2 and 3 select 1, 2, 4 and 8 bytes. With the signed bit set the field is sign-extended to 64 bits and compared signed, otherwise zero-extended and compared unsigned, with the 64-bit constant {CONST_HI, CONST_LO}.

========  ==========  ==================================
op code   operator    term is true when
========  ==========  ==================================
0         ``=``       field = constant
1         ``!=``      field != constant
2         ``<``       field < constant
3         ``<=``      field <= constant
4         ``>``       field > constant
5         ``>=``      field >= constant
6, 7                  never
========  ==========  ==================================

Term n's result is bit n of the table index. TABLE i bit j is the entry for index 32i + j, and a row passes when its entry is 1. Reset leaves every term at offset 0, width 1 byte, unsigned, ``=`` 0, and every entry 1, so every row passes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - an AXI write and an AXI read to one register
     - the slave serves them one at a time, so the read returns the value before or after the write by the order in which they were accepted
   * - a write and a read pending together
     - the access that the slave picked at the last ``ctrl_clk`` edge at which it was idle is accepted first, and the other after the first one's response has been taken
   * - a write address offered without its data, and a read
     - the read is served, and the write waits for its data
   * - a write of 1 to an IRQ_STATUS bit in the cycle in which a status sets it
     - the bit stays set
   * - a read of a counter, STATUS or IRQ_STATUS in the cycle in which the engine updates it
     - the read returns the value before the update
   * - a write to CTRL, IRQ_STATUS or IRQ_ENABLE while busy
     - takes effect
   * - a write to a guarded register while not drained
     - SLVERR, no change, the job runs on under the old settings
   * - CTRL.enable cleared with pages open
     - the open pages complete, lanes between pages open no new page
   * - several lanes ending a page in one cycle
     - their statuses leave one per beat, lanes taking turns round-robin after the lane picked last, where a status is picked as it enters the filter's status registers, also while ``out_ready`` is low, and each lane's rows go on unhindered
   * - a status and the next page's rows of the same lane
     - either may leave first, and the router counts rows
   * - the router's choice among ready lanes
     - the router serves ready lanes round-robin, on which the buffer depths rest, and the engine decodes correctly under any order
   * - a beat for a lane whose ``in_ready`` is 0
     - no transfer, and the router may offer a beat of another lane at the next edge
   * - ``in_last`` against the header's lengths
     - ``in_last`` ends the page, as the section Page length and in_last gives
   * - an AXI access and a core reset
     - SLVERR, as the section Ports during reset gives
   * - an AXI access and a control reset
     - no response

Ports during reset
------------------

Let A be the first ``clk`` edge at which ``rst_n`` is sampled low and R the first edge at which it is sampled high again. A+k is the k-th ``clk`` edge after A, and a port is said to be 0 at an edge when it is sampled 0 there. The synchronized core reset falls after edge A+1 and rises after edge R+1. The core registers reset from two register stages after the synchronizer, and the partitions from copies with the same timing, so every core register takes its reset value at edges A+4 to R+3. The control side sees the core reset at every ``ctrl_clk`` edge that falls from A+2 to R+1. Let S be the first and T the last of these ``ctrl_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports, core reset
     - value
   * - ``in_ready``, ``out_valid``, ``out_slot_valid``, ``out_status_valid``
     - 0 at every ``clk`` edge from A+2 to R+1, and after that until normal operation raises them
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0 at every ``ctrl_clk`` edge after S up to and including the first edge after T
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - an access accepted at S or before whose response is not yet offered at the first ``ctrl_clk`` edge after S is answered with SLVERR (read data 0) without waiting for the release
   * - ``irq``
     - 0 from the second ``ctrl_clk`` edge after A+4, because IRQ_STATUS is cleared

A beat that transfers at edge A+1 or earlier is taken, but every page in flight is discarded, and the router restarts its job. An output beat that transfers at edge A+1 or earlier is delivered. After release ``in_ready`` stays 0 until CTRL.enable is set, and every register reads its reset value. An access offered in the first cycle after release is accepted once the ready ports rise and completes normally.

Let C be the first ``ctrl_clk`` edge at which ``ctrl_rst_n`` is sampled low and D the first edge at which it is sampled high again. C+k is the k-th ``ctrl_clk`` edge after C. The synchronized control reset falls after edge C+1 and rises after edge D+1, and the slave's registers take their reset values at edges C+2 to D+1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports, control reset
     - value
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``irq``
     - 0 at every ``ctrl_clk`` edge from C+2 to D+2
   * - stream ports
     - unaffected

An access whose response has not been taken by edge C+1 is abandoned without a response. Its write takes effect if its register-bus request was issued at edge C+1 or earlier. The first access after release can be accepted from edge D+3 on. When both resets are asserted each table applies, and a port is 0 where either table makes it 0.

``rst_n`` must be low for at least 4 ``clk`` cycles and ``ctrl_rst_n`` for at least 4 ``ctrl_clk`` cycles, with both clocks running. The reasons are given in the Mikulov-DSE specification, section Resets.

Partition interfaces
--------------------

The top instantiates four lanes (``u_lane0`` to ``u_lane3``, ``dse_lane``) and one filter (``u_filter``, ``dse_filter``), without parameter override. Their ports run in the ``clk`` domain and every partition receives the synchronized core reset on ``rst_n``. No combinational path crosses two partition boundaries, because ``lnk_ready`` is a register of the lane, ``dec_ready`` on the filter's state alone, ``slot_ready`` is a register in the top, and the filter's ``slot_``, ``sts_``, ``reg_rdata`` and ``key_`` outputs come from registers.

Lane
~~~~

=================  =========  =====  ===========================================================================
port               direction  width  meaning
=================  =========  =====  ===========================================================================
``clk``            in         1      core clock
``rst_n``          in         1      synchronized core reset
``scan_en``        in         1      shift enable
``scan_in``        in         12     chain inputs (``LANE_CHAINS``)
``scan_out``       out        12     chain outputs
``cfg_row_len``    in         6      row length in 8-byte words, ROW_LEN[8:3], 4 to 32
``lnk_valid``      in         1      a link word is offered
``lnk_ready``      out        1      the link FIFO takes the word
``lnk_data``       in         128    16 block bytes, byte i at bits [8i+7:8i]
``lnk_first``      in         1      first word of a block
``lnk_last``       in         1      last word of a block
``lnk_bytes``      in         5      valid bytes in the word, 1 to 16, always 16 unless ``lnk_last``
``lnk_dec_len``    in         14     with ``lnk_first``: the block's decoded length, at most 8,192
``lnk_end``        in         1      end word of a page, other fields 0
``lnk_desc``       in         21     with ``lnk_end``: page descriptor
``dec_valid``      out        1      a decoded word is offered
``dec_ready``      in         1      the filter takes the word
``dec_data``       out        64     8 decoded bytes, byte i at bits [8i+7:8i]
``dec_end``        out        1      last word of a page
``dec_nodata``     out        1      with ``dec_end``: the page has no data, ``dec_data`` is 0
``dec_desc``       out        21     with ``dec_end``: descriptor, bit 20 including the lane's findings
=================  =========  =====  ===========================================================================

The descriptor carries the sequence number bits [14:0] in [14:0], the blocks dropped in [19:15] and the malformed flag in [20]. On ``lnk_`` and ``dec_`` a word transfers at an edge at which valid and ready are both 1, and once valid is 1 it holds, with every other field, until the transfer. A block's words arrive with ``lnk_first`` on the first and ``lnk_last`` on the last, and one word may carry both. Each page ends with one word carrying ``lnk_end``, after its blocks. The lane's link FIFO holds 32 words.

Filter
~~~~~~

===================  =========  =====  ================================================================================
port                 direction  width  meaning
===================  =========  =====  ================================================================================
``clk``              in         1      core clock
``rst_n``            in         1      synchronized core reset
``scan_en``          in         1      shift enable
``scan_in``          in         6      chain inputs (``FILTER_CHAINS``)
``scan_out``         out        6      chain outputs
``cfg_row_len``      in         6      row length in 8-byte words, ROW_LEN[8:3]
``cfg_key_sel``      in         4      key term, KEY_SEL[3:0]
``dec_valid``        in         4      bit n from lane n
``dec_ready``        out        4      bit n to lane n
``dec_data``         in         256    lane n at bits [64n+63:64n]
``dec_end``          in         4      bit n from lane n
``dec_nodata``       in         4      bit n from lane n
``dec_desc``         in         84     lane n at bits [21n+20:21n]
``slot_valid``       out        4      bit n: slot n holds a row word of lane n
``slot_data``        out        256    slot n at bits [64n+63:64n]
``sts_valid``        out        1      ``sts_data`` holds a page status
``sts_data``         out        32     page status, fields as in the output stream
``slot_ready``       in         1      the top takes the beat (a register in the top)
``reg_valid``        in         1      register-bus request, high for exactly one cycle per access
``reg_write``        in         1      with ``reg_valid``: 1 for a write
``reg_addr``         in         12     with ``reg_valid``: byte address
``reg_wdata``        in         32     with ``reg_valid`` and ``reg_write``: write data
``reg_rdata``        out        32     read data, registered
``key_op``           out        3      op code of the key term
``key_signed``       out        1      signedness of the key term
``key_const``        out        64     constant of the key term
``key_droppable``    out        1      no table entry with the key term false is 1
===================  =========  =====  ================================================================================

Slots and status
^^^^^^^^^^^^^^^^

The filter offers one beat a cycle. The top takes it in every cycle in which ``slot_ready`` is 1, and when ``slot_ready`` is 0 nothing is taken and the filter may offer the same beat or another one at the next edge. The top's skid buffer lets ``slot_ready`` be a register while the output stage holds a beat that the router has not taken.

Register bus
^^^^^^^^^^^^

The filter decodes 0x100 to 0x2FF and updates a register at the end of the ``reg_valid`` cycle of a write. ``reg_rdata`` is valid from the cycle after ``reg_valid`` and holds until the next ``reg_valid``. Addresses that the filter does not map read 0. The top forwards term and table writes only when they are answered OKAY, so a write that the response table rejects never reaches the filter. ``reg_rdata`` is launched by ``clk`` and sampled at the next ``ctrl_clk`` edge, a single-cycle ``clk`` path.

Key export
^^^^^^^^^^

The ``key_`` outputs are registered and follow term ``cfg_key_sel`` and the table. ``key_droppable`` is 0 when ``cfg_key_sel`` is ``NUM_TERMS`` or above. The header unit uses them for the block drop.

Configuration
^^^^^^^^^^^^^

``cfg_row_len`` and ``cfg_key_sel`` come from the top's ROW_LEN and KEY_SEL registers. They change only while the engine is drained, so no page ever sees a change. KEY_SEL[8] stays in the top.

South edge pin order
--------------------

The south edge carries the router's pin order. Groups are placed from the west corner eastwards, and inside a group the pins follow the order listed, a bus from its lowest bit to its highest.

=====  =============================================================================
group  pins (west to east)
=====  =============================================================================
1      in_data[7:0]
2      out_data[7:0]
3      in_data[15:8]
4      out_data[15:8]
5      in_data[23:16]
6      out_data[23:16]
7      in_data[31:24]
8      out_data[31:24]
9      in_data[39:32]
10     out_data[39:32]
11     in_data[47:40]
12     out_data[47:40]
13     in_data[55:48]
14     out_data[55:48]
15     in_data[63:56]
16     out_data[63:56]
17     in_data[71:64]
18     out_data[71:64]
19     in_data[79:72]
20     out_data[79:72]
21     in_data[87:80]
22     out_data[87:80]
23     in_data[95:88]
24     out_data[95:88]
25     in_data[103:96]
26     out_data[103:96]
27     in_data[111:104]
28     out_data[111:104]
29     in_data[119:112]
30     out_data[119:112]
31     in_data[127:120]
32     out_data[127:120]
33     in_data[135:128]
34     out_data[135:128]
35     in_data[143:136]
36     out_data[143:136]
37     in_data[151:144]
38     out_data[151:144]
39     in_data[159:152]
40     out_data[159:152]
41     in_data[167:160]
42     out_data[167:160]
43     in_data[175:168]
44     out_data[175:168]
45     in_data[183:176]
46     out_data[183:176]
47     in_data[191:184]
48     out_data[191:184]
49     in_data[199:192]
50     out_data[199:192]
51     in_data[207:200]
52     out_data[207:200]
53     in_data[215:208]
54     out_data[215:208]
55     in_data[223:216]
56     out_data[223:216]
57     in_data[231:224]
58     out_data[231:224]
59     in_data[239:232]
60     out_data[239:232]
61     in_data[247:240]
62     out_data[247:240]
63     in_data[255:248]
64     out_data[255:248]
65     in_valid, in_lane[1:0], in_last, in_ready[3:0]
66     out_valid, out_ready, out_slot_valid[3:0], out_status_valid, out_status[31:0]
=====  =============================================================================
