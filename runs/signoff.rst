Sign-off runs
=============

Filter, full pass 1
-------------------

``signoff run signoff/dse_filter.toml`` on the filter's final database and GDS of full pass 1 ended in SIGNOFF FAIL: 24 checks passed, and structure, slack, electrical and record failed. Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions passed. Frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - next step
   * - structure
     - ``reg_addr[1:0]`` and ``cfg_row_len[5]`` are read by nothing
     - both are unused by design (word addresses, and a row length less one that fits five bits), now listed under [[allow]] with their reasons; a run of structure alone then passed
   * - slack
     - -86.3 ps setup at SS, ``slot_ready`` to a lane's slot-gate enable, 4 of 10,483 endpoints; hold +10.0 ps
     - the gate's clock arrives about 225 ps before the mean clock arrival from which the input budget counts; listed in signoff/pending
   * - electrical
     - the SRAM wrappers' gates drive their macro clock pins with up to 388 ps of slew (limit 320 ps), and 22 ports meet logic without a buffer
     - the flow inserts no port buffers yet, and the tree builder skips a gate's single-sink net; listed in signoff/pending
   * - record
     - runs/signoff.csv had no row for the filter
     - written by a second run, ``signoff run signoff/dse_filter.toml --record``, which gave the same figures and verdict (its structure check started before the allow entries were added)

runs/signoff.csv is that run's output and is committed as written. Figures of both runs (report.json): 26,409 cells after synthesis, die 8,144 um2, cell area 3,758 um2, wire 223,870 um, power 42.2 mW, setup slack -86.3 ps, hold slack +10.0 ps over 21,774 timed endpoints.

The project's scan shift simulation passed on the filter's final netlist: six chains of 842 and 840 flops, 942 shift cycles (``scripts/scan_shift dse_filter``).

Lane, full pass 2
-----------------

``signoff run signoff/dse_lane.toml -j 4`` on the lane's final database and GDS of full pass 2 ended in SIGNOFF FAIL after about 23 minutes: 24 checks passed, and slack, clocks and electrical failed, while record could not run. Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions passed. Frozen, antenna, rebuilt, levels, goals and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - next step
   * - slack
     - setup -14.2 ps at SS, ``u_link_fifo.read_index[2]`` to ``u_parser.g_slot[1].word_full[9]``, 8 of 20,373 endpoints missing by 66 ps in all; hold -1.2 ps at FF into ``g_bank[4].u_window.u_mem/waddr_in[2]``, 2 endpoints
     - a second ECO round on the extracted wires; the flow's own final report read -8.7 ps and -0.5 ps
   * - electrical
     - slew at the link FIFO's gate clones' test enables up to 431 ps at FF against 320 ps, 129 to 136 pins a corner
     - repair of ``scan_en`` after the tree; these databases got it only in the ECO stage, which left these pins
   * - clocks
     - clock slew 146 ps at typical at three ``u_link_fifo.g_entry[8]`` flops, against 60 ps
     - one clone's leaf; to be read from the tree report before the next run
   * - record
     - runs/signoff.csv has no row for the lane
     - a run with ``--record`` once the lane passes

Figures (report.json): 41,294 cells after synthesis, 50,500 placed, die 188.6 x 97.2 um, cell area 8,304 um2, utilization 60%, wire 506,613 um, power 43.3 mW (24.8 mW in the macros), static drop 0.26%, clock latency 285 ps at SS, skew 77 ps, port skew 46 ps, setup slack at FF +109.8 ps and at TT +74.8 ps, shift setup +5.69 ns, lines 98.1% and branches 97.3%, mutants 96.7%.

The project's scan shift simulation passed on the lane's final netlist: twelve chains of up to 798 flops, 898 shift cycles (``scripts/scan_shift dse_lane``).

Filter and top, full pass 2
---------------------------

The filter's pass 2 database was still in detailed routing when this record was written, so it has had no run since full pass 1. The top has no routed database (runs/routing.rst).

Top, full pass 3
----------------

The top's final database and GDS of full pass 3 were judged against the partition views that it was built with (the lane's of full pass 2, the filter's of full pass 1, copied aside because the partitions were being rebuilt). The run used a copy of signoff/dse_top.toml that names those copies, with ``--only`` placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, structure and crossings, so its verdict is partial and it ended in SIGNOFF FAIL. A second partial run with ``--only drc,lvs`` on the same copy passed lvs (7 of 7 items, 926 s; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins, and the partitions were not checked inside). Its drc had not ended when this was written. Power, ir, equiv, rtl, gatesim and the project checks were not run on the top.

Placement, macros, grid, corners, exceptions, constrained and sdc passed; antenna had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - next step
   * - structure, crossings
     - Yosys could not read the final netlist: the tree stage named the top's root clock buffer and its net both ``top_clock_root``, and a netlist keeps both in one namespace
     - the net is now ``top_clock_root_net`` (flow/cts.tcl); needs the top's tree stage again
   * - parasitics
     - the same net has no parasitics at any corner
     - as above
   * - routing
     - two metal spacing markers, on M4 and M6, between top wires and ``u_lane0``'s obstruction at x 190.8 um, y 90.2 and 101.8 um; the ECO stage's detailed routing ended with 2
     - an ECO round, or a keep-out beside the lane's east edge
   * - slack
     - setup -247.6 ps at SS, ``scan_in[46]`` to ``u_lane3/scan_in[10]``, 101 of 15,694 endpoints; hold -177.6 ps at SS (248 endpoints) and -174.9 ps at FF (1,022 endpoints); pulse width -29.0 ps at ``reg_wdata[24]_reg``
     - the top's tree along the strip (runs/routing.rst, full pass 3), then hold repair; repeaters on the nets that cross the die to lane 3
   * - clocks
     - port skew 107 ps on ``clk`` (62 of 575 port registers) and 161 ps on ``ctrl_clk`` at SS, against 47 ps and 94 ps; clock slew up to 552 ps at TT on ``ctrl_clk`` registers, 83 pins
     - as for slack
   * - electrical
     - slew up to 691 ps against 320 ps, 94 to 116 pins a corner, at a long wire's buffer and at ``scan_en`` of register-bus flops
     - repair of those nets on the routed wires

