Top placed against the lane's placed abstract
=============================================

``qrd_top`` was taken through detailed placement with ``make top-place`` (NUM_CORES 4), against views that
``make lane-abstract`` wrote from the three-tone lane's placed database (run lane-t3-place). The clocks are ideal, the
lane has no clock tree yet, and the SRAMs have a typical view only, so every figure here is an estimate.

.. image:: top-place.png

Timing at SS after detailed placement, 5% OCV, the specification's uncertainties and 10% on the SRAMs (ps):

.. code-block:: text

   group                 WNS          TNS  failing  hold_slow  hold_fast
   core_clk              2.3          0.0        0       22.4      -17.0
   adc_clk0            865.1          0.0        0      239.1      135.1
   path delay           67.7          0.0        0          -          -

       2.3  939.5  dec_ready -> u_event_former.covered[26]$_SDFFE_PN0P_/D
       5.3  936.8  dec_ready -> u_event_former.covered[10]$_SDFFE_PN0P_/D
      13.4  932.5  dec_ready -> u_arbiter.dec_data[40]$_SDFFE_PN0P_/D

The die is 331.56 by 255.99 um, set by four lanes of 72.9 by 145.8 um with 8 um channels, the 15 um converter band and
the 84 um kernel macros. The top's own 13,147 cells (2,229 scan flops, no SLVT) take 5.7% of the core outside the macros.
The worst paths start at ``dec_ready``, which has a 500 ps budget and reaches the event former's covered-round counts
through eight gates. Repair before detailed placement took core_clk from -65.8 ps (51 endpoints) to +2.4 ps.

.. list-table:: Channels and timing, before and after
   :header-rows: 1

   * - check
     - trial placement
     - this placement
   * - floorplan and scan check, top
     - FAIL, 3 of 42 (a cell in a channel, chains not stitched)
     - PASS, 44 of 44
   * - core_clk WNS at SS
     - -116.5 (no repair, no scan, 55 by 110 um stand-in lane)
     - +2.3

The first placement had blocked the channels softly, and global placement put the ``ctl_arm`` register of lane 3 there:

.. code-block:: text

   FAIL channel cells: 1 logic cells in the channels ['gen_column\[3\].u_kernel_ctrl.ctl_arm$_SDFF_PN0_']

Each channel is now blocked hard from the lanes' south edge to the kernel macros' north edge, with its rows cut.

The kernel read needs no offset for setup at this stage. Without it, the address half has 524.6 ps of setup slack and
the SRAM-to-lane half 489.0 ps. With the planned 100 ps early macro clock they become 424.6 and 589.0 ps, and the worst
SRAM input hold at FF rises from 19.5 to 119.5 ps, so the offset is kept for hold.

Not done here: hold repair before the tree (-17 ps at FF), the clock trees, routing, and the whole sign-off. The
logic gathers in the columns over lanes 1 and 2 rather than at the west and east ends that the plan shows, since nothing
guides it there. pdngen left out 27 M6-to-M7 vias where one M7 strap overlaps lane 3's pins by 4 nm; the other straps
join the lane.
