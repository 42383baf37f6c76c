Integration notes
=================

Mikulov-DSE is delivered as one hard block, ``dse_top`` with its four lanes and filter inside, and is placed eight times on the chip. Each copy abuts the chip's scan-fabric router along its south edge and takes its control fabric, clocks, resets and scan on its west edge. The copies share nothing. This document lists what the chip must provide and what it must know of the block. Ports, protocols and registers are specified in the document Interface.

Clocks
------

``clk`` runs at 943 ps (1.06 GHz) and ``ctrl_clk`` at 1,886 ps. ``ctrl_clk`` must be ``clk`` divided by two outside the engine, with its rising edges on every other rising edge of ``clk``, and the two rising edges must arrive at the engine's pins within 50 ps of each other, in either direction. The engine transfers data between the two clocks on single-cycle ``clk`` paths without synchronizers, so this relation is a functional requirement and not only a timing one. The engine's SDC creates both clocks on their ports at zero phase and models the 50 ps as clock uncertainty between them, added to the 28 ps setup and 8 ps hold uncertainty of every path. A chip whose divider or clock tree cannot hold 50 ps breaks the crossing paths.

Inside the engine both trees are built to one insertion delay, so the chip sees one latency at each clock pin. The engine uses only rising edges. In shift mode both clocks run at 10 ns. The engine contains no divider, no PLL and no clock mux.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are active low and may be asserted and released asynchronously. Inside, each passes a two-flip-flop synchronizer on its own clock, for assertion as well as release, so the clocks must run while a reset is asserted. ``rst_n`` must be held low for at least 4 ``clk`` cycles and ``ctrl_rst_n`` for at least 4 ``ctrl_clk`` cycles. The paths from the reset pins to the synchronizers are bounded by ``set_max_delay`` in the SDC.

A core reset discards every page in flight, clears every engine register including the terms and the table, and answers an AXI4-Lite access in progress with SLVERR. After it the router must restart its job and software must program the engine again and set CTRL.enable. A control reset clears only the AXI4-Lite slave and ``irq`` and abandons an access in progress without a response, so the control fabric must be reset at the same time or must not wait for that response. The resets may be asserted alone or together, in any order. The outcome of each case at the ports is given in Interface, section Ports during reset.

Router
------

The router must keep these rules, which the engine does not check:

* A beat transfers at a ``clk`` edge with ``in_valid`` and ``in_ready[in_lane]`` at 1. ``in_ready`` is registered and per lane.
* The ready lanes are served round-robin. The engine's data buffers (20 beats a lane) are sized on that order, and another order can lose throughput.
* Page n of a job goes to lane n mod 4, every page is sent whole and in order on its lane, and ``in_last`` marks its last beat.
* Each index beat's key minimum and maximum follow the key term's width and signedness, extended to 64 bits, or blocks may be dropped wrongly.
* Full rate (32 decoded bytes per cycle) holds only for pages of at most 256 beats, header, index and padding included, whose sequences each decode to at least 8 bytes.
* Rows on slot n belong to lane n's pages in order, each page taking as many rows as its status reports. A status may come after rows of the lane's next page.
* After a core reset the job restarts from its first page.

``out_ready`` may be held low at any time, and the engine holds its beat. Back-pressure on the output stream eventually stops the input stream through ``in_ready``.

Pins and timing
---------------

The south edge carries both streams, 559 pins in the router's order. The order is given once, in Interface, section South edge pin order, and the pin placement script reads it from there. Groups run from the west corner eastwards, input and output bytes alternate, and within a group a bus runs from its lowest bit at the west to its highest. The west edge carries ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, the ``s_axi_*`` ports, ``irq``, ``scan_en``, ``scan_in`` and ``scan_out``. No chip signal crosses the engine.

==========================  ============  ======================  ===============================
ports                       clock         external delay (func)   driver and load
==========================  ============  ======================  ===============================
``in_*``, ``out_*``         ``clk``       330 ps in and out       ``BUFx4_ASAP7_75t_L``, 5 fF
``s_axi_*``, ``irq``        ``ctrl_clk``  1,040 ps in and out     ``BUFx4_ASAP7_75t_L``, 10 fF
``scan_*``                  both          shift mode only         ``BUFx4_ASAP7_75t_L``, 5 fF
==========================  ============  ======================  ===============================

The stream budgets assume the router abutted on the south edge. The AXI4-Lite and ``irq`` budgets cover the control fabric across the die, and these ports are launched and captured on ``ctrl_clk``. Every stream port goes straight into or comes straight from a register at the south edge.

Scan
----

The engine has 65 scan chains of at most 1,000 flip-flops each, stitched by the flow on every level. Bits [12n+11:12n] of ``scan_in`` and ``scan_out`` belong to ``u_lane<n>``, bits [53:48] to the filter, bits [63:54] to the top's ``clk`` registers and bit 64 to its ``ctrl_clk`` registers, so ``clk`` and ``ctrl_clk`` registers never share a chain. In shift mode ``scan_en`` is 1, both clocks run at 10 ns and ``scan_en`` holds every clock gate open, including those of the SRAM macros. The reset synchronizers are not on any chain, and no chain ends on one.

Power
-----

The engine's power mesh is on M8 and M9, with the supply pins on the M9 straps. The static drop limit of 3% of the supply is shared as 2% at the top and 1% in each partition, with every SRAM macro taken at 2.5 mW. The top's share is computed from the chip's bump sites, each rail's bumps on a 50 um grid as points on the M9 straps under a 16 um pad, so the chip's bump plan over the engine must be at least that dense.

Hand-off views
--------------

The Makefile builds the views of every level (``dse_lane``, ``dse_filter`` and ``dse_top``) from a clean checkout:

* GDS of the finished layout
* LEF abstract with pins, obstructions and supply pins
* Liberty timing model for each corner (SS and FF), each written with one corner loaded
* gate-level netlist after routing
* SPEF for each corner
* SDC for each mode (``func`` and ``shift``)

The Liberty model of ``dse_top`` is what the chip times the engine with. It leaves out the paths inside the partitions, so the chip's final timing should be run flat from the netlists and SPEF of every level, reading each partition's SPEF under its instance. The pin order and the port budgets of each partition are part of the hand-off.