Figures (report.json): die 1.1095e5 um2, top cell area 5,036 um2, wire 482,730 um, 32,194 timed endpoints.

The project's scan shift simulation could not compile the top's final netlist (``scripts/scan_shift dse_top``: Icarus reports ``top_clock_root`` declared twice, the same name clash), so the top's chains have not been shifted on its final netlist.

Flat timing, full pass 3
------------------------

``scripts/flat_timing`` read the top's final netlist and SPEF of full pass 3 with the lane's final netlist of full pass 2 (one SPEF read with ``-path`` for each of the four lanes) and the filter's of full pass 1, the netlists that the top's views came from (copied aside, ``-build`` pointing at the copies), against constraints/dse_top_func.sdc at SS and FF: 275,722 instances. It ended in FAIL (build/signoff/flat_p3a/report.txt):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - setup WNS, TNS
     - -498.2 ps, -115,735 ps
     - -219.0 ps, -764 ps (reported, not judged)
   * - hold WNS, TNS
     - -177.6 ps, -7,956 ps
     - -174.9 ps, -32,071 ps
   * - mean ``clk`` latency: top, lanes, filter, against the mean of all ``clk`` registers
     - top +52.3 ps (limit 47), lanes -28.3 to +4.5 ps, filter +41.7 ps; target 601.7 ps
     - top +26.1 ps, lanes -46.8 to +23.9 ps, filter +31.9 ps; target 396.5 ps
   * - port registers from their mean
     - 62.9 ps (limit 47)
     - 52.6 ps
   * - SPEF read
     - 63 warnings, all on ``top_clock_root``
     - the same

The worst setup paths across a boundary are scan inputs to lane 3's link FIFO, -296 ps to -498 ps, and the core reset's last stage to lane 2's parser, about -190 ps. The worst hold paths across a boundary are the filter's slot outputs into the top's output skid buffer, down to -92.4 ps, and lane 3's ``lnk_ready`` into its link's end slot, -62.6 ps.

Lane record, full pass 2
------------------------

``signoff run signoff/dse_lane.toml -j 4 --record`` on the lane's final database and GDS of full pass 2, with the RTL of full pass 4 (the assertions' reset guard changed), wrote the lane's 14 figures to runs/signoff.csv and ended in SIGNOFF FAIL: 24 checks passed, slack, clocks and electrical failed with the figures of full pass 2 (-14.2 ps setup, -1.2 ps hold, 146 ps of clock slew at three flops at TT), and record failed only on its stale pending row, which is removed. Gatesim, mutants, bench and drc passed on the changed RTL.

Top, full pass 4
----------------

