First synthesis of the shared classifier and tracker, and the four-tone trial
=============================================================================

Run lane-r14-synth is the lane flow's synthesis (``make lane-synth``, slow corner, LVT and RVT, every module kept
whole) of the RTL at commit d4ae222, where the tones share two score multipliers and one tracker pair. Run
lane-r14-t4-synth is ``make lane-trial``, the same RTL and flow with ``TONES`` set to 4 in a copy of the package,
which gives the tracker its second pair. Neither run went further than synthesis. Release 1.3's column is the lane
synthesis of its clean-checkout build (run lane-rel13, commit 8973760).

Cells and area by unit, with the clock gates and synchronizers counted in the unit that holds them:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.3, 3 tones
     - lane-r14-synth, 3 tones
     - lane-r14-t4-synth, 4 tones
   * - classifier
     - 23,196 / 3,132.9
     - 15,700 / 2,224.8
     - 17,750 / 2,487.8
   * - tracker
     - 4,869 / 637.2
     - 3,179 / 460.8
     - 5,292 / 752.3
   * - integrator
     - 10,534 / 1,258.4
     - 10,534 / 1,258.4
     - 14,022 / 1,665.0
   * - registers
     - 4,277 / 516.7
     - 4,277 / 516.7
     - 5,774 / 664.5
   * - capture FIFO
     - 2,701 / 350.9
     - 2,701 / 350.9
     - 2,701 / 350.9
   * - control, resets and glue
     - 363 / 56.2
     - 363 / 56.2
     - 427 / 67.0
   * - lane (cells / um2)
     - 45,940 / 5,952.3
     - 36,754 / 4,867.9
     - 45,966 / 5,987.5

The three-tone lane is 20.0% smaller in cells and 18.2% in synthesized area than release 1.3's. The classifier lands
near the plan's 15,500 cells and the tracker near its 3,200, since the 2T x 64-bit candidate store does not shrink.
The lane comes in below the plan's 38,000 because the classifier also lost the per-tone dot register and the separate
score stage. The flop count fell from 4,871 to 4,270.

At four tones the lane is as large as release 1.3's three-tone lane, as the plan expected. The integrator and the
registers grow with the tone count and do not share. The tracker's second pair costs 2,113 cells against three tones,
the classifier's fourth tone 2,050.

Not run here: placement, timing and anything after synthesis for either run. The numbers come from the flow's
``synth_stat.txt`` of each run, grouped by the lane's instance names.
