First full pass
===============

This record covers the first runs from placement through clock trees, routing, extraction and stream-out (route 1 to route 3 in the run table). Figures are at SS (0.63 V, 100 C) for setup and at FF and SS for hold, with 5% OCV and the specification's uncertainty. Each figure names the report it came from under build/NAME/reports/.

Clock trees
-----------

The tree builder treats the RTL's clock gates as sinks of a tree apart from the registers and balances the two with chains of delay buffers. In the filter seven ``BUFx12f`` delay buffers (about 140 ps) stand ahead of the register tree and six ahead of the gates, so registers sit at 263 to 349 ps at SS and every gate's clock pin about 200 ps earlier than the registers that drive its enable. At FF the two kinds of branch drift apart by about 45 ps, since the delay chains and the gates scale differently between corners.

Two consequences dominate the repair after the tree:

* Hold at the partition inputs. Port budgets give every input a minimum delay of 0 from the mean clock arrival, so a capture register that lies above the mean needs that difference as hold delay. In the filter 790 of the 931 hold misses after the tree start at an input (median -20 ps, worst -83 ps), and 2,722 hold buffers were inserted (cts_repair log).
* Setup at clock-gate enables. An enable launched at the register latency is captured at the gate about 190 ps earlier, plus the gate's setup of 70 to 98 ps at a slow enable slew. In the lane the parser's slot gates and the link FIFO's entry gates are the worst endpoints after the tree.

Scan chains are stitched again after the tree (flow/restitch.tcl). Each stripe keeps its flops, which now follow one another by clock leaf, and the leaves run from the latest to the earliest arrival in 15 ps bands. Restitching by leaf halved the filter's hold buffers (5,559 with chains by location, 2,782 by leaf). The arrival bands did not reduce them further (2,722), because the remaining misses are at the inputs, not on shift paths.

Routing
-------

With the tree's wide rules on its root nets, global routing spent over 15 minutes disabling them one net at a time wherever a gcell overflowed. The tree is now built without them.

The filter is 39 um wide and 205 um tall, and every slot leaves its south edge, so the vertical layers carry most of its wire. At the platform's adjustment of 0.25 the filter overflowed by 3,108 (M3 1,255, M5 1,843) and the lane by 489. Probes on the same database gave no overflow for the lane at 0.15 on every layer and for the filter with M3 and M5 at their full capacity (0.2 on the horizontal layers):

.. list-table::
   :header-rows: 1

   * - level
     - adjustment
     - overflow M3
     - overflow M5
     - total
   * - ``dse_filter``
     - 0.25 on M2 to M6
     - 1,255
     - 1,843
     - 3,108
   * - ``dse_filter``
     - 0.10 on M2 to M6
     - 28
     - 129
     - 157
   * - ``dse_filter``
     - 0 on M3 and M5, 0.25 elsewhere
     - 0
     - 0
     - 0
   * - ``dse_lane``
     - 0.25 on M2 to M6
     - 1
     - 156
     - 489
   * - ``dse_lane``
     - 0.15 on M2 to M6
     - 0
     - 0
     - 0

The kit has no antenna rules, so no diodes are inserted and check_antennas reports nothing by construction.

Extraction and the ECO stage
----------------------------

Extracted wires come out slower than the global-route estimate. The filter went from +14.8 ps setup at global route to -52.5 ps extracted (eco_timing.txt), on an enable path from ``slot_ready`` to a lane's slot gate whose buffer drove 30 fF with a 209 ps slew. The ECO stage repairs on the extracted wires. Routing again only the nets whose pins, cells or places changed did not converge: new cells land on wires already routed over their sites, and the router stayed at 54 to 249 shorts after 20 passes. Its first version also missed resized cells, whose pin shapes change in place. The stage now keeps the updated global-route guides and routes every signal net again, which took the filter to 0 violations in 42 minutes. Its estimate of +14.7 ps did not survive the new wires: sign-off read -86.3 ps on the same enable path (runs/signoff.rst). The route stage repairs with wider margins (25% on slew and capacitance, 20 ps on hold) to leave the ECO little to do.

Top clock tree
--------------

The top's tree is built with the partitions' clock pins held off it, since the builder's macro tree balances them against their views' insertion delay with hundreds of delay buffers (latencies of 1.8 to 3.6 ns in a trial). After the tree, flow/align.tcl delays each partition pin and the ``ctrl_clk`` root until a partition's registers (pin arrival plus its own tree from its view) and the control registers meet the mean arrival of the top's ``clk`` registers. The first alignment (reports/clock_alignment.txt of the top) reads:

.. list-table::
   :header-rows: 1

   * - clock sink
     - pin arrival (ps)
     - delay buffers
     - own tree (ps)
     - registers (ps)
   * - top ``clk`` registers
     -
     -
     -
     - 536.6 mean
   * - ``u_lane0``
     - 214.2
     - 1
     - 344.1
     - 558.3
   * - ``u_lane1``
     - 193.2
     - 4
     - 344.1
     - 537.3
   * - ``u_filter``
     - 245.6
     - 0
     - 360.3
     - 606.0
   * - ``u_lane2``
     - 326.3
     - 0
     - 344.1
     - 670.4
   * - ``u_lane3``
     - 393.9
     - 0
     - 344.1
     - 738.0
   * - ``ctrl_clk`` registers
     -
     - 18
     -
     - 551.1 mean

Delay can only be added, so the east lanes, whose pins lie up to 394 ps down the port's buffered wire, stay 134 to 201 ps late. The top's own registers spread from about 440 to 640 ps at SS. Both need a clock trunk of its own to the partitions and a shallower top tree, which this pass does not have; hold repair after the tree then ran out of buffers (RSZ-0060), and the stage now records that in reports/hold_repair_stopped.txt and goes on. Before repair the top read -171.5 ps of hold (cts_hold_before.txt), and after 7,315 hold buffers it stood at -9.0 ps hold and -33.9 ps setup (cts_timing.txt). Its global routing had not finished after 50 minutes and was stopped, so the top has no routed database in this pass.