``signoff run signoff/dse_top.toml -j 4`` on the top's final database and GDS of full pass 4, with every check but drc and record (``--only``), ended in SIGNOFF FAIL after 28 minutes (build/signoff/top_p4). The partition views that the configuration names were those the top was built against (the lane's of full pass 2, the filter's of full pass 1). Lock, placement, size, design, equiv, corners, exceptions, constrained, sdc, bench, grid, coverage, power, lvs, rtl, macros, mutants and goals passed; frozen, rebuilt, antenna and faults had nothing to judge. Structure, crossings and parasitics passed every item of their own and failed only on their pending rows, which the netlist name fix had made stale; the rows are removed. A separate run of drc alone (build/signoff/top_p4_drc) took 69 minutes on 234 of the die's 1,170 windows and failed four rules that stock blocks do not break: V8 spacing (6,431 markers, in the grid's via arrays), M6 and M7 maximum width of 640 nm (815 and 683) and V7 enclosure by M7 (359), at the strip's top edge and beside the filter. They lie in the top's power grid, whose static drop also fails (below), so the grid's straps and via cut pitches are the next review; 202,447 markers in 20 rules that stock blocks break too were not judged.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - next step
   * - slack
     - setup -63.8 ps at SS, ``core_rst_n_reg`` to ``u_lane3/rst_n``, 15 of 15,694 endpoints; hold passes at every corner (+7.3 ps); 29 of 30 items passed
     - a reset register for each partition in the top, or a reset stage inside the lane (runs/routing.rst, full pass 4)
   * - clocks
     - port skew 58.8 ps on ``clk`` (3 of 577 port registers, ``u_regs.toggle_seen_reg``) and 127.5 ps on ``ctrl_clk`` (4 of 91, ``req_wdata[16]_reg``) at SS, against 47.2 ps and 94.3 ps; clock slew 451 ps at TT at 38 ``ctrl_clk`` pins against 60 ps
     - side trees for ``ctrl_clk`` too, or its four registers east of the filter kept west of it
   * - electrical
     - slew up to 763 ps against 320 ps, 88 to 106 pins a corner, on the ``scan_en`` net of register-bus flops, which crosses the filter through the strip
     - a buffer for each side of the filter on that net
   * - routing
     - 6 markers between top wires and ``u_lane0``'s obstruction at its east edge (x 190.7 um): 3 shorts on M6, 3 metal spacing on M4 and M6
     - a keep-out beside the lane's ``dec_`` pins, or the lane's abstract with clearance beside its pins
   * - gatesim
     - 0 of 24 items: the synthesized and the final netlist fail every test from random starts 2 and 3, at 2,000 ps, in ``u_lane0``'s output assertion (output changed before it was taken); the runs from all ones and from seed 1 pass
     - fixed in the RTL's assertions, see below
   * - ir
     - static drop 45.7% on VSS, at the strip's top row at x 2 to 6 um, y 41.6 um (1,150 cells over 20 mV), and 23.2% on VDD at ``u_filter``'s supply pin, against 2%, with the bumps as sources
     - review the top grid's reach to the row below the partitions and to the filter's supply pins
   * - levels
     - the partitions' own runs end in SIGNOFF FAIL (the lane's of full pass 2, the filter's of full pass 1)
     - the partitions' closure

The gate-level failures came from the RTL's assertions, not from the netlists. Each module arms its assertions once it has seen a reset edge. From a random start the top's reset synchronizers can hand the partitions a reset for a single edge, and at the next edge an assertion with ``$past`` read a value sampled before that reset had acted. The assertions now arm only once reset has acted on two edges (``reset_early``, then ``reset_seen``, in every module that has them). A run of gatesim alone on the same netlists then passed all 24 items, and its only failure was the pending row for it, which is removed (build/signoff/top_gs). This is an RTL change after the freeze, with the failing gatesim run as its reason. It changes no synthesized logic, but Yosys numbers the nets of every level's netlist afresh, so every level's stages run again from scan at the next build; the databases of full pass 4 come from the RTL before it.

Figures (report.json): 27,765 cells after synthesis, 27,981 placed, cell area 5,247 um2, wire 487,356 um, 229.9 mW (215.4 mW of it the partitions' own runs), lines 98.9% and branches 98.5% covered, mutants 86.7% and 95.0%.

The project's scan shift simulation passed on the top's final netlist with the lane's and the filter's (``scripts/scan_shift dse_top``: 63 chains, 0 failing, 956 shift cycles). It first stopped with a Python recursion error in its chain trace, which now allows the depth of a chain.

``scripts/check_layout`` on the final databases (the lane's of full pass 2, the filter's of full pass 1, the top's of full pass 4) found no failure: utilization 52.0% and 54.0% at floorplan, every channel between partitions 10.76 um to 10.87 um wide (limit 12 um), the partitions standing on the strip, SLVT 1.0%, 0.1% and 1.4% of cells, and every macro clock pin on its partition's register tree.

Flat timing, full pass 4
------------------------

``scripts/flat_timing`` read the top's final netlist and SPEF of full pass 4 with the same lane and filter netlists as in full pass 3 (``-build`` pointing at copies), 277,096 instances, and ended in FAIL (build/signoff/flat_p4/report.txt):

.. list-table::
   :header-rows: 1

   * - item
     - full pass 3, SS
     - full pass 4, SS
     - full pass 4, FF
   * - setup WNS, TNS
     - -498.2 ps, -115,735 ps
     - -131.7 ps, -15,701 ps
     - +191.1 ps (reported, not judged)
   * - hold WNS
     - -177.6 ps
     - +6.3 ps
     - -0.4 ps, TNS -1.2 ps
   * - top ``clk`` registers from the mean of all ``clk`` registers
     - +52.3 ps (limit 47)
     - +27.6 ps
     - +13.2 ps
   * - partitions from that mean
     - lanes -28.3 to +4.5 ps, filter +41.7 ps
     - lanes -22.1 to +9.3 ps, filter +44.4 ps
     - lanes -41.2 to +26.3 ps, filter +31.8 ps
   * - port registers from their mean
     - 62.9 ps (limit 47)
     - 30.4 ps
     - 20.5 ps
   * - SPEF read
     - 63 warnings on ``top_clock_root``
     - no warning
     - no warning

The worst setup path into each partition: ``core_rst_n_reg`` into lane 3's parser (-131.7 ps), lane 2's (-94.6 ps) and lane 0's (-48.8 ps), the top's link word select into lane 1's link FIFO (-60.7 ps), and the register bus write data into the filter's term configuration (-22.2 ps). The worst hold path across a boundary is +1.8 ps at FF, lane 1's ``dec_data`` into the filter.

Top, full pass 5
----------------

``signoff run signoff/dse_top.toml -j 4`` with every check but drc and record (``--only``) on the top's final database and GDS of full pass 5 (build/signoff/top_p5) ended in SIGNOFF FAIL after 23 minutes, with 21 checks passed against the lane's full pass 2 and the filter's full pass 1 views. Lock, placement, size, structure, design, grid, equiv, crossings, parasitics, corners, exceptions, constrained, sdc, macros, rtl, power, bench, coverage, lvs, gatesim and goals passed; frozen, rebuilt, antenna and faults had nothing to judge. Routing and mutants failed only on their pending rows, which nothing failed under any more, and both rows are removed: detailed routing of this pass left no marker, and mutant 26 of the new draw was proved equivalent (26 of 30 caught on the whole design, 19 of 20 on control). A run of drc alone (build/signoff/top_p5_drc, 63 minutes, 234 of the die's 1,170 windows) found none of the four grid rules of full pass 4, and failed only on its pending row, also removed; 157,579 markers in 19 rules that stock blocks break too were not judged.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - next step
   * - slack
     - setup -60.5 ps at SS, ``g_lane[1].u_link.word_select[2]_reg`` to ``u_lane1/lnk_data[7]``, 31 of 15,695 endpoints, TNS -428.3 ps; hold passes at every corner; 29 of 30 items passed
     - the link words from the strip to lanes 1 and 3 (runs/routing.rst, full pass 5)
   * - clocks
     - port skew 55.4 ps on ``clk`` at SS (1 of 576 port registers, ``g_lane[3].u_link.end_queue[77]_reg`` early) against 47.2 ps, and clock slew 128.4 ps at TT on ``lane_rst_n[3]_reg/CLK`` against 60 ps; ``ctrl_clk`` passes
     - the side trees' leaves near lane 3
   * - electrical
     - slew up to 393 ps against 320 ps at 25 to 29 pins a corner, ``scan_en`` at the test enables of lane 1's link clock gates and one logic output (763 ps at 88 to 106 pins in full pass 4)
     - repair of ``scan_en`` on global-route wires, which now runs
   * - ir
     - static drop 46.4% on VSS at the strip's row along the lanes' halos (y 41.6 um), and 178.9% on VDD at ``u_filter``'s supply pin, against 2%
     - the row along the halo is cut from placement; the top grid needs M8 over the filter, where no bump strap crosses (runs/routing.rst)
   * - levels
     - the partitions' own runs end in SIGNOFF FAIL (the lane's of full pass 2, the filter's of full pass 1), and both predate RTL changes
     - the partitions' closure

The static drop on VDD rose from 23.2% in full pass 4 to 178.9%, with the same power for the filter (42.2 mW) and the same via stacks over it (225 on VDD, 228 on VSS); the via arrays of this pass have a fifth to two fifths of the cuts of full pass 4's, which is the only change to the grid. Nothing measured here explains a drop of 1.25 V, and the cause has not been found. The VSS drop on the row along the halos is explained: the grid's straps stop at the halo, so the rail on its edge had no via and was fed from the channels.

Figures (report.json): 27,822 cells after synthesis, 27,895 placed, cell area 5,206 um2, wire 470,774 um, 229.5 mW, lines 99.0% and branches 98.5% covered, mutants 86.7% and 95.0%.

The project's scan shift simulation passed on the top's final netlist with the lane's and the filter's (``scripts/scan_shift dse_top``: 63 chains, 0 failing, 956 shift cycles), and ``scripts/check_layout`` found no failure on the final databases (the top's SLVT share 0.9%).

Flat timing, full pass 5
------------------------

``scripts/flat_timing`` on the top's final netlist and parasitics of full pass 5 with the lane's of full pass 2 and the filter's of full pass 1 ended in FAIL (build/signoff/flat):

.. list-table::
   :header-rows: 1

   * - item
     - full pass 4
     - full pass 5
   * - setup at SS
     - -131.7 ps (core reset to lane 3)
     - -79.0 ps (``g_lane[1].u_link.word_select[2]_reg`` to lane 1's link FIFO)
   * - hold at SS, FF
     - +6.3 ps, -0.4 ps
     - -7.7 ps, -6.9 ps (the filter's ``slot_data`` into the top's output skid buffer)
   * - top registers from the target latency at SS
     - +27.6 ps
     - +50.9 ps (limit 47)
   * - port registers from their mean at SS
     - 30.4 ps
     - 52.9 ps (limit 47, ``status_sent_reg``)

Every partition's and macro group's latency passed. The core reset no longer appears among the worst paths; lane 3's link words follow lane 1's at -54.0 ps.

A second top run of full pass 5 (runs/routing.rst) had only slack, clocks, electrical, ir, routing and grid run on it (build/signoff/top_p5b): routing and grid passed, the VSS drop fell to 4.8%, VDD stayed at 179.0%, setup read -64.2 ps, and port skew and clock slew failed by more than in the first run. Flat timing on it read -180.9 ps setup.

Top, full pass 6
----------------

``signoff run signoff/dse_top.toml -j 4`` with every check but drc and record (``--only``) on the top's final database and GDS of full pass 6 (build/signoff/top_p6) ended in SIGNOFF FAIL after 29 minutes, with 22 checks passed against the lane's full pass 2 and the filter's full pass 1 views. Lock, placement, size, structure, design, equiv, parasitics, corners, crossings, grid, bench, power, rtl, lvs, constrained, exceptions, sdc, macros, coverage, gatesim, mutants and goals passed; frozen, antenna, rebuilt and faults had nothing to judge. Slack failed only because nothing failed under its pending row any more: setup and hold pass in both modes at every corner, and the row is removed. Mutants caught 27 of 30 on the whole design (90.0%) and 19 of 20 on control, with the rows test's new single-bit rows catching mutant 14. A run of drc alone (build/signoff/top_p6_drc, 76 minutes on shared cores, 234 of the die's 1,170 windows) passed, with the wider M9 straps, the new M8 stripes and their vias; 160,032 markers in 18 rules that stock blocks break too were not judged.

.. list-table::
   :header-rows: 1

   * - check
     - full pass 5 (first run, second run)
     - full pass 6
   * - slack
     - setup -60.5 ps, -64.2 ps (link words to lanes 1 and 3)
     - passes
   * - ir
     - VSS 46.4%, 4.8%; VDD 178.9%, 179.0%
     - VSS 2.46% (17.2 mV at ``u_lane1``'s supply pin), VDD 2.02% (14.2 mV at ``u_filter``'s), against 2%
   * - clocks
     - port skew 55.4 ps, 71.7 ps; clock slew 128.4 ps, 153.5 ps at TT
     - port skew 58.5 ps at SS (2 of 575 port registers, ``g_lane[3].u_link.end_queue[19]_reg`` early) against 47.2 ps; clock slew 91.9 ps at TT on ``lane_rst_n[3]_reg/CLK`` (1 pin) against 60 ps
   * - electrical
     - slew up to 393 ps at 25 to 29 pins, 430 ps at 9 pins
     - slew up to 393 ps at ``place4130/A`` (22 pins over at SS, 8 at TT, 26 at FF)
   * - routing
     - passes, passes
     - two metal spacing markers on M4 and M6 between top wires and ``u_lane0``'s obstruction at its east edge
   * - levels
     - the partitions' runs of full passes 2 and 1 fail
     - the same, and both partitions' RTL has changed since

The wider M9 straps and the M8 stripes over the partitions brought the static drop on VDD from 179% to 2.02%, which confirms the cause found for it (runs/routing.rst): the VDD straps over the filter had no bump and no M8 to the channels. Both rails still miss the 2% by a little, at the supply pins of ``u_lane1`` and ``u_filter``. An IR run on the placed database, to try M8 in every gap before routing, was not possible: the check extracts the routed wires and found none.

Figures (report.json): 28,022 cells after synthesis, 28,484 placed, cell area 5,303 um2, wire 470,976 um, 230.0 mW, lines 99.0% and branches 98.5% covered, mutants 90.0% and 95.0%.

The project's scan shift simulation passed on the top's final netlist with the lane's and the filter's (``scripts/scan_shift dse_top``: 63 chains, 0 failing, 970 shift cycles), and ``scripts/check_layout`` found no failure on the final databases (the top's SLVT share 1.0%).

Flat timing, full pass 6
------------------------

``scripts/flat_timing`` on the top's final netlist and parasitics of full pass 6 with the lane's of full pass 2 and the filter's of full pass 1 ended in FAIL (build/signoff/flat_p6):

.. list-table::
   :header-rows: 1

   * - item
     - full pass 5 (first run)
     - full pass 6
   * - setup at SS
     - -79.0 ps
     - -28.1 ps, TNS -903.4 ps (``g_lane[1].u_link.g_select[6].word_select[1]_reg`` into lane 1's link FIFO entries)
   * - hold at SS, FF
     - -7.7 ps, -6.9 ps
     - -1.7 ps, -6.8 ps (the filter's ``slot_data`` into the top's output skid buffer)
   * - top registers from the target latency at SS
     - +50.9 ps
     - +43.5 ps (limit 47)
   * - port registers from their mean at SS
     - 52.9 ps
     - 30.7 ps (limit 47)

The flat setup miss is the link word path that passes at the top's sign-off with +1.2 ps against the lane's timing view, continued into the link FIFO entries of the lane's full pass 2 netlist. View and netlist disagree by about 29 ps on it, which has not been examined, and the lane of full pass 6 has not been routed yet. Every latency and the port registers passed at both corners.

Filter, full pass 7
-------------------

``signoff run`` with every check on the filter's final database, GDS and netlist of full pass 7 (its configuration with the files of that build, build/signoff/dse_filter_p7) ended in SIGNOFF FAIL after 16 minutes, with 24 checks passed, among them drc, lvs, equiv, rtl, structure, gatesim, ir, clocks, crossings, bench, coverage (100% of lines and branches) and mutants (93.3% on the whole design, 95.0% on control). A first run on the netlist written before the final stage's port name fix failed equiv, rtl and structure (runs/routing.rst) and was stopped.

.. list-table::
   :header-rows: 1

   * - check
     - full pass 1
     - full pass 7
   * - slack
     - setup -86.3 ps (``slot_ready`` to a slot-gate enable, 4 endpoints)
     - setup -104.1 ps at SS (``rst_n`` to ``g_lane[2].u_lane.status_wait[3]_reg``, 209 of 10,720 endpoints, TNS -10.3 ns); hold +5.8 ps
   * - electrical
     - 388 ps at the SRAM gates' clock pins; 22 ports without buffers
     - 323.9 ps at the test enable of ``u_status_skid_gate.u_icg`` and two of its clones, against 320 ps
   * - routing
     - passes
     - three M3 spacing markers against the strap via stacks above lane 0's row buffer
   * - record
     - recorded
     - power 43.8 mW against 42.2, wire 233,108 um against 223,870, 22,248 timed endpoints against 21,774, each just outside the record's 2%; the record of full pass 1 was not replaced
   * - clocks
     - passes
     - passes (clock slew 53.1 ps at TT, port skew 20.5 ps)

The filter's own slack and electrical rows now give this run's figures; its routing miss is a new row. Figures (report.json): 26,401 cells after synthesis, 23,935 placed, cell area 3,764 um2, utilization 64.8%, wire 233,108 um, 43.8 mW.

Filter, full pass 8
-------------------

``signoff run signoff/dse_filter.toml -j 6 --record`` on the filter's final database, GDS and netlist of full pass 8 (build/dse_filter, build/signoff/dse_filter) ended in **SIGNOFF PASS** after 12 minutes, with 27 checks passed. Frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals, faults and record had nothing to judge, and record wrote the run's figures to runs/signoff.csv. This is the first level of the engine that signs off.

A first run on the same build before the threshold swap stage (runs/routing.rst) ended in SIGNOFF FAIL: slack stayed open at -1.3 ps setup at SS from ``cfg_key_sel[0]`` to ``key_const[34]_reg`` (4 of 10,742 endpoints, 2.8 ps in all), and electrical and routing failed only because their rows in signoff/pending had nothing left under them. The rows were removed and the swap stage run; the second run is the one above.

.. list-table::
   :header-rows: 1

   * - check
     - full pass 7
     - full pass 8
   * - slack
     - setup -104.1 ps at SS (``rst_n`` through the reset's fan-out, 209 endpoints); hold +5.8 ps
     - setup +15.5 ps at SS, hold +5.0 ps at FF, over 22,292 timed endpoints
   * - electrical
     - 323.9 ps at three clock gate test enables, against 320 ps
     - passes
   * - routing
     - three M3 spacing markers against strap via stacks
     - passes (0 markers)
   * - clocks
     - passes (clock slew 53.1 ps at TT, port skew 20.5 ps)
     - passes (clock slew 52.2 ps at TT, port skew 21.9 ps, skew 36.6 ps)
   * - ir
     - passes
     - passes (0.29%)

Figures (report.json): 26,420 cells after synthesis, 23,664 placed, cell area 3,764 um2, utilization 64.8%, wire 229,700 um, 43.9 mW, coverage 100% of lines and branches, mutants 93.3% (95.0% on control). The project's scan shift simulation passed on the final netlist (six chains of 841 and 842 flops, 942 shift cycles).

Top, full pass 7
----------------

``signoff run signoff/dse_top.toml -j 4`` with every check but ir, drc and record (``--only``) on the top's final database of full pass 7 (build/signoff/top_p7) ended in SIGNOFF FAIL after 26 minutes with 22 checks passed, against the lane's full pass 2 and the filter's full pass 1 views. Lock, placement, size, structure, design, equiv, crossings, parasitics, corners, grid, power, rtl, constrained, exceptions, sdc, macros, coverage, bench, lvs, gatesim, mutants (27 of 30 on the whole design, 19 of 20 on control) and goals passed. ``ir`` was left out of the list by mistake and ran on its own (build/signoff/top_p7_ir): it passed, and failed only on its pending row, which is now removed. drc and record did not run.

.. list-table::
   :header-rows: 1

   * - check
     - full pass 6
     - full pass 7
   * - slack
     - passes
     - setup -8.0 ps at SS (``reg_addr[9]_reg`` to ``u_regs.rsp_top_rdata[6]_reg``, 1 endpoint); hold -1.4 ps at FF (``scan_in[55]`` to ``reg_addr[4]_reg/SI``, 9 endpoints)
   * - ir
     - VSS 2.46%, VDD 2.02%
     - passes: VSS 1.92% (13.5 mV at ``u_lane1``'s supply pin), VDD 1.66% (11.6 mV at ``u_lane3``'s)
   * - clocks
     - port skew 58.5 ps at SS (2 registers); clock slew 91.9 ps at TT
     - port skew 72.1 ps at SS (27 of 575 port registers, ``g_lane[1].u_link.end_queue[62]_reg`` late) and 55.1 ps at TT (2), against 47.2 ps; clock slew passes (49.0 ps)
   * - electrical
     - 22 pins over 320 ps at SS, worst 393 ps
     - 16 pins at SS, 14 at TT, 17 at FF, worst ``wire8587/A`` 377 ps
   * - routing
     - two markers at ``u_lane0``'s east edge
     - one marker on M2 at ``u_filter``'s edge (x 241.30 um, y 47.75 um)
   * - levels
     - the partitions' runs of full passes 2 and 1 fail
     - the same (the levels check reads build/signoff/dse_lane and build/signoff/dse_filter, which still hold those runs)

Every M8 gap over the partitions now carries a stripe, and both rails meet the 2% share at the top's sign-off for the first time. The clock slew miss at ``lane_rst_n[3]_reg`` is gone, but this top's tree differs throughout, so the clock reach buffer (which served ``reg_addr[8]_reg`` here) is not shown to be the cause. Slack, which passed in full pass 6, misses by 8.0 ps on one register read path whose launching register is clocked 164 ps after its capture register, and by 1.4 ps of hold on scan inputs at FF; port skew grew. Figures (report.json): 28,013 cells after synthesis, 28,152 placed, cell area 5,320 um2, wire 479,437 um, 230.0 mW, lines 99.0% and branches 98.5% covered, mutants 90.0% and 95.0%.

Flat timing, full pass 7
------------------------

``scripts/flat_timing`` on the top's final netlist and parasitics of full pass 7 with the lane's of full pass 2 and the filter's of full pass 1 ended in FAIL after 3 minutes, the two corners side by side (build/signoff/flat_p7):

.. list-table::
   :header-rows: 1

   * - item
     - full pass 6
     - full pass 7
   * - setup at SS
     - -28.1 ps, TNS -903.4 ps
     - -12.3 ps, TNS -330.8 ps (``g_lane[1].u_link.end_go_reg`` to clock gate clones of lane 1's link FIFO entries; ``reg_addr[9]_reg`` to the filter's term clock gates at -3.9 ps)
   * - hold at SS, FF
     - -1.7 ps, -6.8 ps
     - -12.7 ps (TNS -16.3 ps), -8.0 ps (TNS -161.1 ps); across a partition's edge the worst is the filter's ``slot_data`` into the top's output skid buffer, -2.0 ps at FF
   * - top registers from the target latency at SS
     - +43.5 ps
     - +45.7 ps (limit 47)
   * - port registers from their mean at SS
     - 30.7 ps
     - 35.0 ps (limit 47)

The script names the worst paths across a partition's edge only; the path of the -12.7 ps hold miss at SS lies within one level and was not read out.

Lane, full pass 7
-----------------

``signoff run`` with every check on the lane's final database, GDS and netlist of full pass 7 (its configuration with the files of that build, build/signoff/dse_lane_p7), finished from the first of its two ECO rounds (runs/routing.rst). It ended in SIGNOFF FAIL after 25 minutes with 24 checks passed, among them drc, lvs, equiv, rtl, structure, gatesim, routing, ir, crossings, bench, coverage (98.1% of lines, 97.3% of branches) and mutants (29 of 30 on the whole design, 16 of 20 on control). Slack, clocks and electrical are open under their rows, and record fails against full pass 2's figures: 58,271 cells after synthesis against 56,870 (the read select copies), cell area 8,715 um2 against 8,304, wire 525,218 um against 506,610, 44.7 mW against 43.3, 42,046 timed endpoints against 40,948, and setup; the record was not replaced.

.. list-table::
   :header-rows: 1

   * - check
     - full pass 2
     - full pass 7
   * - slack
     - setup -14.2 ps (``u_link_fifo.read_index[2]`` to a parser slot word, 8 endpoints); hold -1.2 ps at FF
     - setup -77.4 ps at SS (``u_parser.pointer_hot[11]_reg`` to a clock gate clone of the link FIFO's read select copies, 68 of 20,922 endpoints, TNS -1.93 ns); hold passes
   * - electrical
     - up to 431 ps at the link FIFO gate clones' test enables, 136 pins at SS
     - 62 pins over 320 ps at SS, worst ``_067341_/B2`` at 502 ps
   * - clocks
     - 146 ps of clock slew at three link FIFO entry flops at TT
     - port skew 83.8 ps at SS (8 of 5,367 port registers, ``u_link_fifo.entries[164]_reg`` late) and 59.4 ps at TT, against 47.2 ps; clock slew 92.8 ps at TT on ``u_copy_select.held[0][8]_reg/CLK`` (14 pins) against 60 ps
   * - routing
     - passes
     - passes (0 markers)

Figures (report.json): 58,271 cells after synthesis, 52,897 placed, cell area 8,715 um2, utilization 61.5%, wire 525,218 um, 44.7 mW. This is the lane's first full sign-off run since full pass 2, and its first with the link FIFO's read select copies.

Filter, full pass 9
-------------------

``make signoff`` ran ``signoff run signoff/dse_filter.toml -j 4 --record`` on the filter's database of full pass 9 (runs/routing.rst), build/signoff/dse_filter. It ended in SIGNOFF PASS after 15 minutes with 27 checks passed and wrote its figures to runs/signoff.csv (so record is not applicable). The same database had passed in a run of its own before it was moved to build/ (build/signoff/filter_p9, 28 checks with record compared against full pass 8's row).

Figures (report.json): setup +2.0 ps at SS, hold +3.5 ps at FF, clock slew 45.4 ps at TT, 26,420 cells after synthesis, 23,672 placed, cell area 3,765 um2, utilization 64.8%, wire 229,831 um, 43.9 mW, drop 0.29%, coverage 100% of lines and branches, mutants 93.3% (95.0% on control). Setup stands 13.5 ps below full pass 8's +15.5 ps: the ECO round now reroutes only what it touched, and its swap stage ended at +2.5 ps where full pass 8's ended at +15.3 ps.

Lane, full pass 9
-----------------

``make signoff`` ran ``signoff run signoff/dse_lane.toml -j 4 --record`` on the lane's database of full pass 9, build/signoff/dse_lane. It ended in SIGNOFF OPEN after 23 minutes: 24 checks passed (drc, lvs, equiv, rtl, structure, gatesim, routing, ir 0.28%, crossings, bench, coverage 98.1% of lines and 97.3% of branches, mutants 29 of 30 and 16 of 20 on control, among them), and slack, electrical and clocks failed under their rows in signoff/pending, whose text has since been brought up to this run.

.. list-table::
   :header-rows: 1

   * - check
     - full pass 7
     - full pass 9
   * - slack
     - setup -77.4 ps at SS (68 endpoints, TNS -1.93 ns)
     - setup -0.6 ps at SS (``u_parser.fit_next_span[279]_reg`` to a clock gate clone of the link FIFO's read select copies, 1 of 20,922 endpoints); hold +4.2 ps
   * - electrical
     - 62 pins over 320 ps at SS, worst 502 ps
     - 9 pins at SS (worst 327.9 ps), 6 at TT, 15 at FF (335.6 ps), loads of ``net13196`` (a BUFx16f wire buffer with 48 loads) and ``net9253``
   * - clocks
     - port skew 83.8 ps at SS, 59.4 ps at TT; clock slew 92.8 ps at TT (14 pins)
     - port skew 81.5 ps at SS (9 of 5,367 port registers, ``u_link_fifo.entries[164]_reg`` at 371.2 ps against a mean of 289.7 ps) and 57.7 ps at TT (3); clock slew passes (46.7 ps)

The clock slew miss is gone with the four split leaves. The late port register's branch (read from the final database in a scratch session at SS) carries two of the tree's delay buffers (``delaybuf_45_clk``, ``delaybuf_46_clk``), and its link FIFO entry gate clone drives 12.5 fF at 83.9 ps of slew into the subtree's first buffer, which then takes 45.4 ps. Figures (report.json): 58,271 cells after synthesis, 52,937 placed, cell area 8,719 um2, utilization 61.5%, wire 523,978 um, 44.7 mW.

Project checks, full pass 9
---------------------------

Since ``make signoff`` did not reach its own checks in this pass, two were run by hand on the partitions' final netlists and databases of full pass 9: ``scripts/scan_shift`` passed on the lane (12 chains of 807 to 814 flops, 914 shift cycles) and on the filter (six chains of 841 and 842, 942 cycles), and ``scripts/check_layout`` passed with 0 failures (utilization at floorplan 52.0% and 54.0%, channels 10.76 to 10.87 um, SLVT 1.8% of the lane's cells and 0.5% of the filter's, and the top's 1.9% from its full pass 7 database, every macro clock pin on the register tree). The four-state reset check and flat timing were not run in this pass.

Top, full pass 9 (run ended by the session's stop)
--------------------------------------------------

``make signoff``'s build of the top of full pass 9 (runs/routing.rst) finished after that session's landing (final stage +10.3 ps setup and -16.5 ps hold on the flow's SDC), and its sign-off run, started by ``make signoff``, was ended by the session's stop while drc was running (195 of the deck's windows done). No report.json was written, so the figures below are read from the run's console log (build/signoff/steps/dse_top.signoff.log) and its tools' logs; they were not recorded with ``--record``. Checks that had ended: lock, placement, size, structure, design, equiv, grid, crossings, parasitics, corners, power, macros, constrained, exceptions, sdc, rtl, lvs, bench, coverage, gatesim and mutants passed; slack, electrical, clocks and routing were open on their rows; ir failed. drc, levels, goals, faults and record had not ended.

- slack: hold -9.9 ps at SS from the filter's ``slot_data`` outputs into ``u_output.skid_data`` registers, and -16.5 ps at FF on scan inputs of lane 1's link select registers (45 endpoints); setup passed.
- electrical: 19 pins over 320 ps at SS, up to 335.7 ps, the ``SE`` pins of lane 3's context gate clones, all loads of one BUFx24 that the ECO round's repair had placed on ``scan_en`` with 88 loads.
- clocks: port skew 81.2 ps at SS (``reg_wdata[1]_reg`` late, 4 of 575 port registers).
- routing: 2 markers at the filter's edges (M2 spacing at x 244.32 um, M6 short at x 204.67 um).
- ir: VDD drop 14.06% (98.4 mV), the worst node being ``u_filter``'s supply; VSS 1.93%.

The VDD drop was traced on that database in a scratch session: the filter's VDD bumps stand on the M9 straps just west (201.56 to 205.56 um) and east (244.76 to 248.76 um) of the filter, whose edges are at 204.62 and 244.31 um, while the M8 stripes over it ended 1 um inside its edges (205.62 and 243.31 um), so that no stripe met a bump strap. The filter was fed only through the strip's M8 rows and up its three inner M9 straps (up to 22 mA on each near y 40 um; ir/VDD.current.csv). In an earlier top whose filter stood 3.02 um further west, the stripes had crossed the west bump strap. The power grid stage now runs those stripes 3 um beyond the partition's edges, stopped 0.4 um short of the other rail's M8 in the channel, and gives a strap that a stripe only partly covers a via array cut to the overlap (flow/pdn.tcl). A copy of this pass's final database with its partition stripes redrawn that way (a scratch script, /var/cache/mikulov-dse/irfix) read 1.85% on VDD and 1.93% on VSS in ``signoff run --only ir`` (from a copy of signoff/dse_top.toml naming that database; SIGNOFF PARTIAL, ir passed); the redrawn stripes had no other rail's M8 within 100 nm in a scratch check. The top of full pass 10 is built with the change.

Lane, full pass 10
------------------

Two sign-off runs of full pass 10's lanes were made, each with the lane's configuration pointed at the build folder. The first ended in SIGNOFF FAIL (23 checks passed; routing and lvs failed; slack, clocks and electrical open). The second was read while it ran and had not ended when this was written, so its drc, routing, mutants, ir and later checks are not reported here.

- Second ECO round (/var/cache/mikulov-dse/lane_p10, run in /var/cache/mikulov-dse/so_lane_p10): lvs failed on a short between VDD and ``net11218`` (the round's two M3 markers); slack -3.4 ps at SS (1 of 20,922 endpoints, ``u_parser.fit_next_span[279]_reg`` to a read select clone's enable); electrical 16 pins over 320 ps at SS, up to 327.1 ps; port skew 54.4 ps at SS (2 of 5,367 port registers), passing at TT, after the port trim.
- One ECO round (/var/cache/mikulov-dse/lane_p10r1, the lane that the committed flow now builds, run in /var/cache/mikulov-dse/so_lane_p10r1): lock, placement, size, structure, design, grid, crossings, equiv and lvs passed; slack -2.8 ps at SS (1 of 20,922 endpoints, ``u_parser.pointer_hot[0]_reg`` to ``u_link_fifo.g_copied.g_select[0].u_select_gate.u_icg_clone2/ENA``); electrical 10 pins over 320 ps at SS, up to 331.2 ps (8 at TT, 11 at FF up to 338.3 ps); port skew 85.2 ps at SS (10 of 5,367, ``u_link_fifo.entries[164]_reg`` at 374.8 ps against a mean of 289.6 ps) and 61.4 ps at TT. Its final stage had read -2.5 ps setup and +5.0 ps hold (final_timing.txt; 119 cells swapped to SLVT, -14.4 ps before).

The lane's pending rows give the second run's figures. Both lanes' LEF views equal full pass 9's.

Filter, full pass 11
--------------------

``signoff run signoff/dse_filter.toml -j 4 --record`` ran twice on build/dse_filter in this pass: on its first build from synthesis, and on its second build from a repeated global route (runs/routing.rst, Full pass 11, continued). Both ended in SIGNOFF PASS in about 20 minutes with 27 checks passed (frozen, antenna, rebuilt, levels, goals, faults and record had nothing to judge or are no sign-off items) and wrote the same 14 figures to runs/signoff.csv as full pass 9, which the file already held: +2.0 ps setup and +3.5 ps hold, 26,420 cells after synthesis, cell area 3,765 um2, wire 229,831 um, 43.9 mW, 22,292 timed endpoints. ``scripts/scan_shift dse_filter`` passed on the first build's final netlist (six chains of 841 and 842 flops, 942 shift cycles), and ``scripts/reset_xcheck rtl`` passed. The filter's third build of the pass ran its ECO round again with the flavour rule of flow/eco.tcl (cells that repair only swaps to another threshold flavour keep their place and wires; 266 nets changed, 0 violations after 10 iterations), and its final stage read +2.8 ps setup and +4.5 ps hold, the swap stage having left -3.0 ps (72 cells swapped from -22.7 ps; its second pass found four paths within 10 ps and nothing to swap). A third sign-off run on that build ended in SIGNOFF FAIL with 26 checks passed and slack failed: setup -5.5 ps at SS from the input ``cfg_key_sel[0]`` into ``key_const[32]_reg`` (350 ps of input delay, three BUFx16f load buffers of 49 to 59 loads, a long wire into an AND2x4, every data cell SLVT), hold +4.2 ps; its figures went to runs/signoff.csv. The filter therefore runs its round without the rule (``ECO_KEEP_FLAVOUR = 0`` in flow/dse_filter.mk), as in the builds that signed off, and is being built and signed off once more.

Filter, full pass 12
--------------------

The filter was built once more from synthesis on an empty build folder, with the ECO round run without the flavour rule (``ECO_KEEP_FLAVOUR = 0``). ``signoff run signoff/dse_filter.toml -j 4 --record`` on that build ended in SIGNOFF PASS with 27 checks passed and the 14 figures of full pass 9 (+2.0 ps setup, +3.5 ps hold, 26,420 cells after synthesis, cell area 3,765 um2, 43.9 mW, 22,292 timed endpoints). They replace in runs/signoff.csv the figures of the third build of full pass 11, which had failed at -5.5 ps. ``scripts/scan_shift dse_filter`` passed on the final netlist (six chains of 841 and 842 flops, 942 shift cycles).

Lane, full pass 12
------------------

The lane's committed build was in its routing repair stage when this was written, so its ECO round's database was signed off on a copy without that stage (/var/cache/mikulov-dse/lane_norepair: the round's database taken as the repair stage's output, then the committed extraction, swap, final and stream-out scripts, and ``signoff run`` with the lane's configuration pointed at that folder, ``-j 4``, without ``--record``). It ended in SIGNOFF FAIL after 37 minutes with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup -38.0 ps at SS from ``lnk_first`` into the enables of ``g_entry[6]``'s entry gate clones (4 of 20,922 endpoints); hold -2.9 ps at FF on two shift paths in the link FIFO
   * - electrical
     - open: 19 pins over 320 ps of slew at SS (372.4 ps), 19 at TT, 20 at FF (391.4 ps)
   * - clocks
     - open: port skew 70.5 ps at SS and 51.1 ps at TT on ``u_link_fifo.entries[164]_reg`` against 47.2 ps
   * - routing, lvs
     - fail: the round's M2 short between ``_015069_`` and ``net8981``
   * - record
     - fail: setup -38.0 ps against the -0.6 ps that runs/signoff.csv holds from full pass 9
   * - drc, gatesim, mutants, coverage, bench, equiv, ir and the rest
     - pass

Against full pass 10's lane, port skew fell from 85.2 to 70.5 ps with the port trim in the round, while setup fell from -2.8 to -38.0 ps and the slew misses rose from 10 to 19 pins. The swap stage took setup from -53.3 to -38.4 ps with 92 swaps, and its slew passes found one driver to swap. runs/signoff.csv was not written by this run.
