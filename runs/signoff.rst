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

Lane and top
------------

Neither has had a whole run. The lane has no routed database, and the top, routed against the lane's post-tree views, has no GDS without the lane's.