The lane
--------

After its tree the lane missed setup by 14.5 ps on estimated wires, at the parser's slot gates, the link FIFO's entry gates and the parser state, with 2,347 hold buffers inserted (cts_timing.txt). At global route, setup repair reached -2.6 ps on one endpoint, but hold repair then found 8,023 endpoints, most of them link FIFO entries that capture ``lnk_data`` up to 165 ps after the mean clock arrival at FF. It ran for about 50 minutes, inserted 9 buffers, stopped with -18.2 ps left, and the legalization around it stretched link FIFO paths to -149.4 ps of setup (global_route_timing.txt). Detailed routing was stopped there. The lane needs its entry and slot gates clocked nearer their registers, or their enables and inputs registered, before it can close.

What was not done
-----------------

The lane was not routed, so it has no GDS or routed views. The top was built through its clock tree against the lane's post-tree views, and its global routing was stopped unfinished. No level has had a whole sign-off run, flat timing has no figure, and the project's scan shift and layout checks have run on the placed databases only. Each is listed in signoff/pending.

Full pass 2
===========

This pass takes the lane and the filter from placement to GDS again with the clock-gate and port changes below, and works on the top's clock tree and global routing. Figures are at SS for setup and at SS and FF for hold, with 5% OCV and the specification's uncertainty, and name the report under build/NAME/reports/ that gave them.

Clock gates
-----------

The builder's lead of a gate over its registers is the delay of the gate and of its own subtree. In full pass 1 a link FIFO entry gate drove 150 registers through buffers and its clock pin arrived 231 ps before the registers that drive its enable (cts_timing.txt of the lane: source latency 354.3 ps, gate 123.5 ps). The flow now splits every gate, before the tree is built, into clones of at most 16 neighbouring registers with the original's enable and test enable (flow/gates.tcl, ``ICGx2`` cells). Each SRAM wrapper's gate is moved to its macro's clock pin and sized to ``ICGx4``, since it drives that pin alone and the builder skips a single-sink net.

.. list-table::
   :header-rows: 1

   * - after the tree (cts_timing.txt)
     - full pass 1
     - full pass 2
   * - lane: gates, clones added
     - 64, none
     - 64, 576
   * - lane: register latency, gate lead
     - 354 ps, 231 ps
     - 288 ps, 133 ps
   * - lane: setup, hold
     - -14.5 ps, +4.8 ps
     - +8.3 ps, +7.9 ps
   * - lane: hold buffers
     - 2,347
     - 1,303
   * - filter: gates, clones added
     - 63, none
     - 63, 157
   * - filter: setup, hold
     - -86.3 ps at sign-off
     - +17.7 ps, +8.1 ps
   * - top: gates, clones added
     - 106, none
     - 106, 402

A clone's subtree still has two buffer levels, so the lead did not fall below about 130 ps. The clones share the original's enable net, which repair buffers like any other net. They also load ``scan_en``, which repair leaves alone under the SDC's case analysis: the lane's ECO stage read 1,265 ps of slew at a clone's test enable before repair. Repair after the tree and in the ECO stage now frees ``scan_en`` for ``repair_design``, as placement already did. The lane and filter databases of this pass got that repair in the ECO stage only, because their tree stages ran before it was added.

Ports
-----

Placement now buffers every port (``buffer_ports``): 193 inputs and 101 outputs in the lane, 413 and 404 in the filter. Restitching removes the buffers of the old chains with them, so it puts a buffer back at each scan port.

Lane and filter routing
-----------------------

Hold repair at global route with the 20 ps margin of full pass 1 found 6,359 endpoints in the lane, most of them link FIFO entries within 20 ps, and its first iteration had not ended after 10 minutes. With 5 ps it found 33 and inserted 31 buffers, and the ECO stage repairs hold again on extracted wires with 10 ps. The filter's route stage with 20 ps inserted 3,783 hold buffers, and its detailed routing then fell only to 681 violations in 22 iterations, mostly on M3; it was stopped and routed again with 5 ps (4 hold buffers). At global route the lane stood at +7.2 ps setup and +5.2 ps hold (global_route_timing.txt). Extraction then read -37.2 ps setup and -1.3 ps hold (eco_timing.txt). The ECO stage repaired to +10.3 ps setup and +10.0 ps hold on its estimate (94 cells resized, 148 hold buffers, 18 buffers on 19 nets of ``scan_en`` and others) and routed every signal net again in 49 minutes, from 44,120 violations after the first iteration to 0 after the seventeenth. The lane's final database read -8.7 ps setup and -0.5 ps hold (final_timing.txt, runs/excerpts/dse_lane_final.txt), and sign-off read -14.2 ps and -1.2 ps (runs/signoff.rst). The missing paths are a few parser slot words behind a chain of repair buffers that the new wires made slower, so a second ECO round on the final wires is the next step. The lane's route stage took 94 minutes, run beside the filter and top trials on the same cores.

Top clock tree
--------------

The top's own tree now hangs on one root buffer at the port, each partition pin gets a ``BUFx16f`` driver just outside its edge, and alignment delays every kind of sink to the latest one rather than to the top's registers. With the gates split, the top's registers still sat at 578 ps, because the builder puts seven delay buffers (about 110 ps) ahead of the register tree to match the gate tree. Alignment (clock_alignment.txt, against the lane's and filter's views of full pass 1):

