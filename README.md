# Mikulov-DSE

Mikulov-DSE is the LZ4 page decompressor and scan-filter engine of a database scan offload chip, in ASAP7 at 1.06 GHz. It takes LZ4-compressed 8 KB pages on a 256-bit stream, drops the blocks that the key term rules out, decodes the rest in four lanes at 8 bytes a cycle each, filters every row against six predicate terms through a truth table and returns the qualifying rows as four 64-bit slots with a 32-bit page status. Control is AXI4-Lite. The engine is built hierarchically: the decode lane `dse_lane` is hardened once and placed four times, the filter `dse_filter` once, and the top `dse_top` holds the input and output stages, the header unit, the AXI4-Lite slave and the registers. It has 36 `fakeregfile_128x64` macros.

![dse_top routed](runs/images/dse_top_final.png)

![dse_lane routed](runs/images/dse_lane_final.png)

**Status: not signed off.** The flow runs from RTL through clock trees, global and detailed routing, extraction, ECO rounds, fill and stream-out (runs/routing.rst). Every level has now been routed: in full pass 3 the top was routed to GDS for the first time (no global-route overflow, detailed routing clean, 2 markers after its ECO stage), and its partial sign-off run and the first flat timing across both levels failed on timing: the top's clock leaves spread from 631 to 1,010 ps on routed wires, because the tree builder balances branches on straight wires that detour around the filter once routed (runs/signoff.rst). The lane's full pass 3 was still in its ECO stage's detailed routing when this was written, after extraction had read -131.4 ps setup and -37.9 ps hold (runs/routing.rst); in full pass 2 its sign-off run failed on slack (-14.2 ps setup, -1.2 ps hold), clock-gate test-enable slew and clock slew at three flops, with 24 checks passed. The filter's full pass 3 detailed routing stalled at 10 M3 violations and was stopped, so its sign-off figures stand from full pass 1. RTL freeze is declared (doc/plan.rst). The late change has not started.

## Targets and results

Timing figures are from placement 2 (runs/placement.rst) and full passes 1 to 3 (runs/routing.rst, runs/signoff.rst), at SS for setup and at FF and SS for hold, with 5% OCV and the specification's uncertainty. Paths through the macros rest on their typical-only view with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | full pass 2: lane -14.2 ps at sign-off (8 of 20,373 endpoints); filter -86.3 ps at sign-off in full pass 1; top -247.6 ps at a partial sign-off run (101 endpoints), flat -498.2 ps | full passes 1 to 3 |
| hold at SS and FF | no violation | lane -1.2 ps at FF at sign-off (2 endpoints); filter +10.0 ps at sign-off in full pass 1; top -177.6 ps at SS and -174.9 ps at FF (hold repair skipped at the top), flat the same | full passes 1 to 3 |
| control clock | 1,886 ps, synchronous | constrained; top `ctrl_clk` paths +240 ps at placement | placement 2 |
| stream budgets | 330 ps in and out | in SDC; early sign-off passes | CI |
| AXI4-Lite and `irq` budgets | 1,040 ps | in SDC; early sign-off passes | CI |
| sustained throughput | 32 bytes a cycle | 32.000 (`test=workload`) | bench |
| throughput at the input bound | full rate to 256 beats a page | 31.687 at 255 beats, full rate to 242 (`test=index16`) | bench, open |
| filter decision | at most 9 cycles | 8 cycles, checked by an RTL assertion | bench |
| starting utilization | lane 52%, filter 54% | 52.0%, 54.0% at floorplan (55%, 57% placed) | placement 2 |
| channels between partitions | at most 12 um | 10.8 um | placement 2 |
| SLVT share | at most 35% of cells | lane 529 of 50,508 cells (1.0%) in the final database; 11 cells or fewer per level at placement | full pass 2, placement 2 |
| static IR drop | 1% per partition, 2% at the top | lane 0.26% at sign-off (full pass 2); filter 0.514% VDD, 0.453% VSS at placement; top not run (its bumps are now the sources in signoff/dse_top.toml) | full pass 2, placement 2 |
| scan chains | at most 1,000 flip-flops, every chain shifts | longest 798 (lane), 842 (filter), 856 (top); shift simulation passes on the lane's and the filter's final netlists and on the placed netlists of every level; the top's final netlist does not compile (a name clash) | placement 2, full passes 1 and 2 |
| planned cells | lane 20,000, filter 22,000, top 12,000 | 41,304, 17,365 (six terms), 16,949 after synthesis, without the load buffers that the flow removes | runs/synthesis.rst |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 19, lane 29 and 16, filter 28 and 19 | CI |
| one target latency for every `clk` register | partition registers at the top's mean | after the tree every sink within 15 ps of the target on placement estimates; flat timing on the final layouts: top registers +52.3 ps from the mean of all `clk` registers at SS (limit 47), partitions within 47 ps; port registers up to 62.9 ps from their mean | full pass 3 |
| sign-off at every level | SIGNOFF PASS | lane SIGNOFF FAIL (slack, clocks, electrical, record) in full pass 2; filter SIGNOFF FAIL in full pass 1; top SIGNOFF FAIL in a partial run (slack, clocks, electrical, routing, structure, crossings, parasitics; lvs passed) | full passes 1 to 3 |
| flat timing across both levels | a figure | FAIL: setup -498.2 ps, hold -177.6 ps at SS; hold -174.9 ps at FF (top of full pass 3 with the lane's pass 2 and the filter's pass 1 netlists) | full pass 3 |
| coverage | 90% of lines and branches | top 98.9% and 98.5%, lane 98.1% and 97.3%, filter 100% and 100% | CI |

The sign-off command (`signoff`, installed on the machine) is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The project's own checks in scripts/ cover what it does not measure. The four-state reset simulation passes on the RTL. Scan shift has passed on the lane's and the filter's final netlists, and fails to compile the top's final netlist; the layout checks have run on the placed databases only; flat timing has run once and failed (runs/signoff.rst).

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
