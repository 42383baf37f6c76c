# Mikulov-DSE

Mikulov-DSE is the LZ4 page decompressor and scan-filter engine of a database scan offload chip, in ASAP7 at 1.06 GHz. It takes LZ4-compressed 8 KB pages on a 256-bit stream, drops the blocks that the key term rules out, decodes the rest in four lanes at 8 bytes a cycle each, filters every row against six predicate terms through a truth table and returns the qualifying rows as four 64-bit slots with a 32-bit page status. Control is AXI4-Lite. The engine is built hierarchically: the decode lane `dse_lane` is hardened once and placed four times, the filter `dse_filter` once, and the top `dse_top` holds the input and output stages, the header unit, the AXI4-Lite slave and the registers. It has 36 `fakeregfile_128x64` macros.

![dse_top routed](runs/images/dse_top_final.png)

![dse_lane routed](runs/images/dse_lane_final.png)

**Status: not signed off.** The flow runs from RTL through clock trees, global and detailed routing, extraction, ECO rounds, fill and stream-out (runs/routing.rst), and every level has a routed database and GDS. Full pass 5 rebuilt the top against the same partition views with a core reset register for each partition, `scan_en` and `ctrl_clk` fed beyond the filter from the strip, and via arrays within the deck's width and spacing rules. Its sign-off run passed 21 checks and drc on its own (234 of the die's windows): the reset misses, the routing markers and the grid's drc failures of full pass 4 are gone, and setup now misses by 60.5 ps on link words from the strip to lanes 1 and 3, with clock, slew and static drop misses left (runs/signoff.rst). Flat timing reads -79.0 ps setup and -7.7 ps hold. A second top run, with the rows along the partitions' halos cut from placement, brought the static drop on VSS from 46.4% to 4.8% but ended at -64.2 ps setup with a worse port skew, and only part of the sign-off ran on it; its database is the one in build/. The lane's best database is still full pass 2's (sign-off -14.2 ps setup, -1.2 ps hold) and the filter's full pass 1's: three attempts have not made the filter's later passes route clean again, and its markers are now located at the lower row buffers' read-data face. RTL freeze is declared (doc/plan.rst); since then the assertions' reset guard and the reset copies have changed, each for a failing run or report (runs/signoff.rst, runs/routing.rst). `make signoff` has not run end to end. The late change has not started.

## Targets and results

Timing figures are from placement 2 (runs/placement.rst) and full passes 1 to 5 (runs/routing.rst, runs/signoff.rst), at SS for setup and at FF and SS for hold, with 5% OCV and the specification's uncertainty. Paths through the macros rest on their typical-only view with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | lane -14.2 ps at sign-off (full pass 2, 8 of 20,373 endpoints); filter -86.3 ps at sign-off (full pass 1); top -60.5 ps at sign-off (31 endpoints, link words to lanes 1 and 3), flat -79.0 ps | full passes 1, 2 and 5 |
| hold at SS and FF | no violation | lane -1.2 ps at FF at sign-off (full pass 2, 2 endpoints); filter +10.0 ps at sign-off (full pass 1); top passes at sign-off (+3.3 ps at SS in the flow); flat -7.7 ps at SS and -6.9 ps at FF (the filter's slot outputs into the top's output skid buffer) | full passes 1, 2 and 5 |
| control clock | 1,886 ps, synchronous | constrained; top `ctrl_clk` paths +240 ps at placement | placement 2 |
| stream budgets | 330 ps in and out | in SDC; early sign-off passes | CI |
| AXI4-Lite and `irq` budgets | 1,040 ps | in SDC; early sign-off passes | CI |
| sustained throughput | 32 bytes a cycle | 32.000 (`test=workload`) | bench |
| throughput at the input bound | full rate to 256 beats a page | 31.687 at 255 beats, full rate to 242 (`test=index16`) | bench, open |
| filter decision | at most 9 cycles | 8 cycles, checked by an RTL assertion | bench |
| starting utilization | lane 52%, filter 54% | 52.0%, 54.0% at floorplan (55%, 57% placed) | placement 2 |
| channels between partitions | at most 12 um | 10.8 um | placement 2 |
| SLVT share | at most 35% of cells | lane 529 of 50,508 cells (1.0%) in the final database; 11 cells or fewer per level at placement | full pass 2, placement 2 |
| static IR drop | 1% per partition, 2% at the top | lane 0.26% at sign-off (full pass 2); filter 0.514% VDD, 0.453% VSS at placement; top 4.8% VSS and 179.0% VDD at sign-off (second top run of full pass 5; 46.4% VSS in the first), with the bumps as sources; the VDD drop lies at the filter's supply pin, over which the top grid has no M8 and no bump strap | full passes 2 and 5, placement 2 |
| scan chains | at most 1,000 flip-flops, every chain shifts | longest 798 (lane), 842 (filter), 856 (top); shift simulation passes on the final netlists of every level (the top's of full pass 5 with the lane's of full pass 2 and the filter's of full pass 1) | placement 2, full passes 1, 2 and 5 |
| planned cells | lane 20,000, filter 22,000, top 12,000 | 41,304, 17,365 (six terms), 16,949 after synthesis, without the load buffers that the flow removes | runs/synthesis.rst |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 19, lane 29 and 16, filter 28 and 19 | CI |
| one target latency for every `clk` register | partition registers at the top's mean | flat timing on the final layouts: top registers +50.9 ps from the mean of all `clk` registers at SS (limit 47), port registers within 52.9 ps of their mean (limit 47); at the top's sign-off, port skew 55.4 ps on `clk` at 1 of 576 port registers (71.7 ps at 119 in the second top run) | full pass 5 |
| sign-off at every level | SIGNOFF PASS | lane SIGNOFF FAIL (slack, clocks, electrical) in full pass 2, its figures recorded; filter SIGNOFF FAIL in full pass 1; top SIGNOFF FAIL in full pass 5 (slack, clocks, electrical, ir, levels; drc passes in a run of its own; record not run) | full passes 1, 2 and 5 |
| flat timing across both levels | a figure | FAIL: setup -79.0 ps and hold -7.7 ps at SS, hold -6.9 ps at FF (top of full pass 5 with the lane's pass 2 and the filter's pass 1 netlists) | full pass 5 |
| coverage | 90% of lines and branches | top 98.9% and 98.5%, lane 98.1% and 97.3%, filter 100% and 100% | CI |

The sign-off command (`signoff`, installed on the machine) is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The project's own checks in scripts/ cover what it does not measure. The four-state reset simulation passes on the RTL. Scan shift has passed on the final netlists of every level, the layout checks (utilization, channels, SLVT share, macro clocks) pass on the final databases, and flat timing fails on the link words to lanes 1 and 3, on hold from the filter's slot outputs and on the top's latency (runs/signoff.rst).

The lane is 3% over the planned 40,000 cells of its limits (inside the 1.5 times that sign-off allows), mostly because of the 32-word link FIFO that a 16-block index needs. Nothing was padded or cut. Open items stand in signoff/pending.

## Building

The project needs the installed tools: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. The build folder is build/.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the lane's flow through global placement with its checks, early sign-off of every level, and the floorplan and scan check |
| `make signoff` | every level to GDS and views, the sign-off command at every level (partitions first), and the project's own checks: scan shift through every chain, four-state reset simulation, layout checks and flat timing |
| `make NAME-STAGE` | one stage of one level (`synth`, `scan`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `abstract`, `ir`, `image`, `check`) |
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