.. list-table::
   :header-rows: 1

   * - sink
     - before alignment (ps)
     - delay buffers
     - registers after (ps)
   * - top ``clk`` registers
     - 580.0 mean
     - 3 at the root
     - 659.3 mean
   * - ``u_filter``
     - pin 216.4
     - 3
     - 653.7
   * - ``u_lane0``
     - pin 155.1
     - 6
     - 655.8
   * - ``u_lane1``
     - pin 108.2
     - 8
     - 661.0
   * - ``u_lane2``
     - pin 270.2
     - 1
     - 643.6
   * - ``u_lane3``
     - pin 294.9
     - 0
     - 639.1
   * - ``ctrl_clk`` registers
     - 92.3 mean
     - 22
     - 651.6 mean

Every sink is within 15 ps of the 646.7 ps target. The pin drivers removed the 125 ps, 376 ps-slew last wire that lane 3's pin had in full pass 1. After the tree the top stood at +9.7 ps setup and +4.8 ps hold, with 3,006 hold buffers against 7,315 and a stop at the buffer limit in full pass 1 (cts_timing.txt, cts_repair log).

Top global routing
------------------

Global routing of the top did not finish in full pass 1. With its congestion iterations cut to ten, it ends with 40,051 of overflow, 18,293 of it on M3. The router's congestion map reads M7 as fully used over every partition, and the report's misses are nearly all edges of no capacity over the partitions, on M3 and M5. The router takes the top routing layer above a macro whose obstruction reaches the layer below as unreachable, so vertical top wires over the lanes fell onto their blocked layers. Giving the router M8 as well, with no capacity, leaves M7 open over the partitions, and detailed routing is held to M7. The rest of the overflow is east-west: the filter stands across the full height, M7 runs north-south, so every east-west top wire must pass through the strip, and cells placed in the channels beside the filter (link FIFO entries of lanes on both sides, on one input bit) cannot be joined across it.

.. list-table::
   :header-rows: 1

   * - global route of the top after the tree (ten congestion iterations)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - 20.25 um strip
     - 8,657
     - 18,293
     - 4,578
     - 6,954
     - 1,559
     - 10
     - 40,051
   * - 40.5 um strip
     - 1,400
     - 20,449
     - 1,415
     - 9,633
     - 79
     - 0
     - 32,976
   * - 20.25 um strip, M8 with no capacity
     - 9,720
     - 18
     - 2,759
     - 14
     - 2,253
     - 483
     - 15,247
   * - 40.5 um strip, M8 with no capacity
     - 1,610
     - 0
     - 851
     - 0
     - 352
     - 2,065
     - 4,878

Detailed routing from the first row's guides (four threads, twelve iterations allowed) ended its first iteration with 139,804 violations, mostly shorts on M2 to M6, and was stopped. The flow now uses the last row's settings, with M7 at its full capacity since it carries only top wires over the partitions. Keeping the top's cells out of the channels beside the filter by placement blockages left 2,982 cells outside rows at the placement check, so that change was taken out again.

Full pass 3
===========

This pass takes every level from the clock tree to GDS again with the changes below. The lane and the filter are built from their committed settings. The top was built against the views that the lane and the filter had before this pass (the lane's of full pass 2, the filter's of full pass 1), copied aside so that the partitions could be rebuilt beside it; its pins and outlines are the same in both. Figures are at SS for setup and at SS and FF for hold, and name the report under build/NAME/reports/ that gave them.

Clock gate clones
-----------------

A clone now takes at most 16 registers that also lie within 20 um of each other in each direction (``GATE_CLUSTER_SPAN``). In full pass 2 one clone in the lane drove sixteen link FIFO entry flops spread over 47 um, and sign-off read 146 ps of clock slew at three of them at TT against 60 ps. The lane now has 773 clones (576 before), the filter 212 (157) and the top 539 (402). The tree stage also repairs ``scan_en`` after the tree in every level, so the clones' test enables get their buffers before routing.

Route stages
------------

The route stage is split in two: global routing with its repairs (``grt``, 10_global_route.odb) and detailed routing from that database (``route``). Detailed routing of the top stopped at once in full pass 3, because the router refuses its ``-bottom_routing_layer`` and ``-top_routing_layer`` flags (DRT-0509) that held the top off its shadow layer; it now takes the level's own layers from ``set_routing_layers``. An edit to the combined stage's script while the lane's stage was running broke that run after its detailed routing, and the split let the lane restart from its saved global route instead of from the tree.

Filter ports
------------

The filter's 466 south pins lie within 29 um of its 39.7 um width, on M3 and M5. With a buffer at every one of its 817 ports, its detailed routing stalled at 66 violations on M3 after twenty iterations and was stopped. The filter now buffers a port only where its net meets logic (``PORT_BUFFERS = needed``): a port that meets only registers, or a single buffer, keeps its net, as in full pass 1, whose sign-off found 22 ports meeting logic without a buffer. That gave 401 port buffers.

Lane routing
------------

After the tree the lane stood at -6.9 ps setup and +7.9 ps hold with 1,610 hold buffers (cts_timing.txt). At global route, setup repair took it from -111.5 ps, at a link FIFO clone's enable, to +10.1 ps (563 cells resized, 118 buffers, 20 clones) and hold repair added 46 buffers, but once the moved nets were routed again the stage ended at -107.6 ps setup and -34.1 ps hold (global_route_timing.txt), against +7.2 ps and +5.2 ps in full pass 2. The worst path is the one of full pass 2, ``u_link_fifo.read_index`` through the parser's word select to its slot words, now with 53 ps of clock skew against it and a buffer and an ``OA222`` gate of about 145 ps each. Which of this pass's changes cost the 115 ps (more clones, ``scan_en`` buffered before routing) has not been measured. Detailed routing went from 48,335 violations after the first iteration to none, in 125 minutes on cores shared with the filter and the top.

