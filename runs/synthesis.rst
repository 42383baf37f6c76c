First synthesis and the term count
==================================

Each level was synthesized at the slow corner by ``make NAME-synth`` (``flow/synth.tcl``, LVT, ``abc -D 943``) on the first complete RTL, with ``NUM_TERMS`` at the planned 8. Counts are read from ``build/NAME/reports/synth_stat.txt``. The second column includes the load buffers that ABC inserts, which the scan stage removes before placement. The filter was then synthesized by the same script with ``NUM_TERMS`` at 6 and 10 on a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - level
     - cells after ABC
     - cells without ABC buffers
     - flip-flops
     - estimate in the plan
   * - ``dse_lane``
     - 57,131
     - 41,348
     - 9,550
     - 20,000
   * - ``dse_filter`` (8 terms)
     - 26,601
     - 18,513
     - 4,867
     - 22,000
   * - ``dse_top`` (own logic)
     - 31,326
     - 16,967
     - 6,716
     - 12,000

.. list-table:: Filter against the term count (cells after ABC)
   :header-rows: 1

   * - ``NUM_TERMS``
     - cells
   * - 6
     - 23,169
   * - 8
     - 26,601
   * - 10
     - 32,921

Six terms come nearest the filter's 22,000 cells, so ``dse_pkg`` sets ``NUM_TERMS`` to 6. The specification accepts 6 to 10.

The lane and the top are well above their estimates, and nothing was padded or cut to move them. In the lane about 4,800 of the 9,550 flip-flops are the 32-word link FIFO that the specification sizes for a 16-block index (the first estimate assumed six beats of buffering in all). In the top 2,048 flip-flops are the two-beat data buffers of the four lanes and about 2,000 the four contexts' block tables. The specification's limits give a planned size of 40,000 cells for the lane and 24,000 for the top, and sign-off's size check allows 1.5 times that. Without ABC's buffers the lane is 3% over its planned size and inside the check, and the top is inside both.

The first stitching put 1,194 flip-flops on each of the lane's 8 chains, 1,217 on the filter's 4 and 1,679 on the top's 4, above the 1,000 limit. The chain counts became 12, 6 and 8 (with one ``ctrl_clk`` chain at the top).

Full pass 13
------------

The RTL of full pass 13 gives each lane a four-beat data buffer at the top (two before) and the lane a four-entry command queue (two before). ``make NAME-synth`` with the same script gave these counts (build/NAME/reports/synth_stat.txt; the top's from its build of this pass).

.. list-table::
   :header-rows: 1

   * - level
     - cells after ABC
     - cells without ABC buffers
     - flip-flops
     - sign-off's size bar (1.5 times the limits' cells)
   * - ``dse_lane``
     - 59,185
     - 42,812
     - 10,170
     - 60,000
   * - ``dse_filter`` (6 terms)
     - 26,424
     - 17,376
     - 5,051
     - 66,000
   * - ``dse_top`` (own logic)
     - 34,871
     - 21,524
     - 9,439
     - 36,000

Sign-off's size check counts the cells after ABC. The lane stands at 1.48 times its limits' 40,000 cells and the top at 1.45 times its 24,000, both inside the bar, with little room left in either. The top's clk registers no longer fit eight chains of 1,000 (the global-placement stage stopped at 1,169 a chain), so the top has ten clk chains and the engine 65.
