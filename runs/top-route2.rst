Top route, second attempt: the SRAMs off the M4 tracks
======================================================

The top was placed again with a soft 5 um blockage along each SRAM's pin edge and a target density of 0.5 (run
top-route1). Timing improved at each stage, and detailed routing again stopped in its first iteration on the
kernel macros' pins.

.. list-table::
   :header-rows: 1

   * - check (ps, SS)
     - top-route1
     - top-route2
   * - setup after the tree's repair
     - -18.9 (15 endpoints)
     - -15.8 (7 endpoints)
   * - setup after global route's repair
     - -65.1 (69 endpoints, TNS -2,104)
     - -29.9 (18 endpoints, TNS -194.5)
   * - hold buffers at the tree, at global route
     - 2,230, 619
     - 2,176, 395
   * - register mean at the tree
     - 569.6
     - 590.2 (nine delay stages)
   * - global-route overflow
     - 0
     - 0

.. code-block:: text

   Failed to find a path between pin u_kernel_ram0.u_ram/rd_out[17] and source aps:
   ( 617 409 3 ) (Idx) / ( 27930 168060 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_kernel_ram0.rdata\[44\] in worker of routeBox ( 23940 175560 ) ( 27930 179550 ).

22 pins failed, this time of the kernel macros over lanes 0 and 1, with the strip beside them nearly empty. So
crowding was not the cause. The SRAM pins are 24 nm M4 shapes whose centres lie 60 nm above a multiple of 48 nm
in the macro, and the top's M4 tracks have a pitch of 48 nm from an offset of 12 nm. A pin is on track only when
the macro's y origin is a multiple of 48 nm, and at 15.12 + 145.8 + 2.16 = 163.08 um every SRAM stood 24 nm off.
The history macros have half as many pins and were reached off track, and the kernel macros were not.

Fix, rerun as run top-route3: a macro rise of 2.184 um, which puts the SRAMs' origin at 163.104 um (3,398 x 48 nm),
and eight threads for detailed routing.
