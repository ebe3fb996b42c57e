Run 023: cell count with two and with three taps
================================================

The specification allows two memory taps in place of three once trial
synthesis gives the area, and the plan keeps three unless they exceed 60,000
logic cells. The RTL of commit bff97ed was synthesized twice with the project's
synthesis script at ss_100C_1v60 and the 13.333 ns clock: once as it stands
(NUM_TAPS = 3) and once from a scratch copy with the parameter's default set
to 2. Nothing else changed, and the copy was not committed.

.. list-table::
   :header-rows: 1

   * - NUM_TAPS
     - Cells, SRAMs included
     - Registers
     - Area (um2), SRAMs included
     - Estimated slack
   * - 3
     - 58,253
     - 9,126
     - 2,314,419
     - +0.01 ns
   * - 2
     - 45,003
     - 7,696
     - 1,614,086
     - +0.05 ns

The third tap costs 13,250 cells, 1,430 registers and three SRAMs. Three
taps give 58,244 logic cells, under the 60,000 of the plan, so NUM_TAPS
stays 3. The slack figures are the synthesis's own estimate of the layout and
were not checked further.
