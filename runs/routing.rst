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
