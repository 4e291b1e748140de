Top clock balanced on the global routes
=======================================

Run top-r14h is the top of release 1.4 built again from an empty build folder on a new machine, with the clock
tree balanced again on the global routes (commits a2f7385 and 728545e) and, after its first partial sign-off, the
ECO stage's slew step (commit 1aaf3a1). Its lane is release 1.4's (the lane's sign-off figures in runs/signoff.csv
are unchanged), and the top up to the clock tree step is release 1.4's too: the tree step delayed the register tree
by the same 7 stages to the same mean of 501.0 ps at SS. The layout picture is runs/top-rel141.png, from the clean
build of the same commit, whose sign-off figures are the same (record *Clean-checkout build of release 1.4.1*).

Why
---

Release 1.4 missed the flat core_clk skew, 125.4 ps at SS against 100 (record *Top of release 1.4 routed*). The tree
step balances the register tree and places the lanes' and SRAMs' branches against it with placement parasitics.
Routing then made the register tree later, its eastern subtree most, while the lanes' branches stayed, so the lanes'
registers led. Global route already shows both, and this stage ends with the flow's hold repair, which attempt (a)
of that record lacked when it moved the lanes on the routed wires.

The step
--------

``flow/top/grt_clock_balance.tcl`` runs first in the global-route hook, before the scan control and hold repairs.
With global route's parasitics at SS it:

- pads the register tree's early subtrees up to its 0.99 quantile (``TOP_BALANCE_QUANTILE``), with the tree step's
  own procedures (now in ``clock_procs.tcl``), three rounds, each legalized and routed incrementally before the next
  is measured;
- pads each lane's pin until its registers' mean, taken as ``TOP_GRT_LANE_INSERTION`` (244 ps) after the pin, meets
  the top registers' mean, and each SRAM clock gate until its SRAM is no more than ``TOP_MACRO_OFFSET`` ahead;
- pads each converter mux's scan input until the lane's adc_clk in test mode follows its core_clk pin by 15 ps;
- repairs setup and hold with the flow's margins on the new routes.

The global-route hook's own lines (the flow's log of stage 5_1_grt):

.. code-block:: text

   clock balance, before, top registers at SS: 2375 registers, 512.2 to 604.3 ps, mean 567.7
   clock balance, before, u_lane0 core_clk at SS 289.0 ps, its registers' mean at about 533.0 ps, -34.7 against the top's
   clock balance, before, u_lane2 core_clk at SS 266.1 ps, its registers' mean at about 510.1 ps, -57.6 against the top's
   clock balance, before, top registers' spread with the lanes' means: 94.2 ps
   clock balance round 1: 36 pads, 31.2 ps each
   clock balance round 2: 44 pads, 32.7 ps each
   clock balance round 3: 20 pads, 31.6 ps each
   clock balance: 100 pads in the register tree, 23 at the lanes, SRAMs and converter clock muxes
   clock balance, after, top registers at SS: 2375 registers, 582.4 to 613.6 ps, mean 598.8
   clock balance, after, u_lane0 core_clk at SS 347.5 ps, its registers' mean at about 591.5 ps, -7.4 against the top's
   clock balance, after, u_lane1 core_clk at SS 355.5 ps, its registers' mean at about 599.5 ps, +0.6 against the top's
   clock balance, after, u_history_ram3.u_ram clock at SS 486.6 ps, 112.2 ps before the top registers' mean
   clock balance, after, u_kernel_ram2.u_ram clock at SS 507.5 ps, 91.3 ps before the top registers' mean
   clock balance, after, top registers' spread with the lanes' means: 31.2 ps

Global route then ended at +20.2 ps setup at SS and +15.0 ps hold at FF, with hold buffers at 7.15% of the cell area
and no overflow. Detailed routing took 24 minutes at 8 threads to 0 violations, and the ECO stage's offset step
swapped two SRAM branches to RVT (``u_history_ram3`` and ``u_kernel_ram3``, 120.9 and 118.3 ps early at SS) and
left all 16 offsets in the plan.

Routed
------

``make flat-timing`` on the routed top after the ECO stage:

