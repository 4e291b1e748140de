Lane routed to GDS, and its first whole sign-off run
====================================================

The three-tone lane (run lane-t3-place) was taken through the clock tree, routing and GDS with ``make lane-final``
(NUM_CORES 4, detailed routing on 8), and ``signoff run signoff/qrd_lane.toml`` judged the result. The verdict was
SIGNOFF FAIL with 23 checks passed and four failed: slack (hold in shift mode), crossings, gatesim and record.

.. image:: lane-route.png

Clock tree, from the lane pin (ps). The tree uses BUFx12 buffers with the clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - spread at SS
     - insertion at FF
     - spread at FF
   * - core_clk
     - 205 to 269
     - 64
     - 121 to 159
     - 39
   * - adc_clk
     - 92 to 111
     - 20
     - 54 to 66
     - 12

The adc tree stays under the planned 200 ps at SS, which the converter bus's hold against the pin needs.

Global routing ended with no overflow (24.0% of the resources, M2 and M3 at 44% and 43%) and setup at +0.04 ps, so
detailed routing was started. It went from 12,881 violations after the first pass to none after the seventh, in 61
minutes. The first attempt at global routing left 103 scan-enable pins over the slew limit, because timing repair had
timed ``scan_en`` at 1 GHz and taken buffers out of its tree. ``scan_en`` now has a false path of its own after the clock
tree (a static test signal in functional use), and the tree and global route were run again.

Sign-off figures of the routed lane:

.. code-block:: text

   setup  func SS +11.2 ps, TT +298.7, FF +443.1
   hold   func SS +23.3 ps, TT +19.2, FF +12.9
   hold   shift SS -92.8 ps (5 endpoints), TT -75.2 (7), FF -68.0 (35)
   cell_area_um2 6489.1  utilisation_pct 64.3  hold buffers 159.5 um2 (2.46%)
   power_mw 15.75  ir_drop_pct 0.287 (2.0 mV)
   drc 0 violations  router_violations 0  lvs pass  equiv pass  rtl pass

The shift-mode hold misses are the adc-to-core crossings (``write_gray_q`` into the core-side synchronizer, and FIFO
words into the holding and sample registers). In shift mode one clock drives both trees, about 110 ps of adc tree
against about 260 ps of core tree, but the flow had repaired hold with the functional constraints alone, where these
crossings have no hold check. The clock-tree hook now drops the hold exceptions between the two clocks during repair, so
the crossings are repaired as if one clock drove both trees. A rebuild with that change had inserted 2,543 hold buffers
(2.48%) at the clock tree and was still running when this record was written, so the fix is not yet judged.

The two unlisted crossings were the top bits of the Gray pointers, which synthesis merged with the binary pointers'
top bits. The crossing entry names those registers now. The gate-level failures were the testbench's: its config run
read a kernel word that it had never written, which the gate runs from random and all-ones starts showed. The bench now
writes that word first, and a rerun of the gatesim check passed 16 of 16 runs on both netlists. The record check failed because runs/signoff.csv has no lane row yet; the next whole run
writes it. Each open item is listed in signoff/pending.

Not yet run: the shift-hold fix through routing and sign-off, the flat timing of both levels, and the project's own
scripts for insertion delay from the top pin, offsets and the IR split.
