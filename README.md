# Mikulov-DSE

Mikulov-DSE is the LZ4 page decompressor and scan-filter engine of a database scan offload chip, in ASAP7 at 1.06 GHz. It takes LZ4-compressed 8 KB pages on a 256-bit stream, drops the blocks that the key term rules out, decodes the rest in four lanes at 8 bytes a cycle each, filters every row against six predicate terms through a truth table and returns the qualifying rows as four 64-bit slots with a 32-bit page status. Control is AXI4-Lite. The engine is built hierarchically: the decode lane `dse_lane` is hardened once and placed four times, the filter `dse_filter` once, and the top `dse_top` holds the input and output stages, the header unit, the AXI4-Lite slave and the registers. It has 36 `fakeregfile_128x64` macros.

![dse_top routed](runs/images/dse_top_final.png)

![dse_lane routed](runs/images/dse_lane_final.png)

**Status: not signed off. The lane and the filter sign off; the top is not signed off.** The last top layout that finished is that of full pass 16 with the fix stage, built by the flow at commit 98a595c and recorded at commit 90dae19: it is open on port skew (55.5 ps at SS against 47.2) and six routing markers at lane 0's east edge, and passes flat timing. The committed flow builds a top that begins each scan chain and ends it on flops clocked within 5 ps of the functional port registers' mean (`SCAN_END_BAND_PS`), keeps every top cell 3 um off the partitions' west and east sides (`PARTITION_EDGE_CLEAR_UM`) and closes M7 along those sides while the route and ECO stages' detailed routers run (`ROUTE_EDGE_STRIPS`). Full pass 18's top, with that flow, routed in detail to 0 violations, where full pass 17's ended with four shorts at lane 0's east edge, and did not get past its first ECO round. Full pass 19's top, built from synthesis with the committed flow, passed global route (setup +69.5 ps, hold +9.9 ps, no overflow) and routed in detail to 0 violations, as did its first ECO round, and its second ECO round was running when this was written; it has not been signed off (runs/routing.rst, Full passes 18 and 19). A `make signoff` of commit 6f147fb, run elsewhere on an empty build folder, failed the top's lvs on 324 n-wells that reach no tap: the edge clearances are placement blockages, and fill kept out of them. The final stage now removes them before fill (from commit dd05ce8), and on a stand-in of the top (its placement taken through the final stage's fill) sign-off's lvs found no such n-well, against 261 with the earlier final stage; no top has been built through its final stage with it yet (runs/signoff.rst, N-wells in the top's channels). The flow runs from RTL through clock trees, global and detailed routing, extraction, ECO rounds that reroute only the nets they touched (two at the top, one in the partitions), a routing repair stage (off at the top), a threshold swap on the routed database, at the top a fix stage (V8 array pairs of the grid, late port registers and boundary paths to earlier clocks or delays, edge wires routed again within strips that close M7 and M6 along the partitions' sides, and a second pass for hold on the extracted wires), fill and stream-out (runs/routing.rst). The ECO rounds time a level with the clock port's driving cell that sign-off adds, except in the filter, whose round met sign-off only without it (`ECO_CLOCK_DRIVER`). Full pass 16 registers each link word once in the lane before its link FIFO, so that the FIFO's entry clock gates no longer take their enables from the `lnk_` ports, where every lane from full pass 12 to full pass 15 had missed setup. The lane of full pass 16 and the filter of full pass 15, built again from synthesis on an empty build folder in full passes 17, 18 and 19, end in SIGNOFF PASS: the filter with its recorded figures, and the lane at setup +15.1 ps and hold +8.4 ps in full passes 17 and 19 and at +10.2 and +8.1 ps in full pass 18, whose ECO round's routed wires differ (runs/signoff.rst, Full passes 18 and 19). The top of full pass 16 with the fix stage met timing at sign-off (setup +34.7 ps at SS, hold +6.4 ps at FF), found no drc marker, passed electrical, clock slew, ir, lvs, equiv, gatesim and the rest, and passed flat timing with the partitions' netlists (setup +10.3 ps and hold +11.2 ps at SS, hold +3.6 ps at FF); its port skew on `clk` was 55.5 ps against 47.2 (`reg_addr[5]_reg` late, a scan chain head), and its router left two nets, `net4353` and `net12186`, with via stacks inside lane 0's east edge (six markers) (runs/signoff.rst). The three RTL mends of full pass 13 stand (in_ready no longer counts beats past a possible page end as free of data, four-beat data buffers at the top for the rate at the input bound, a four-entry command queue in the lane against the page-change bubble), each with a testbench case that failed before it. RTL freeze is declared (doc/plan.rst), and nine RTL changes have been made since, each for a failing run, report or test. `make signoff` has not run end to end, because a build from an empty folder takes longer than one session. The late change has not started.

## Targets and results

Timing figures are from placement 2 (runs/placement.rst) and full passes 1 to 19 (runs/routing.rst, runs/signoff.rst), at SS for setup and at FF and SS for hold, with 5% OCV and the specification's uncertainty. Paths through the macros rest on their typical-only view with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | lane +15.1 ps at sign-off (full pass 16's flow, built again in full pass 19; +10.2 ps on full pass 18's build); filter +2.0 ps at sign-off (full pass 15); top +34.7 ps at sign-off (full pass 16 with the fix stage, with the partitions timed by their views); flat +10.3 ps (the top's `reg_addr[6]_reg` into a clock gate enable of the filter) | full passes 15, 16 and 18 |
| hold at SS and FF | no violation | lane +8.4 ps at FF at sign-off (full pass 19's build, as full pass 16's; +8.1 ps on full pass 18's); filter +3.5 ps at FF at sign-off (full pass 15); top +6.4 ps at FF and +23.7 ps at SS at sign-off (full pass 16 with the fix stage); flat +11.2 ps at SS and +3.6 ps at FF | full passes 15, 16 and 18 |
| control clock | 1,886 ps, synchronous | constrained; top `ctrl_clk` paths +240 ps at placement | placement 2 |
| stream budgets | 330 ps in and out | in SDC; early sign-off passes | CI |
| AXI4-Lite and `irq` budgets | 1,040 ps | in SDC; early sign-off passes | CI |
| sustained throughput | 32 bytes a cycle | 32.000 over the middle 90% of the row words (`test=workload`, which fails below 32) | bench |
| throughput at the input bound | full rate to 256 beats a page | 32.000 on 48 pages of 255 and 256 beats with 16 blocks and 256 beats with 11 (`test=index16`, which fails below 32); no cycle lost at a page change into a 6,600-literal run (case bubbles) | bench |
| filter decision | at most 9 cycles | 8 cycles, checked by an RTL assertion | bench |
| starting utilization | lane 52%, filter 54% | 52.0%, 54.0% at floorplan (55%, 57% placed) | placement 2 |
| channels between partitions | at most 12 um | 10.8 um | placement 2 |
| SLVT share | at most 35% of cells | lane 437 of 53,652 cells (0.8%, full pass 16), filter 127 of 23,672 (0.5%, full pass 15), top 257 of 34,119 (0.8%, full pass 16 with the fix stage) in the final databases (`scripts/check_layout`); 11 cells or fewer per level at placement | full passes 15 and 16, placement 2 |
| static IR drop | 1% per partition, 2% at the top | lane 0.18% and filter 0.29% at sign-off (full passes 16 and 15); top 1.91% VDD and 1.80% VSS at sign-off, with the bumps as sources (full pass 16 with the fix stage) | full passes 15 and 16 |
| scan chains | at most 1,000 flip-flops, every chain shifts | longest 861 (lane, full pass 16), 842 (filter), 935 (top, full pass 16 with the fix stage); shift simulation passes on the final netlists of the lane of full pass 16, the top of full pass 16 with the fix stage and the filter of full pass 15 | full passes 15 and 16 |
| planned cells | lane 20,000, filter 22,000, top 12,000 | 42,812, 17,376 (six terms), 21,524 after synthesis, without the load buffers that the flow removes (full pass 13) | runs/synthesis.rst |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 19, lane 30 and 18 (four more proved equivalent), filter 30 and 20 (full pass 16's RTL and testbench) | CI |
| one target latency for every `clk` register | partition registers at the top's mean | flat timing on the final layouts: every group's mean within 47 ps of the mean of all `clk` registers (top +20.2 ps at SS, lane 1 -32.2 ps at FF), port registers within 29.1 ps of their mean; at the top's sign-off, port skew 55.5 ps on `clk` at SS (limit 47.2) at 2 of 579 port registers, `reg_addr[5]_reg` late (full pass 16 with the fix stage) |
| sign-off at every level | SIGNOFF PASS | lane SIGNOFF PASS (full pass 16, 27 checks, run again on its rebuilt layouts in full passes 17 to 19); filter SIGNOFF PASS (full pass 15, 27 checks, run again in full passes 16 to 19); top not signed off. Its last finished layout (full pass 16 with the fix stage, commit 98a595c): 26 checks pass, among them slack, electrical, ir, lvs, equiv, gatesim, mutants and levels; clocks is open on port skew, routing fails on six markers of two nets at lane 0's east edge, and drc failed only on its pending V8 row, which is removed; SIGNOFF FAIL. Full pass 18's top has not been signed off. A `make signoff` of commit 6f147fb failed the top's lvs on 324 n-wells that reach no tap; the final stage now fills the edge clearances, and a stand-in's lvs found none (261 before) | full passes 15 to 19 |
| flat timing across both levels | a figure | PASS: setup +10.3 ps and hold +11.2 ps at SS, hold +3.6 ps at FF, every latency group and the port registers within their limits (the top of full pass 16 with the fix stage, with the lane's netlist of full pass 16 and the filter's of full pass 15) | full pass 16 |
| coverage | 90% of lines and branches | top 99.0% and 98.5%, lane 98.1% and 97.3%, filter 100% and 100% (full pass 16's RTL) | CI |

The sign-off command (`signoff`, installed on the machine) is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The project's own checks in scripts/ cover what it does not measure. The four-state reset simulation passes on the RTL of full pass 16. Scan shift passes on the final netlists of the lane of full pass 16, the top of full pass 16 with the fix stage and the filter of full pass 15. The layout checks (utilization, channels, SLVT share, macro clocks) pass on the three levels' final databases. Flat timing (`scripts/flat_timing`) passes on the top of full pass 16 with the fix stage (runs/signoff.rst). Every top figure in the table is of that layout, the last top layout that finished; none has been read at sign-off on full pass 18's top, which the committed flow builds.

Sign-off's size check counts synthesized cells without buffers and ties: 42,930 in the lane's sign-off run of full pass 16, against the 40,000 of its plan and the 60,000 that sign-off allows. With buffers and ties that run synthesized 59,607 cells (runs/signoff.csv), most of the rise over the plan coming from the 32-word link FIFO that a 16-block index needs. The top's own logic is 34,871 cells after synthesis, 1.45 times its 24,000. Nothing was padded or cut. Open items stand in signoff/pending.

## Building

The project needs the installed tools: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. The build folder is build/.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the lane's flow through global placement with its checks, early sign-off of every level, the floorplan and scan check, and the global-placement stage's `check_setup` parse on a design with one unconstrained output (`make setup-check-test`) |
| `make signoff` | every level to GDS and views, the sign-off command at every level (partitions first), and the project's own checks: scan shift through every chain, four-state reset simulation, layout checks and flat timing |
| `make NAME-STAGE` | one stage of one level (`synth`, `scan`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `repair`, `swap`, `fix`, `final`, `gds`, `abstract`, `ir`, `image`, `check`) |
| `make` | every level to GDS, the partitions' views and the layout pictures |
| `python3 model/make_cases.py` | regenerates the test cases from the reference model |

Stages rerun when the content of their inputs or settings changes. `make ci` took 17 minutes from a clean checkout on 15 cores, beside two sign-off runs, most of it the top's mutants.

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
