Top through global route, and a detailed route that found no way into the SRAM pins
===================================================================================

``make top-final`` took the top from synthesis on the 0.432 um lane grid, with the routed lane's views and the
clock branches of run top-clock-branches, through global route. Detailed routing then stopped in its first
iteration.

Clock tree
----------

The register tree needed eight ``BUFx12`` stages at its root. The hook's own lines (SS, placement parasitics):

.. code-block:: text

   registers wanted at 574.8 ps at SS
   register tree delayed by 8 stages: mean 568.8 ps at SS
   u_lane0 core_clk at SS 325.3 ps with 2 pads, its registers at about 575.3 ps
   u_history_ram0.u_ram clock at SS 472.4 ps with 6 pads, 96.4 ps before the registers
   u_kernel_ram3.u_ram clock at SS 480.0 ps with 8 pads, 88.8 ps before the registers
   core_clk register arrival at SS after the branches: mean 569.6 ps

The lanes' registers came within 6 ps of the top's mean and the SRAMs 89 to 100 ps ahead of it. Repair after the
tree left 15 setup endpoints at -18.9 ps and inserted 2,230 hold buffers, mostly on scan inputs.

Global route and its repair
---------------------------

Global routing needed its extra iterations but ended with no overflow (391,415 um of wire, M6 the fullest layer at
21%). Its repair went from -138.7 ps to -65.1 ps and stopped there:

.. code-block:: text

        final |       0 |     227 |        7 |      0 |    36 |    +0.0% |  -65.135 |      -65.1 |    -2104.2 |     69 | u_event_former.covered\[26\]$_SDFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 619 hold buffers.

The failing paths start at ``dec_ready``. Read on the tree's database with placement parasitics, the port's
500 ps budget counts from a reference register clocked at 598 ps, while the capturing register is clocked at
484 ps, so 114 ps of the cycle go to the spread of the register tree. The pin stands on the east edge and the event
former over lane 2, so the port's wire takes 74 ps before the first gate, and eight gates take 266 ps:

.. code-block:: text

                      500.0 1098.2 ^ input external delay
     1   23.0   93.7   73.9 1172.0 ^ dec_ready (in)
     ...
                            1475.8   data arrival time
                            1433.1   data required time
                             -42.7   slack (VIOLATED)

The report hook wrote an empty table at global route, because the flow sources hooks inside a procedure and the
hook kept its lines in a variable of that procedure. Its list is global now, so the figures above come from the
flow's log and a separate timing session.

Detailed route
--------------

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net net3931 in worker of routeBox ( 183540 215460 ) ( 187530 219450 ).
   Error: detail_route.tcl, 54 DRT-0255

33 pins had no path: ``rd_out``, ``wd_in`` and ``addr_in`` pins of the kernel macros over lanes 0, 1 and 2, none
of lane 3's. A strip 4 um wide along the pin edge held 983 cells beside the kernel macro over lane 2, 719 beside
lane 1's and 368 beside lane 3's. The top's logic gathers in the middle columns, and each macro input there also
takes hold buffers.

Fix, rerun as run top-route2: a 5 um strip along each SRAM's pin edge that global placement keeps free, and a
placement target density of 0.5 instead of 0.65. The strip was first a partial blockage (30% density at most), but
the detailed placer treats a partial blockage as hard, and its check then failed 1,872 tap and end cap cells inside
the strips (``DPL-0004 Placed in rows check failed``). The strip is a soft blockage now.

A trial that kept the sequencer receiver and configuration decoder in a region at the west end, and the event
former and arbiter at the east end, as the plan draws them, stopped in global placement twice (GPL-0307,
divergence in one region, the second time with the step coefficient at 1.03 instead of 1.05). It was not pursued,
so the top's logic still gathers over the middle lanes, and ``dec_ready`` still crosses the die.
