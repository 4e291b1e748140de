Trial synthesis and the number of tones
=======================================

The first synthesis of ``qrd_lane`` at full size, with four tones, mapped to 60,155 cells and 7,654.5 um2 in the lane
flow (slow corner, LVT and RVT, DFFHQx4 barred so that every flop has a scan twin). With scan flops swapped in the area is
8,024 um2. The specification plans about 27,000 cells a lane and accepts three tones if the trial runs over, so the same
RTL was synthesized again with ``TONES`` set to 3 in ``qrd_pkg``. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - TONES
     - cells
     - area (um2)
     - scan flops
     - die at 62% (um)
   * - 4
     - 60,155
     - 7,654.5
     - 5,072
     - 82.1 x 164.2
   * - 3
     - 46,019
     - 5,960.7
     - 4,872
     - 72.9 x 145.8

Three tones come nearest the plan, so ``TONES`` is 3 from here on. The lane is still 1.7 times the estimate. Most of it is
arithmetic that the function needs: each tone has a 33 by 33 Booth multiplier for its score (about 950 um2 at four
tones), the integrator holds 12 products of 12 by 8 bits and 6 accumulators (about 1,840 um2 at four tones), and the
tracker about 1,220 um2. No function was added or removed to reach a size.

.. image:: lane-t3-place.png

The three-tone lane placed (cell outlines), and the lane's flow report at detailed placement, before the clock tree:

.. code-block:: text

   group                 WNS          TNS  failing  hold_slow  hold_fast
   core_clk             12.5          0.0        0       38.6       13.3
   adc_clk             840.1          0.0        0       38.8       13.4
   cells 43727 (scan flops 4872, clock gates 3), area 6185.0 um2
     L     11598   26.5 %
     R     32129   73.5 %

With four tones the same flow placed at -12.0 ps (TNS -176 ps), with every failing endpoint on a 12 by 8 product of the
integrator. At three tones the placed lane meets 1.0 GHz at the slow corner with ideal clocks and no SLVT cells. The
worst path is still the product, from the weight register through 19 cells. Scan chains are four of 1,103 or 1,104
core flops and one of 459 adc flops.

Not yet run here: the clock tree, routing, extraction and sign-off. The figures above rest on placement estimates.
