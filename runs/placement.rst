Placement at 943 ps
===================

Placement 1 ran the flow (``make NAME-place``) on the first complete RTL with eight terms, and placement 2 on the RTL and constraints of commit 053d3e9 with six terms. Both used eight threads.

Placement 1
-----------

No level met the period. The worst paths were not in the logic cores::

  dse_filter  Startpoint: rst_n (input port clocked by clk)
              Endpoint: sts_valid (output port clocked by clk)     slack -273.7
  dse_lane    Startpoint: rst_n (input port clocked by clk)
              Endpoint: lnk_ready (output port clocked by clk)     slack -182.2 (first netlist)

Both partitions gated their ready and valid outputs with the synchronized reset that they receive from the top 300 ps into the cycle, so the input and output budgets could not both hold. The functional SDCs also left ``scan_en`` free for the flow, and its 350 ps budget into about 10,000 scan enable pins cost -77 ps in the lane, -242 ps in the filter and -232 ps at the top. Behind these, two logic paths missed: the lane's parser decision (``u_parser.byte_inside`` to ``byte_full``, -116 ps over 26 levels in the first netlist) and the filter's shared evaluator (``u_eval.turn``, fanout about 240, to ``g_term[2].u_term.field_q``, -226 ps). Every chain was also longer than 1,000 flip-flops, and the lane's static drop on VSS was 1.13% against its 1% share.

Fixes
-----

- Every partition output now comes straight from a register that the synchronous reset clears, the lane registers ``cfg_row_len`` at its port, and the filter's ``dec_valid`` only loads an input register.
- ``scan_en`` is held low by case analysis in every functional SDC. Shift paths belong to the shift mode.
- The lane's parser reads the FIFO by a binary index and keeps its flags with each slot word (934 ps to 838 ps before wires in the RTL trial). The filter registers each term's 8-byte word before the field select and fans the turn out from eight copies, which adds one cycle to the decision (8 cycles, against the bound of 9).
- Chains: 12 in each lane, 6 in the filter, 8 plus one ``ctrl_clk`` chain at the top.
- The drop hot spot was the single tie-high cell that synthesis gave 513 loads, placed in the narrow row between two window columns. ``repair_tie_fanout`` now puts a tie cell beside each load.

Placement 2
-----------

.. list-table::
   :header-rows: 1

   * - level
     - WNS before (ps)
     - WNS after (ps)
     - longest chain
     - VDD drop
     - VSS drop
   * - ``dse_lane``
     - -77.4
     - +11.9
     - 798
     - 0.476%
     - 0.464%
   * - ``dse_filter``
     - -273.7
     - +27.8
     - 842
     - 0.514%
     - 0.453%
   * - ``dse_top``
     - -231.7
     - +13.5
     - 856
     - not run
     - not run

The drop was computed at the typical corner with every window and row-buffer macro at 2.5 mW and an input activity of 0.2, against the partitions' 1% share. Some lines of the reports::

  dse_lane   u_output.queue_desc[11][20]_reg/D (SDFHx1_ASAP7_75t_L)  891.6  879.7   11.9 (MET)
  dse_lane   u_parser.state[3]_reg/D (SDFHx1_ASAP7_75t_L)            886.8  869.2   17.6 (MET)
  dse_lane   VSS worst drop 3.25 mV, 0.464% of 0.70 V (limit 1.0%)
  dse_filter VDD worst drop 3.60 mV, 0.514% of 0.70 V (limit 1.0%)

The lane keeps only 12 to 18 ps at its tightest registers, so the clock tree and routing will need margin there. SLVT cells number 11 or fewer per level. Hold, the top's static drop, the clock trees and everything after placement were not run.

The floorplan check (``scripts/check_floorplan``) passes on all three placed databases. It was seen to fail on a copy of the filter's database with ``dec_data[0]`` moved to the south edge (``MISS pin dec_data[0] on bottom, not left``, exit 1), and in placement 1 on every level's chain lengths.
