# Mikulov-DSE

Mikulov-DSE is the LZ4 page decompressor and scan-filter engine of a database scan offload chip, in ASAP7 at 1.06 GHz. It takes LZ4-compressed 8 KB pages on a 256-bit stream, drops the blocks that the key term rules out, decodes the rest in four lanes at 8 bytes a cycle each, filters every row against six predicate terms through a truth table and returns the qualifying rows as four 64-bit slots with a 32-bit page status. Control is AXI4-Lite. The engine is built hierarchically: the decode lane `dse_lane` is hardened once and placed four times, the filter `dse_filter` once, and the top `dse_top` holds the input and output stages, the header unit, the AXI4-Lite slave and the registers. It has 36 `fakeregfile_128x64` macros.

![dse_top routed](runs/images/dse_top_final.png)

![dse_lane routed](runs/images/dse_lane_final.png)

**Status: signed off at every level.** The lane, the filter and the top end in SIGNOFF PASS on the layouts of full pass 19, each built from synthesis on an empty build folder: the partitions and the top's stages up to the threshold swap with the flow at commit dd05ce8, and the top's fix and flat swap stages, fill and stream-out with the flow at commit b07e415. Every stage's stamp in that build folder matches the content of the committed files. The top reads setup +20.2 ps at SS and hold +2.1 ps at FF at sign-off, port skew 32.3 ps on `clk` against 47.2 ps, no routing marker, and lvs (every item, the wells among them) and drc pass (runs/signoff.rst, Full pass 19). Flat timing across the hierarchy, scan shift through every chain and the layout checks pass on that top. `make signoff` has not run end to end on one build folder, since a build from an empty folder takes longer than one session (signoff/pending). The flow runs from RTL through clock trees, global and detailed routing, extraction, ECO rounds that reroute only the nets they touched (two at the top, one in the partitions), a routing repair stage (off at the top), a threshold swap on the routed database, and at the top a fix stage (V8 array pairs of the grid, late port registers and boundary paths to earlier clocks or delays, edge wires routed again within strips that close M7 and M6 along the partitions' sides, and a second pass for hold on the extracted wires) and a flat swap stage (threshold swaps chosen with the top timed flat against the partitions' netlists and parasitics), then fill and stream-out (runs/routing.rst). The ECO rounds time a level with the clock port's driving cell that sign-off adds, except in the filter, whose round met sign-off only without it (`ECO_CLOCK_DRIVER`). The RTL carries the three mends of commit 3cad91c (in_ready no longer counts beats past a possible page end as free of data, four-beat data buffers at the top for the rate at the input bound, a four-entry command queue in the lane against the page-change bubble), each with a testbench case that failed before it. RTL freeze is declared (doc/plan.rst), and nine RTL changes have been made since, each for a failing run, report or test. The late change has not started.

## Targets and results

Timing figures are from placement 2 (runs/placement.rst) and full pass 19 (runs/routing.rst, runs/signoff.rst), at SS for setup and at FF and SS for hold, with 5% OCV and the specification's uncertainty. Paths through the macros rest on their typical-only view with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | lane +15.1 ps, filter +2.0 ps, top +20.2 ps at sign-off (the partitions timed by their views); flat +15.1 ps, +17.4 ps across a partition boundary (`reg_addr[2]_reg` into the filter) | full pass 19 |
| hold at SS and FF | no violation | lane +8.4 ps at FF, filter +3.5 ps at FF, top +2.1 ps at FF and +16.9 ps at SS at sign-off; flat +5.4 ps at SS and +0.3 ps at FF (the filter's `slot_data` registers into the top's output skid) | full pass 19 |
| control clock | 1,886 ps, synchronous | constrained; top `ctrl_clk` paths +240 ps at placement | placement 2 |
| stream budgets | 330 ps in and out | in SDC; early sign-off passes | CI |
| AXI4-Lite and `irq` budgets | 1,040 ps | in SDC; early sign-off passes | CI |
| sustained throughput | 32 bytes a cycle | 32.000 over the middle 90% of the row words (`test=workload`, which fails below 32) | bench |
| throughput at the input bound | full rate to 256 beats a page | 32.000 on 48 pages of 255 and 256 beats with 16 blocks and 256 beats with 11 (`test=index16`, which fails below 32); no cycle lost at a page change into a 6,600-literal run (case bubbles) | bench |
| filter decision | at most 9 cycles | 8 cycles, checked by an RTL assertion | bench |
| starting utilization | lane 52%, filter 54% | 52.0%, 54.0% at floorplan (55%, 57% placed) | placement 2 |
| channels between partitions | at most 12 um | 10.8 um | placement 2 |
| SLVT share | at most 35% of cells | lane 437 of 53,652 cells (0.8%), filter 127 of 23,672 (0.5%), top 303 of 34,104 (0.9%) in the final databases (`scripts/check_layout`); 11 cells or fewer per level at placement | full pass 19, placement 2 |
| static IR drop | 1% per partition, 2% at the top | lane 0.18% and filter 0.29% at sign-off; top 1.91% VDD and 1.80% VSS at sign-off, with the bumps as sources | full pass 19 |
| scan chains | at most 1,000 flip-flops, every chain shifts | longest 861 (lane), 842 (filter), 935 (top); shift simulation passes on the three levels' final netlists (`scripts/scan_shift`) | full pass 19 |
| planned cells | lane 20,000, filter 22,000, top 12,000 | 42,812, 17,376 (six terms), 21,524 after synthesis, without the load buffers that the flow removes (full pass 13) | runs/synthesis.rst |
| mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 19 of 20, lane 30 and 18 (four more proved equivalent), filter 30 and 20 (the RTL and testbench of full pass 16, unchanged since) | full pass 19, CI |
| one target latency for every `clk` register | partition registers at the top's mean | flat timing on the final layouts: every group's mean within 47 ps of the mean of all `clk` registers (top +26.0 ps at SS, lane 1 -35.9 ps at FF), port registers within 27.3 ps of their mean; port skew 32.3 ps on `clk` at the top's sign-off (limit 47.2) | full pass 19 |
| sign-off at every level | SIGNOFF PASS | lane SIGNOFF PASS (27 checks), filter SIGNOFF PASS (27 checks), top SIGNOFF PASS (29 checks) | full pass 19 |
| flat timing across both levels | a figure | PASS: setup +15.1 ps and hold +5.4 ps at SS, hold +0.3 ps at FF, every latency group and the port registers within their limits (the top of full pass 19 with its lane and filter) | full pass 19 |
| coverage | 90% of lines and branches | top 99.0% and 98.5%, lane 98.1% and 97.3%, filter 100% and 100% (full pass 16's RTL) | CI |

The sign-off command (`signoff`, installed on the machine) is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The project's own checks in scripts/ cover what it does not measure; on full pass 19 the four-state reset simulation passes on the RTL, scan shift on the three levels' final netlists, the layout checks (utilization, channels, SLVT share, macro clocks) on their final databases, and flat timing (`scripts/flat_timing`) on the top with the lane's and the filter's netlists and parasitics (runs/signoff.rst). Flat hold at FF is thin: +0.3 ps on the filter's `slot_data[34]_reg` into the top's `u_output.skid_data[34]_reg`, where the top's sign-off with the filter's view reads more.

Sign-off's size check counts synthesized cells without buffers and ties: 42,930 in the lane's sign-off run, against the 40,000 of its plan and the 60,000 that sign-off allows. With buffers and ties the lane synthesizes 59,607 cells (runs/signoff.csv), most of the rise over the plan coming from the 32-word link FIFO that a 16-block index needs. The top's size check counts 21,494 cells in its sign-off run, against the 24,000 of its plan and the 36,000 that sign-off allows (34,842 with buffers and ties). Nothing was padded or cut. Open items stand in signoff/pending.

## Building

The project needs the installed tools: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. The build folder is build/.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the lane's flow through global placement with its checks, early sign-off of every level, the floorplan and scan check, and the global-placement stage's `check_setup` parse on a design with one unconstrained output (`make setup-check-test`) |
| `make signoff` | every level to GDS and views, the sign-off command at every level (partitions first), and the project's own checks: scan shift through every chain, four-state reset simulation, layout checks and flat timing |
| `make NAME-STAGE` | one stage of one level (`synth`, `scan`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `grt`, `route`, `eco`, `repair`, `swap`, `fix`, `flat`, `final`, `gds`, `abstract`, `ir`, `image`, `check`) |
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