Extraction then read -131.4 ps setup and -37.9 ps hold (eco_timing.txt). The ECO stage, with its new margins of 30 ps and 20 ps, repaired setup to +26.5 ps on its estimate (454 cells resized, 5 buffers, 8 clones) and found 6,331 endpoints within 20 ps of hold, for which it added 5,982 hold buffers (4.0% of the area). That changed 12,637 nets, all of which it routed again: 63,006 violations after the first iteration, 24,789 after the third.

Filter routing
--------------

With 401 port buffers the filter's tree stage stood at +16.7 ps setup and +8.2 ps hold (2,856 hold buffers), and global routing with its repairs at +13.3 ps and +6.2 ps (global_route_timing.txt). Detailed routing fell to 56 violations after 24 iterations and to 10 after 43, all on M3 (7 metal spacing, 3 shorts), while the 44th iteration ran for over 25 minutes. It was stopped, since its ECO stage and sign-off could not finish within the session; the filter has no database of full pass 3 past global routing, and its sign-off figures still stand from full pass 1. The filter's global routing gives M3 its full capacity (``M3 0`` in its adjustment, which full pass 1 needed for no overflow), and halving the port buffers did not clear the M3 markers. Where they sit was not read, because the router writes its report only at its end.

Top clock leaves on routed wires
--------------------------------

After the tree the top stood at +8.3 ps setup and +7.0 ps hold on placement estimates, with every sink within 15 ps of its 614 ps target (clock_alignment.txt, cts_timing.txt). On global-route wires it read -122.1 ps setup and -181.1 ps hold (global_route_timing.txt), and a probe on the tree database measured the mean arrival at each of its 1,097 clock leaves (a cell that drives register clock pins, or a partition's pin driver with the partition's own tree) from 631 ps to 1,010 ps at SS. The builder balances the tree on straight wires, but no top layer crosses the filter east to west, so a branch that crosses it runs down to the strip and back up once routed. A hold repair of that skew found 7,004 endpoints at up to -295 ps in full pass 2, and its first iteration had not ended at the session's stop.

A second attempt delayed each early leaf to the latest one on global-route wires (flow/leaf_align.tcl, ``LEAF_ALIGN``). It reached its limit of 6,000 delay buffers ahead of 474 leaves, and after global routing again the leaves spread from 712 ps to 1,199 ps, with -381.9 ps of hold and -497.4 ps of setup (a probe, not a flow run). It is off. The next attempt is to build the top's tree from a trunk along the strip, with a tap on each side of the filter, so that the builder's straight wires are the routed ones; it has not been tried. Until then the top's global route and ECO stages skip hold repair (``ROUTE_HOLD_REPAIR = 0``), so that routing finishes and sign-off reads the misses.

Top routing
-----------

Global routing of the top ended with no overflow with the 40.5 um strip and M8 as a shadow layer. Setup repair there took the top from -338.4 ps to -121.8 ps (690 cells resized, 129 buffers, 31 endpoints left), and the worst paths are the core reset from its last stage at the strip to lane 3's pin and scan inputs to lane 3, both across the die. Detailed routing from those guides took 60 minutes on four threads, from 19,321 violations after the first iteration to none.

What was not done in full pass 3
--------------------------------

- The lane's ECO stage was still in detailed routing when this was written (10,650 violations after the fifth iteration), so the lane has no final database of this pass and its sign-off record stays full pass 2's. Its second ECO round (``ECO_ROUNDS = 2``) has not run.
- The filter has no routed database of full passes 2 or 3.
- The top was built against the lane's full pass 2 and the filter's full pass 1 views, not against views of this pass, and its tree stage has to run again for the netlist name fix.
- At global route the lane read +10.1 ps of setup at the end of repair and -107.6 ps once the changed nets had been routed again. Repair reads a net that it changes from placement estimates until the incremental route ends, which is the likely cause but was not measured; a second repair after the incremental route is the next change to try.
- ``make signoff`` has not run end to end, and the top's drc, power, ir, equiv, rtl and gatesim checks have not passed (lvs passed in a partial run).

Full pass 4
===========

This pass builds the top again with a clock tree on each side of the filter, against the same partition views as full pass 3 (the lane's of full pass 2, the filter's of full pass 1; ``PARTITION_VIEWS=keep``). The lane ran its ECO stage again on its full pass 3 routed database, and the filter ran detailed routing again from its full pass 3 tree with less M3 given to global routing. Figures are at SS for setup and at SS and FF for hold.

Top clock tree by side
----------------------

In full pass 3 the top's ``clk`` leaves spread from 577 ps to 920 ps at SS on the final wires. A probe of the tree (the clock path of each late and early register, cell by cell) showed the cause: the builder put its branch points over the filter, legalization moved the buffers into the columns on either side, and branches then crossed the filter twice, down to the strip and back up (for example a buffer at x 191.9 um feeding one at x 242.5 um, 101 ps on the routed wire, whose branch came back west to a leaf at x 198.5 um for another 205 ps). The builder's obstruction awareness is on by default, and ``-balance_levels`` changed nothing either: both gave the same tree as the default, leaf for leaf.

The tree stage now gives each side of the filter its own buffer (``CTS_SIDES_MASTER = dse_filter``, flow/cts.tcl). Every ``clk`` sink west of the filter's middle moves to ``clock_west``, every one east of it to ``clock_east``, each buffer stands at its sinks' centroid, and the builder then makes a tree below each, so no branch crosses the filter. The alignment stage delays the earlier side to the later one before it delays the top as a whole (flow/align.tcl). The sides came out at 559.2 ps and 565.2 ps mean, within half a delay step, so no buffer was added (clock_alignment.txt).

.. list-table::
   :header-rows: 1

   * - ``clk`` leaves of the top, SS
     - full pass 3
     - full pass 4
   * - after the tree, placement estimate (6,843 registers)
     - 567 to 749 ps, sd 27 ps
     - 559 to 664 ps, sd 16 ps
   * - final wires, extracted (the same probe)
     - 577 to 920 ps
     - 602 to 714 ps, sd 20 ps
   * - flat timing, top registers
     - +52.3 ps from the mean of all ``clk`` registers
     - 566 to 671 ps, +27.6 ps from the mean (limit 47)

