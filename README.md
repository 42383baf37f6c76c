# Mikulov-DSE

Mikulov-DSE is the LZ4 page decompressor and scan-filter engine of a database scan offload chip, in ASAP7 at 1.06 GHz. It takes LZ4-compressed 8 KB pages on a 256-bit stream, drops the blocks that the key term rules out, decodes the rest in four lanes at 8 bytes a cycle each, filters every row against six predicate terms through a truth table and returns the qualifying rows as four 64-bit slots with a 32-bit page status. Control is AXI4-Lite. The engine is built hierarchically: the decode lane `dse_lane` is hardened once and placed four times, the filter `dse_filter` once, and the top `dse_top` holds the input and output stages, the header unit, the AXI4-Lite slave and the registers. It has 36 `fakeregfile_128x64` macros.

![dse_top routed](runs/images/dse_top_final.png)

![dse_lane routed](runs/images/dse_lane_final.png)

**Status: not signed off; the filter signs off.** The flow runs from RTL through clock trees, global and detailed routing, extraction, ECO rounds that reroute only the nets they touched (two at the top, one in the partitions), a routing repair stage (on in the lane), a threshold swap on the routed database, fill and stream-out (runs/routing.rst). Full pass 12 built every level again from synthesis, since the machine that held the build folder was replaced once more. The filter gives full pass 9's figures again and ends in SIGNOFF PASS (27 checks, +2.0 ps setup, +3.5 ps hold; runs/signoff.rst). The lane routed to 0 violations and its ECO round, which now trims the port registers' clock branches and keeps threshold swaps in place, left one M2 short. A sign-off run on that round without the repair stage ended open on slack (-38.0 ps at SS into the link FIFO's entry gate clones from `lnk_first`, -2.9 ps hold at FF), electrical (19 pins up to 372 ps of slew at SS) and lvs (the short), so the round's repair, which estimates its changed nets on placement, gains almost nothing on the routed wires there. The top was built only in a trial folder against the partitions' global-route views. It routed with one marker at the filter's east edge, which the routing repair stage did not clear, and ended at -18.1 ps of setup on the register bus from `ctrl_clk` to `clk` and +2.6 ps of hold once its second round no longer split clock leaves below 70 ps. The top's sign-off figures stand from full pass 7 and full pass 9's partial run, and flat timing from full pass 7's top (-77.3 ps setup, -46.2 ps hold). RTL freeze is declared (doc/plan.rst), and five RTL changes have been made since, each for a failing run or report. `make signoff` has not run end to end, because a build from an empty folder takes longer than one session. The late change has not started.

## Targets and results

Timing figures are from placement 2 (runs/placement.rst) and full passes 1 to 9 (runs/routing.rst, runs/signoff.rst), at SS for setup and at FF and SS for hold, with 5% OCV and the specification's uncertainty. Paths through the macros rest on their typical-only view with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | lane -0.6 ps at sign-off (full pass 9, 1 of 20,922 endpoints); filter +2.0 ps at sign-off (full pass 9; +15.5 ps in full pass 8); top -8.0 ps at sign-off (full pass 7, one register read path); flat -77.3 ps (full pass 7's top with the filter of full pass 8) | full passes 7, 8 and 9 |
| hold at SS and FF | no violation | lane +4.2 ps at sign-off (full pass 9); filter +3.5 ps at FF at sign-off (full pass 9); top -1.4 ps at FF at sign-off (full pass 7, 9 scan inputs); flat -46.2 ps at SS and -25.5 ps at FF (the filter's slot outputs into the top's output skid buffer) | full passes 7, 8 and 9 |
| control clock | 1,886 ps, synchronous | constrained; top `ctrl_clk` paths +240 ps at placement | placement 2 |
| stream budgets | 330 ps in and out | in SDC; early sign-off passes | CI |
| AXI4-Lite and `irq` budgets | 1,040 ps | in SDC; early sign-off passes | CI |
| sustained throughput | 32 bytes a cycle | 32.000 (`test=workload`) | bench |
| throughput at the input bound | full rate to 256 beats a page | 31.687 at 255 beats, full rate to 242 (`test=index16`) | bench, open |
| filter decision | at most 9 cycles | 8 cycles, checked by an RTL assertion | bench |
| starting utilization | lane 52%, filter 54% | 52.0%, 54.0% at floorplan (55%, 57% placed) | placement 2 |
| channels between partitions | at most 12 um | 10.8 um | placement 2 |
| SLVT share | at most 35% of cells | lane 976 of 52,937 cells (1.8%) and filter 127 of 23,672 (0.5%) in the final databases of full pass 9, top 527 of 28,152 (1.9%) in full pass 7's; 11 cells or fewer per level at placement | full passes 7 and 9, placement 2 |
| static IR drop | 1% per partition, 2% at the top | lane 0.28% and filter 0.29% at sign-off (full pass 9); top 1.92% VSS at `u_lane1`'s supply pin and 1.66% VDD at `u_lane3`'s at sign-off, with the bumps as sources (full pass 7); full pass 9's top run: 14.06% VDD at `u_filter`, whose M8 stripes did not reach its bump straps, and 1.85% VDD and 1.93% VSS on a copy with the stripes redrawn as the grid stage now draws them | full passes 7, 9 and 10 |
| scan chains | at most 1,000 flip-flops, every chain shifts | longest 814 (lane), 842 (filter), 856 (top); shift simulation passes on the final netlists of the lane and the filter of full pass 9 and on the top's of full pass 6 (with the lane's of full pass 2 and the filter's of full pass 1) | full passes 6 and 9 |
| planned cells | lane 20,000, filter 22,000, top 12,000 | 41,304, 17,365 (six terms), 16,949 after synthesis, without the load buffers that the flow removes | runs/synthesis.rst |
| mutants caught | 26 of 30, 14 of 20 | top 27 and 19, lane 29 and 16, filter 28 and 19 | CI |
| one target latency for every `clk` register | partition registers at the top's mean | flat timing on the final layouts: top registers +45.7 ps from the mean of all `clk` registers at SS (limit 47), port registers within 35.0 ps of their mean (limit 47); at the top's sign-off, port skew 72.1 ps on `clk` at 27 of 575 port registers | full pass 7 |
| sign-off at every level | SIGNOFF PASS | lane SIGNOFF OPEN (full pass 9; slack -0.6 ps, electrical 9 pins, clocks port skew 81.5 ps; drc, lvs, equiv, routing, ir and 19 more pass); filter SIGNOFF PASS (full pass 9, 27 checks); top SIGNOFF FAIL (full pass 7: slack -8.0 ps; routing, clocks, electrical and levels open; ir passes in a run of its own; drc and record not run) | full passes 7 and 9 |
| flat timing across both levels | a figure | FAIL: setup -77.3 ps and hold -46.2 ps at SS, hold -25.5 ps at FF (top of full pass 7 with the lane's pass 2 and the filter's pass 8 netlists; with the filter's pass 1 netlist -12.3 ps and -12.7 ps) | full passes 7 and 8 |
| coverage | 90% of lines and branches | top 98.9% and 98.5%, lane 98.1% and 97.3%, filter 100% and 100% | CI |

The sign-off command (`signoff`, installed on the machine) is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The project's own checks in scripts/ cover what it does not measure. The four-state reset simulation passes on the RTL. Scan shift has passed on the final netlists of every level, the layout checks (utilization, channels, SLVT share, macro clocks) pass on the final databases, and flat timing fails on the link words into lane 1's FIFO and on hold from the filter's slot outputs (runs/signoff.rst).

Sign-off's size check counts synthesized cells. The lane's sign-off run of full pass 9 synthesized 58,271 cells (runs/signoff.csv), 1.46 times the 40,000 cells of its limits against the 1.5 times that sign-off allows, mostly because of the 32-word link FIFO that a 16-block index needs. Nothing was padded or cut. Open items stand in signoff/pending.

## Building

The project needs the installed tools: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. The build folder is build/.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the lane's flow through global placement with its checks, early sign-off of every level, and the floorplan and scan check |
| `make signoff` | every level to GDS and views, the sign-off command at every level (partitions first), and the project's own checks: scan shift through every chain, four-state reset simulation, layout checks and flat timing |
| `make NAME-STAGE` | one stage of one level (`synth`, `scan`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `repair`, `final`, `gds`, `abstract`, `ir`, `image`, `check`) |
| `make` | every level to GDS, the partitions' views and the layout pictures |
| `python3 model/make_cases.py` | regenerates the test cases from the reference model |

Stages rerun when the content of their inputs or settings changes. `make ci` took 17 minutes from a clean checkout on 15 cores, most of it the top's mutants.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: package, wrappers (SRAM, clock gate, reset synchronizer), lane, filter, top, and the macro's simulation model |
| tb/, tests/cases/, model/ | top-level testbench, generated cases, reference model |
| constraints/ | SDC by level and mode |
| flow/, Makefile, scripts/ | the flow's stages and settings, the project's own checks |
| signoff/ | sign-off configurations, the specification's limits and the open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, pictures and report excerpts |