.. code-block:: text

   core_clk from its pin (port load at 27.3 ps)
     top registers            2375  min  532.1  mean  552.7  max  571.0
     u_lane0 registers        3875  min  502.8  mean  525.9  max  539.5
     u_lane1 registers        3875  min  512.4  mean  535.5  max  549.1
     u_lane2 registers        3875  min  513.7  mean  536.7  max  550.3
     u_lane3 registers        3875  min  506.2  mean  529.2  max  542.8
   PASS core_clk insertion 571.0 ps, limit 600 at SS
   PASS core_clk skew 68.1 ps, limit 100 at SS
   SRAM offsets: SS 92.3 to 103.8 ps (plan 100), FF 62.3 to 69.1 ps (plan 55), all 16 within the plan
   flat setup +24.9 ps at SS, hold +9.7 ps at FF in both modes, converter bus in shift at FF +54.5 ps

The lanes' registers now sit inside the top's range, their means 21 ps ahead of its mean on average, where global
route's estimate put them 5 ps ahead: against global route's figures a lane's registers come about 228 ps after its
pin, not 244. The top's registers spread 38.9 ps, against 95.5 ps in release 1.4.

Against release 1.4's top (run top-rel14, the same placement and tree step):

.. list-table::
   :header-rows: 1

   * - figure
     - top-rel14
     - top-r14h
   * - global route: top registers at SS (flow's view), spread
     - 512.2 to 603.5 ps, 91.3 ps
     - 582.4 to 613.6 ps, 31.2 ps
   * - flat core_clk skew, insertion at SS
     - 125.4 ps (limit 100, missed), 556.5 ps
     - 68.1 ps, 571.0 ps
   * - lanes' registers from the clock pin at SS
     - 431.1 to 483.6 ps
     - 502.8 to 550.3 ps
   * - SRAM offsets at SS, FF
     - 83.3 to 97.0 ps, 56.7 to 72.5 ps
     - 92.3 to 103.8 ps, 62.3 to 69.1 ps
   * - sign-off setup at SS, hold at FF
     - \+22.3 ps, +1.4 ps
     - \+24.9 ps, +9.7 ps (after the slew step)
   * - sign-off electrical
     - PASS
     - FAIL before the slew step (2 pins at 364 ps), PASS after
   * - hold buffers, clock tree cells
     - 6.70%, 531
     - 7.15%, 654

The first partial sign-off (``--only timing,clocks``, before the slew step) failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _15933_/A 0.3642 ns (at most 0.32), _15564_/A 0.364 ns (at most 0.32)

Both pins hang on one net, a BUFx3 (``place5067``) with 245 um of routed wire over 140 um between its pins, which
global route took up to M6 and back. Global route's parasitics gave the two pins the driver's own 188 ps, without
the wire's slew, so no repair of the flow saw them; the stage's extraction gives the 364 ps that sign-off gives. On
those wires no size of the driver alone reached 290 ps but BUFx5 and larger (282 ps with an LVT BUFx5). The ECO
stage's slew step (commit 1aaf3a1) resizes such drivers and routes them with the ECO routing step:

.. code-block:: text

   target 290 ps, limit 320 ps; the lanes' pins have no limit and are not judged
   18 pins over the target
     _15933_/A                                          364.2 ps
     _17693_/A2                                         314.7 ps
   16 drivers resized (worst kit pin on the net after, ps)
     place5067                        BUFx3_ASAP7_75t_R to BUFx5_ASAP7_75t_L, 281.8
   1 drivers left as they are (worst kit pin on the net, ps)
     u_lane0                          qrd_lane, 290.7
   PASS 0 nets left over the limit, 16 drivers to resize
   PASS 0 cells added, 16 resized, 0 routing violations, 31 min

Four of the resized buffers had no room in place and moved to free sites nearby. The router went over the whole
top again (633 violations after its first pass, 0 after the fifth). The partial sign-off then passed every check
that it ran, electrical included, at +24.9 ps setup and +9.7 ps hold, and flat timing gave the figures above.

Found on the way
----------------

On the same extraction, 112 of the lanes' input pins were over 290 ps at SS, up to 806 ps on
``u_lane3/cfg_addr[7]``: the configuration write data and address from the westmost column to lanes 1 to 3, and
``scan_en`` of lanes 0 to 2. The lanes' models carry no slew limit, so neither the flow nor sign-off judges them,
and the slew step leaves them as they are. It is listed in the README's known weaknesses.