Long wires at the top
---------------------

In full pass 3 a scan input to lane 3 kept 369 ps on its last wire after repair at global route: one buffer drove from the strip to the lane's pin in the channel. The top's ``repair_design`` after placement and after the tree now breaks wires at 100 um (``REPAIR_WIRE_LIMIT``). The same limit at global route made repair legalize after every few buffers, and that stage had not ended after 60 minutes, so global route and ECO keep the tool's own limit. No scan input path is among the top's failing paths in this pass.

Top routing and ECO
-------------------

The top's hold repair is back, with 10 ps of margin after the tree, at global route and in the ECO stage. After the tree it read -123.8 ps of hold before repair (cts_hold_before.txt) and stood at -6.7 ps setup and +5.6 ps hold with 2,772 hold buffers (cts_timing.txt). The figures after each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - full pass 3 setup, hold (ps)
     - full pass 4 setup, hold (ps)
     - report
   * - global route, after repair
     - -122.1, -181.1
     - -70.5, -2.5 (TNS -111.7)
     - global_route_timing.txt
   * - extracted, before the ECO
     - -158.3, -167.7
     - -82.4, -6.4
     - eco_timing.txt
   * - final
     - -221.7, -177.6
     - -63.8, +7.3 (TNS -232.4)
     - final_timing.txt

Global routing took 16 minutes and detailed routing 34 minutes on eight threads, from 20,578 violations after the first iteration to none. The ECO stage repaired hold with 170 buffers and resized 295 cells, which changed 775 nets; routing every signal net again then ran all 64 iterations and ended with 6 markers (3 shorts on M6, 3 spacing on M4 and M6), all between top wires and ``u_lane0``'s obstruction at its east edge, x 190.73 um, where the lane's ``dec_`` pins face the filter (eco_drc.rpt). Full pass 3 had 2 such markers at the same edge.

The one setup miss left is the core reset: ``core_rst_n_reg`` stands in the column west of the filter (x 194 um, y 98 um) and drives the five partitions' ``rst_n`` pins, the farthest of them lane 3's at x 360 um, y 151 um, reached through the strip and the column east of the filter. Lane 3's view asks for ``rst_n`` 257 ps before its clock pin, which against the lane's own 313 ps clock tree leaves about 540 ps for the lane's reset net to reach its registers. Repair cannot mend a single register's fan-out across the die; a reset register for each partition in the top, or a reset stage inside the lane, would, and both are RTL changes.

Lane ECO again
--------------

The lane's ECO stage ran again on its full pass 3 routed database with 10 ps of hold margin (20 ps had found 6,331 endpoints). It found 373 hold endpoints and added 361 buffers, repaired setup to +26.5 ps on its estimate, changed 1,661 nets and routed every signal net again in 101 minutes, from 49,963 violations after the first iteration to none. Extraction of the result then read -189.9 ps of setup, on the parser's slot word paths behind ``u_link_fifo.read_index``, and -12.1 ps of hold, with 21 test-enable pins of link FIFO clock gate clones over the 320 ps slew limit (337 ps at most). A second round repaired setup only to -23.5 ps on its estimate (237 cells resized, 10 clones, 45 hold buffers, 671 nets changed), and its routing stayed at 5 violations from the 20th to the 43rd iteration; it was stopped. Every ECO round routes every signal net again, and the parser's slot word paths move by 100 ps or more between rounds, so the lane's sign-off figures stay those of full pass 2 (-14.2 ps setup, -1.2 ps hold). Rerouting only the nets that changed, with the wires that cross new cells, is the next change to the ECO stage.

Filter M3
---------

The filter's global routing now keeps 12% of M3 (``M3 0.12``, no overflow). Detailed routing went from 15,832 violations after the first iteration to 122 after the 16th, 71 after the 35th and 24 after the 47th, mostly on M3, a slower course than full pass 3's (43 after the 24th). Its bottom 10 um, beside the 466 south pins, holds cells at 66% of the row area against 47% to 55% higher up, as it did in full pass 1, which routed clean, so density there alone does not explain the markers. The run was still in its stubborn-tile iterations when this was written. The filter's sign-off figures stay those of full pass 1.

Partition views built from the top's make
-----------------------------------------

A partition's view, rebuilt through the top's make, inherited the top's exported settings (its black-box file lists, strip height and pin order file among them) and its command-line values, which changed the partition's stamps. It started the lane again from synthesis and ran a second copy of its ECO stage beside the first, both found and stopped. Partitions now give every such setting a value of their own (flow/platform.mk), and the top clears its command-line settings for them (``MAKEOVERRIDES``).

What was not done in full pass 4
--------------------------------

- The lane has no better database than full pass 2's; its second ECO round was stopped with 5 routing violations.
- The filter's detailed routing of this pass had not converged, and its ECO stage did not run.
- The top was built against the views of full pass 2 (lane) and full pass 1 (filter), not against routed partitions of this pass.
- The top's drc failed on its power grid (runs/signoff.rst); ``make signoff`` has not run end to end.
- A reset register for each partition in the top needs the synthesis script to keep the copies apart: in a small Yosys test, equal registers were merged into one even with ``keep`` on their nets, and a ``keep`` set on the flip-flop cells before mapping was lost in mapping.
- The side trees cover ``clk`` only. ``ctrl_clk``, whose four registers east of the filter hang on a branch across it, and ``scan_en`` of the register-bus flops cross the filter through the strip in the same way.

Full pass 5
===========

