Top trial: a setup margin in the timing repair after the clock tree
====================================================================

Why the top's setup margin on ``dec_ready`` is thin
---------------------------------------------------

Run top-route8 signs off with +5.4 ps of setup at SS, on ``dec_ready`` into the decoder port slice. Its clock tree
log gives the cause. Once the tree is built, the 47 ``dec_ready`` endpoints into the slice stand at -38.8 ps. The
flow's repair after the tree runs with a setup margin of 0 ps, so it resized three gates, reached +4.3 ps, and
stopped. Global route left +6.9 ps and sign-off +5.4 ps. The margin is what a repair aimed at zero leaves, not a limit
of the path. Run top-route7 had +18.6 ps on the same paths with another tree.

Trial
-----

The trial took the placed top of run top-route8 through the clock tree step and global route. It ran in a scratch
work folder with the flow of commit ce9fa00 on four threads, and the repair's setup margin was set to 20 ps
(``SETUP_SLACK_MARGIN=20`` on the flow's command line). The placed database is the same one that the clean rebuild
of the release makes: the flow logs give equal database checksums up to the clock tree. The routed lane's views are
those of run lane-route2. Figures are at SS with global-route parasitics, from the global route report of each run.

.. list-table::
   :header-rows: 1

   * - step
     - figure
     - top-route8 (margin 0 ps)
     - trial (margin 20 ps)
   * - repair after the tree
     - endpoints below the margin
     - 47
     - 69
   * - repair after the tree
     - gates resized
     - 3
     - 5
   * - repair after the tree
     - worst setup afterwards
     - +4.3
     - +20.5
   * - global route
     - core_clk setup at SS
     - +6.9
     - +21.1
   * - global route
     - core_clk hold at SS / FF
     - +37.1 / +14.8
     - +37.2 / +14.8
   * - global route
     - repair moves after global route (resized, inserted, cloned)
     - 15, 0, 0
     - 37, 1, 4
   * - global route
     - hold buffers the repair after global route added
     - 146
     - 94
   * - global route
     - design area
     - 53,520 um2
     - 53,521 um2

The repair's own last lines after the tree (``repair_timing``, clock tree log), before and in the trial:

.. code-block:: text

   top-route8: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 47 endpoints with setup violations.
          0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -38.825 | -38.8 | -929.7 | 47 | u_arbiter.u_slice.dec_data\[19\]$_SDFFE_PN0P_/D
       final |  0 |  3 | 0 | 0 | 0 | +0.0% |   4.321 |   0.0 |    0.0 |  0 | u_arbiter.u_slice.dec_data\[32\]$_SDFFE_PN0P_/D
   trial:      repair_timing -setup_margin 20 -hold_margin 15 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 69 endpoints with setup violations.
          0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -38.825 | -38.8 | -929.7 | 69 | u_arbiter.u_slice.dec_data\[19\]$_SDFFE_PN0P_/D
       final |  0 |  5 | 0 | 0 | 0 | +0.0% |  20.526 |   0.0 |    0.0 |  0 | u_arbiter.u_slice.dec_data\[32\]$_SDFFE_PN0P_/D

The columns are the tool's: iteration, buffers removed, gates resized, buffers inserted, gates cloned, pin swaps,
area, WNS, setup TNS and endpoint TNS, violating endpoints, and worst endpoint. Spacing is narrowed here.

The worst setup path is still ``dec_ready`` into the slice, now at +21.1 ps, and the next is the reset
synchronizer into the event former at +22.7 ps. Hold and area are as before. The clock tree is the same, since the
repair runs after the balance step.

Decision
--------

A 20 ps setup margin in the repair after the clock tree gives the top about 15 ps more setup margin at global
route, at no cost in hold or area. It is not in the release. The release was rebuilt from a clean checkout at commit
ce9fa00, and changing the flow would need another rebuild of the top from its clock tree on. The trial was judged at
global route only: it was not routed in detail, and sign-off did not run on it.
