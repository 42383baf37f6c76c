# Mikulov-DSE

Mikulov-DSE is the LZ4 page decompressor and scan-filter engine of a database scan offload chip, in ASAP7 at 1.06 GHz. It takes LZ4-compressed 8 KB pages on a 256-bit stream, drops the blocks that the key term rules out, decodes the rest in four lanes at 8 bytes a cycle each, filters every row against six predicate terms through a truth table and returns the qualifying rows as four 64-bit slots with a 32-bit page status. Control is AXI4-Lite. The engine is built hierarchically: the decode lane `dse_lane` is hardened once and placed four times, the filter `dse_filter` once, and the top `dse_top` holds the input and output stages, the header unit, the AXI4-Lite slave and the registers. It has 36 `fakeregfile_128x64` macros.

![dse_top placed](runs/images/dse_top_place.png)

**Status: not signed off.** The flow now runs from RTL through clock trees, routing, extraction, an ECO stage, fill and stream-out (runs/routing.rst). In the first full pass the filter was routed and streamed out, the lane was stopped at detailed routing with setup and hold misses after its clock tree, and the top was built through its clock tree against the lane's post-tree views, with its global routing stopped unfinished. The filter's first sign-off run failed on setup (-86.3 ps), clock-gate slew and port buffers, with 24 checks passed, DRC and LVS among them (runs/signoff.rst). The lane and the top have had no whole run, flat timing has no figure, and RTL freeze is not declared. The late change has not started.

## Targets and results

Timing figures are from placement 2 (runs/placement.rst) and full pass 1 (runs/routing.rst), at SS for setup and at FF and SS for hold, with 5% OCV and the specification's uncertainty. Paths through the macros rest on their typical-only view with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | placement: lane +11.9 ps, filter +27.8 ps, top +13.5 ps. Full pass 1: filter -86.3 ps at sign-off; lane -149.4 ps at global route | placement 2, full pass 1 |
| hold at SS and FF | no violation | filter +10.0 ps at sign-off; lane -18.2 ps at global route, repair stopped; top -9.0 ps after the tree, where hold repair ran out of buffers | full pass 1 |
| control clock | 1,886 ps, synchronous | constrained; top `ctrl_clk` paths +240 ps at placement | placement 2 |
| stream budgets | 330 ps in and out | in SDC; early sign-off passes | CI |
| AXI4-Lite and `irq` budgets | 1,040 ps | in SDC; early sign-off passes | CI |
| sustained throughput | 32 bytes a cycle | 32.000 (`test=workload`) | bench |
| throughput at the input bound | full rate to 256 beats a page | 31.687 at 255 beats, full rate to 242 (`test=index16`) | bench, open |
| filter decision | at most 9 cycles | 8 cycles, checked by an RTL assertion | bench |
| starting utilization | lane 52%, filter 54% | 52.0%, 54.0% at floorplan (55%, 57% placed) | placement 2 |
| channels between partitions | at most 12 um | 10.8 um | placement 2 |
| SLVT share | at most 35% of cells | 11 cells or fewer per level | placement 2 |
| static IR drop | 1% per partition, 2% at the top | lane 0.476% VDD, 0.464% VSS; filter 0.514%, 0.453%; top not run | placement 2 |
| scan chains | at most 1,000 flip-flops, every chain shifts | longest 798 (lane), 842 (filter), 856 (top); shift simulation passes on the filter's final netlist and on the placed netlists of every level | placement 2, full pass 1 |
| planned cells | lane 20,000, filter 22,000, top 12,000 | 41,304, 17,365 (six terms), 16,949 after synthesis, without the load buffers that the flow removes | runs/synthesis.rst |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 19, lane 29 and 16, filter 28 and 19 | CI |
| one target latency for every `clk` register | partition registers at the top's mean | top mean 537 ps at SS; lane 0 and 1 within 22 ps, filter +69 ps, lanes 2 and 3 +134 and +201 ps | full pass 1 |
| sign-off at every level | SIGNOFF PASS | filter SIGNOFF FAIL (slack, electrical, structure, record; structure since mended, record since written); lane and top not run | full pass 1 |
| flat timing across both levels | a figure | not run (no routed lane) | |
| coverage | 90% of lines and branches | top 98.9% and 98.5%, lane 98.1% and 97.3%, filter 100% and 100% | CI |

The sign-off command (`signoff`, installed on the machine) is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The project's own checks in scripts/ cover what it does not measure. The four-state reset simulation passes on the RTL. Scan shift and the layout checks have passed on the placed databases only, and flat timing has not run on a routed design.

The lane is 3% over the planned 40,000 cells of its limits (inside the 1.5 times that sign-off allows), mostly because of the 32-word link FIFO that a 16-block index needs. Nothing was padded or cut. Open items stand in signoff/pending.

## Building

The project needs the installed tools: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`. The build folder is build/.

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at every level, the lane's flow through global placement with its checks, early sign-off of every level, and the floorplan and scan check |
| `make signoff` | every level to GDS and views, the sign-off command at every level (partitions first), and the project's own checks: scan shift through every chain, four-state reset simulation, layout checks and flat timing |
| `make NAME-STAGE` | one stage of one level (`synth`, `scan`, `floorplan`, `macros`, `pins`, `pdn`, `global`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `abstract`, `ir`, `image`, `check`) |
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