This pass builds the top again against the same partition views (the lane's of full pass 2, the filter's of full pass 1; ``PARTITION_VIEWS=keep``), with the fixes that the sign-off run of full pass 4 called for, and tries the filter's placement once more against its M3 markers. Figures are at SS for setup and at SS and FF for hold.

Core reset copies
-----------------

Each partition now takes its reset from a register of its own in the top (``lane_rst_n[0]`` to ``lane_rst_n[3]``, ``filter_rst_n``), each a copy of ``core_rst_n`` that samples the same stage before it, so reset timing and function are unchanged (an RTL change after the freeze, with the top's slack report as its reason; the top bench passed 16 of 16 items on it). Yosys merged equal registers even with ``keep`` on their nets; with ``keep`` set on the register cells right after reading the RTL (``SYNTH_KEEP_REGISTERS``, flow/synth.tcl) they stay apart through mapping, and a vector copy must be written one bit a process for that. Placement put each copy beside its partition, lane 1's at x 85 um, y 148 um and lane 3's at x 358 um, y 148 um, in the channels between the lanes. No reset path is among the top's failing paths in this pass.

Nets beyond the filter
----------------------

The sink placement that the tree stage uses for the clock sides now serves other nets too. Before repair after placement, the sinks of each net in ``SIDES_NETS`` (``scan_en`` at the top) that lie beyond the filter from the port hang on a buffer in the strip just past the filter's edge, and repair buffers each side from there (flow/place.tcl). In full pass 4 the placement estimate drew ``scan_en`` straight over the filter while the wire went round it through the strip, 750 ps of slew at the register-bus flops east of it. ``ctrl_clk`` joins ``clk`` in the side trees (``CTS_SIDES_CLOCKS``), with the far side's buffer in the strip; in this pass placement left no ``ctrl_clk`` register east of the filter, so its east side was empty.

Halo rows and the top grid
--------------------------

The top's worst static drop in full pass 4 (VSS, 45.7%) lay on the strip's last row below the lanes. The grid's straps stop at a partition's halo, so the rail along the halo's edge had no via to them and was fed only from the channels, 190 um away. The placement blockage over each halo now covers every row that the halo touches, and the first try in this pass left that row in place (46.4% at sign-off, below). The tap stage now cuts one row beyond the halo, with the instances' halos widened for the cut and restored for the grid (flow/macros.tcl).

For the drc rules that the top's grid broke, the via arrays from M5 to M8 now have at most four rows and those from the partitions' M6 pins to M9 at most two columns, both at a cut pitch of 114 nm, so the M6 and M7 pads measure at most 0.40 um and 0.63 um across (against the deck's 0.64 um) and V8 cuts stand 74 nm apart (against 57 nm).

Top routing and ECO
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - full pass 4 setup, hold (ps)
     - full pass 5 setup, hold (ps)
     - report
   * - placement
     - not recorded
     - +43.5, not run
     - place_timing.txt
   * - after the tree (2,697 hold buffers)
     - -6.7, +5.6
     - +2.0, +7.3
     - cts_timing.txt
   * - global route, after repair
     - -70.5, -2.5
     - +9.5, +9.9
     - global_route_timing.txt
   * - extracted, before the ECO
     - -82.4, -6.4
     - -65.7, -12.0
     - eco_timing.txt
   * - final
     - -63.8, +7.3
     - -60.5, +3.3 (TNS -428.3)
     - final_timing.txt

Global routing took 17 minutes and detailed routing 20 minutes on eight threads, with no violation left. The ECO stage added 317 hold buffers and resized 222 cells, and its repair estimate reached +19.0 ps; 989 nets had changed, and routing every signal net again ended with no violation, so the markers at ``u_lane0``'s east edge of full pass 4 did not come back. The final setup misses are link words from the strip to lanes 1 and 3: ``g_lane[1].u_link.word_select[2]_reg`` in the column west of the filter drives 20 loads through a buffer whose wire runs 120 um down and along the strip (219 ps), the link word mux stands in the strip, and its output climbs 100 um over lane 0 on M7 to lane 1's ``lnk_data`` pins. Global route had read this path 75 ps faster than extraction did, so repair at global route stopped at its 10 ps margin while the routed path missed.

Filter M3, third attempt
------------------------

Detailed routing of the pass 4 global route was run again for six iterations only, to see where its markers lie (route_drc of that run). All 1,024 markers stood within x 8 to 26 um and y 60 to 72 um, most of them shorts, spacing and end-of-line keep-outs on M3, between the lower pair of row buffers: the bottom of lane 0's buffer, whose read-data pins face east at x 9.4 um, and the term evaluation's field selects that those pins feed (AO221 cells with select nets of twenty loads and more). The bottom band beside the south pins, suspected in full pass 4, had none.

The filter was then built again from synthesis with a global placement that also spreads cells where global routing finds congestion (``PLACE_ROUTABILITY = 1``) and a density of 0.60 in place of 0.64. It reached +17.6 ps setup and +5.5 ps hold after the tree and +16.0 ps and +3.7 ps at global route, but placement added only 0.28% of inflation, and detailed routing followed full pass 4's course: 1,057 violations after the 6th iteration and 902 after the 9th (full pass 4: 1,024 and 878). The run was stopped there. Three attempts (port buffers only where needed, 12% of M3 kept at global route, placement by congestion at a lower density) have not brought the filter's detailed routing back to full pass 1's, which routed clean with the same macro arrangement before its clock gates were cloned at the macro pins and its ports buffered. The filter's sign-off figures stay those of full pass 1. The next step is a keep-out on the read-data face of the lower row buffers, or the lower pair moved up so that their read-data pins no longer meet the field selects of both sides in one band.

Second top run
--------------

The top was then built again from its macro stage with three changes: rows cut one row beyond the partitions' halos (the tap stage cuts rows by the instances' halos, so these are widened for the cut and restored for the grid), ``scan_en`` freed for repair at global route as in the other repair stages, and a setup margin of 75 ps for the repair at global route (``ROUTE_SETUP_MARGIN_PS``, the gap measured above). A first try of the row change widened the placement blockage instead, and detailed placement then failed its row check on 51 cells; that run was stopped at placement.

.. list-table::
   :header-rows: 1

   * - stage
     - first run setup, hold (ps)
     - second run setup, hold (ps)
   * - placement
     - +43.5
     - +15.3
   * - after the tree
     - +2.0, +7.3 (2,697 hold buffers)
     - -6.1, +7.4 (1,903 hold buffers)
   * - global route, after repair
     - +9.5, +9.9
     - -107.2, -3.5 (repair's estimate stopped at -85.4)
   * - extracted, before the ECO
     - -65.7, -12.0
     - -85.3, +0.5
   * - final
     - -60.5, +3.3 (TNS -428.3, 31 endpoints)
     - -64.2, +6.9 (TNS -258.1, 7 endpoints)

Detailed routing took 26 minutes and ended with no violation; the ECO stage added 51 hold buffers, resized 88 cells, changed 258 nets and routed every signal net again to no violation. The wider margin did not help: repair at global route could not reach it on the same link word paths, which now end on ``u_lane1/lnk_data[119]`` with 614 ps of slew on the last wire. The placements differ (the cut rows moved cells), so the two runs do not isolate the margin's effect.

A sign-off run of slack, clocks, electrical, ir, routing and grid alone on this database (build/signoff/top_p5b) confirmed the row fix: the static drop on VSS fell from 46.4% to 4.8% (33.5 mV at ``u_lane1``'s supply pin), while VDD stayed at 179.0%. Setup read -64.2 ps at 7 endpoints, routing and grid passed, electrical found 9 pins over the slew limit at SS (430 ps at most, at ``_32325_/A1`` and the inputs of two wire buffers), against 25 to 29 in the first run, and clocks failed port skew by more than before: 71.7 ps at SS with 119 of 575 port registers over (the input stage's ``key_min`` registers early), and clock slew up to 153.5 ps at TT at 8 pins. Flat timing on this database read -180.9 ps setup into lane 1's link FIFO from the same net, +11.0 ps hold at SS and -0.4 ps at FF, the top's latency within limit (+16.2 ps) and port registers 57.6 ps from their mean. The other checks did not run on this database; the first run's full sign-off stands as the pass's record, and this database is the one in the build folder.

What was not done in full pass 5
--------------------------------

- The lane and the filter were not rebuilt; the top was built against their views of full passes 2 and 1, whose own sign-off runs predate the RTL changes.
- The static drop on VDD at the filter is not explained; the top grid needs M8 over the partitions, or at least across the filter between the bump straps in the channels.
- The link words from the strip to lanes 1 and 3 need either a register stage near those lanes or the link mux placed beside them; both change the RTL or the top's floorplan.
- ``make signoff`` has not run end to end. It was not started: from a clean checkout it rebuilds the lane (about four hours with routing and two ECO rounds), then the top (about two and a half), then runs sign-off at every level.

Full pass 6
===========

This pass builds the top again against the same partition views (the lane's of full pass 2, the filter's of full pass 1; ``PARTITION_VIEWS=keep``) with two RTL changes and a new top grid, and builds the lane and the filter again from synthesis. Figures are at SS for setup and at SS and FF for hold.

Link word select
----------------

In full pass 5 the link words to lanes 1 and 3 missed setup by 60 to 64 ps. Their path starts at one of the link's four one-hot word select registers, whose 128 loads took 78 ps of buffering (two rebuffers and a ``BUFx12f``) before the ``OA222`` mux, and the mux output then climbs 100 um to the lane. Each 16-bit slice of the word now has its own copy of the select registers (eight copies, ``rtl/top/dse_top_link.sv``), kept apart in synthesis like the reset copies (``SYNTH_KEEP_REGISTERS``). This is the third RTL change after the freeze. The top bench passed 16 of 16 items on it.

Link FIFO read select
---------------------

The lane's first build of this pass (lane_p6) read -254.0 ps setup and a TNS of -19,619.8 ps at global route, from ``u_link_fifo.read_index[2]_reg`` to the parser's slot words: the read pointer was binary and decoded into 32 select lines, each driving all 150 bits of the FIFO word, and one buffer on that tree took 445 ps. That build was stopped there. The FIFO now reads its head through six one-hot copies of the read pointer, each for 25 bits of the word and clocked by its own gate that opens only on a pop, so the late pop still loads only six gate enables (``SELECT_COPIES``, ``rtl/lane/dse_lane_fifo.sv``). An assertion checks every copy against the pointer. This is the fourth RTL change after the freeze. The lane grows from 56,913 to 58,279 cells after synthesis (2.4%), because the copies, unlike the decoded pointer, are not known to be one-hot and the mux is built as an and-or tree. The lane's own bench, coverage and mutants passed on it (15, 3 and 2 items).

Top grid
--------

The static drop on VDD of 179% at the filter's supply pin in full pass 5 has a cause. The sign-off solver feeds each rail at its bumps, which are points on the M9 straps under each bump's 16 um pad, and it takes 0.401 ohm a square on M9. With 1.6 um straps at a 10.8 um pitch no VDD bump landed on a strap over the filter, because the pads at x 200 um and 250 um cover only the straps in the channels beside it. The core grid's M8 stops at every partition, so the three VDD straps over the filter were fed only from their ends, through about 130 squares of M9 each over the filter's 205 um. VSS bumps land over the filter at x 225 um, and its drop there stayed small.

The top's M9 straps are now 4 um wide with 1 um spacing (the layer's spacing for wide metal over a long run), so that a VDD bump lands on a strap over the filter at x 203.6 um. M8, whose widest legal strap is 2 um, now also crosses every partition. Stripes added in pdngen's partition grid stopped it from building the M6 to M9 stacks, so the flow adds them after pdngen (flow/pdn.tcl): 1.6 um stripes in the gaps between each partition's M6 strap pairs, VSS in every fourth gap and VDD two gaps later, joined to the M9 straps of their net with the core grid's M8 to M9 via. Over the filter this gives 300 VDD stacks from M6 to M9 (225 before) and 76 M8 to M9 vias. The bump feed points in signoff/dse_top.toml were generated again by scripts/bump_sources from the new grid.

Top routing and ECO
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - full pass 5, second run, setup, hold (ps)
     - full pass 6 setup, hold (ps)
     - report
   * - placement
     - +15.3
     - +39.0
     - place_timing.txt
   * - after the tree
     - -6.1, +7.4 (1,903 hold buffers)
     - +12.1, +8.5 (2,736 hold buffers)
     - cts_timing.txt
   * - global route, after repair
     - -107.2, -3.5
     - +51.1, +5.7
     - global_route_timing.txt
   * - extracted, before the first ECO round
     - -85.3, +0.5
     - -16.4, -33.8
     - eco_timing.txt
   * - extracted, before the second round
     - not run
     - -1.5, +3.1
     - eco2_timing.txt
   * - final
     - -64.2, +6.9
     - +1.2, +3.5
     - final_timing.txt

The top now runs two ECO rounds (``ECO_ROUNDS``), since the single round of full pass 5 routed every signal net again after its repair and left a link word with 614 ps of slew on a detour round the filter. Global routing took 11 minutes and detailed routing 36 minutes on eight threads, to no violation. The first ECO round added 521 hold buffers, resized 17 cells and changed 1,083 nets, and its reroute ended with one marker; the second added 70 hold buffers, resized 65 cells and changed 254 nets, and its reroute ended with two (eco2_drc.rpt): metal spacing on M4 and M6 between top wires and lane 0's obstruction at its east edge (x 190.73 um, y 89.8 um and 132.1 um). The rounds took 51 and 48 minutes on cores shared with the lane and filter runs. The worst final path is still a link word to lane 1, now at +1.2 ps: the select copy reaches its slice of the mux 134 ps after its clock edge, through a buffer and a wire buffer, and the word then climbs to the lane through two wire buffers in 220 ps. A trial of detailed routing on the final database, to repair the two markers without routing every net again, stopped at a register pin that the filler cells had left without an access point; a repair stage would have to run before fill.

Lane
----

The lane was built again from synthesis with the read select copies (lane_p7). It stood at +2.1 ps setup and +8.3 ps hold after the tree (1,142 hold buffers) and at -50.7 ps setup and -17.3 ps hold at global route after repair (191 buffers, 548 cells resized, 96 hold buffers; TNS -301.8 ps against -19,619.8 ps before the change). The worst path now runs from ``lnk_end`` through the push logic to the clock gate clones of the FIFO entries, whose clocks arrive 82 ps before the register that the 350 ps input budget counts from; the wires to the clones spread over the FIFO took six buffers.

Filter M3, fourth and fifth attempts
------------------------------------

With the lower row buffers flipped upside down, so that every read-data face opened onto the gap between the pairs and every write side faced its lane's ``dec_`` pins, global routing overflowed by 4 in the channel between the lower pair (x 15 to 30 um, y 75 to 85 um) with 12% of M3 kept, and by none with 5%. Detailed routing then went from 18,914 violations after the first iteration to 2,929 after the sixth, behind full pass 5's course (1,168). A run of its first five iterations with a marker report (route_drc of that run) put 2,929 markers within x 5 to 30 um and y 60 to 90 um, 1,852 of them on M3: the whole channel between the lower pair, and no longer only lane 0's read-data face. The markers follow the channel, not the pins that face it. Every wire from the filter's upper half to the 466 south pins (x 2 to 31 um) passes below the middle, and the lower pair narrows that band from both sides to 21 um over the same 34 um of height, while the upper pair has only the upper quarter's wires to pass.

The flip was withdrawn and lane 0's buffer now stands one buffer height lower than lane 2's (flow/macros.tcl), at y 28.9 to 62.5 um, so that the band below the middle is never narrowed from both sides at once: 29 um or more stay open at every height. Global routing kept 12% of M3 again with no overflow, and setup and hold read +16.2 ps and +6.2 ps after the tree and +10.2 ps and +5.1 ps at global route. Detailed routing went from 15,365 violations after the first iteration to 682 after the fifth, 47 after the 14th, 11 after the 28th and 4 from the 41st on (full pass 4: 1,311, 260 and 101 after the same iterations, and 24 after the 47th). The run was stopped after the 51st iteration, still at 4 markers, so the stage wrote no database: its stubborn-tile iterations had slowed to over 15 minutes each on shared cores, and its ECO stage would route every signal net again. The filter's sign-off figures stay those of full pass 1.

What was not done in full pass 6
--------------------------------

- The lane's rebuild had not finished detailed routing when this was recorded and the filter's was stopped in it, so neither has a database of this pass, and the top was built against their views of full passes 2 and 1.
- The top's two spacing markers at lane 0's east edge were not repaired. The flow has no stage that repairs markers on the routed database without routing every signal net again.
- The top's database was synthesized before the lane's link FIFO change. The top's synthesis reads each partition's RTL for its ports and then discards it, but the elaboration advances Yosys's counter of generated names, so the top's netlist depends on the partitions' RTL through its names alone. A rebuild from the committed files therefore gives a top with other names and a different placement.
- The static drop misses 2% by 0.46% on VSS and 0.02% on VDD. M8 in every gap over the partitions, rather than every other one, is the next step; it could not be judged before routing, since the IR check extracts the routed wires.
- ``make signoff`` has not run end to end.
