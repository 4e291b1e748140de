Top clock branches for the lanes and SRAMs
==========================================

The first top tree (run top-cts-grt) left the lanes about 150 ps early and the SRAM offsets 84 to 154 ps against
the planned 100. These trials looked for a way to place the twelve early sinks (four lane ``core_clk`` pins, eight
SRAM clock gates) on time. Each ran on the same placed top (lanes on the 0.432 um grid, routed lane's views) in a
scratch session that repeats the flow's tree step and our clock tree hook without the repair that follows. All
figures are late arrivals at SS from the ``core_clk`` pin with placement parasitics and clock wires estimated on M5.

Hanging on the register tree
----------------------------

The plan hangs the SRAMs on the register tree after tree synthesis, and the first hook did the same for the lanes,
each on the tap whose arrival best matched its target. In the flow run all twelve ended on the clock mux:

.. code-block:: text

        14  196.9 1142.7  453.9  983.5 v u_clock_mux_core.u_mux/Y (AO22x2_ASAP7_75t_R)
                    1400.8  301.6 1285.1 v u_lane0/core_clk (qrd_lane)

The SRAM clock gates (RVT ``ICGx1``, placed far from their SRAMs) took 190 to 205 ps to the SRAM's 25 fF clock pin,
so their targets lay before any buffer of the tree, and the mux output was the earliest tap. Each load made every
tap later, and the lanes then followed onto the mux too. The register mean went from 452 ps to 1115 ps.

Trying each sink on its twelve best taps and keeping the one with the closest timed arrival was not better. Only
the tree's first buffers, near the die's middle, were early enough, and the long wires from them made the lanes 20
to 120 ps late and the SRAMs about 230 ps late, while the added load moved the register mean from 431 to 484 ps.

Branches of their own
---------------------

The fix gives the early sinks branches of their own from the mux and delays the register tree at its root instead.
Four variants were tried:

.. list-table::
   :header-rows: 1

   * - variant
     - lanes before padding
     - SRAMs before padding
     - register mean, max
   * - SRAM gates tapped from the register tree's delay stages
     - 249 to 303
     - (hung on delay stages)
     - 642, 677
   * - separate SRAM branch, RVT ICGx1 beside the SRAM pin
     - 249 to 293
     - 392 to 488
     - 600, 645
   * - SRAM gates on their lane's branch, lane branch rooted between the lane pins
     - 286 to 366
     - 508 to 575
     - 706, 764
   * - separate SRAM branch, LVT ICGx3 beside the SRAM pin
     - 249 to 293
     - 268 to 363
     - 550, 595

In the last variant the register tree needed seven ``BUFx12`` stages at its root. After padding and legalization
the lanes' pins arrive at 287 to 310 ps, so their registers sit at about 537 to 560 ps against the top's mean of
550 ps, and the SRAMs are clocked 98 to 117 ps before the register mean. That variant is in
``flow/top/pre_cts.tcl`` and ``flow/top/post_cts.tcl``.

What this leaves open
---------------------

The register tree's largest arrival (595 ps) is just under the 600 ps target before routing, and the lanes' own
250 ps sets it: the slowest lane branch needs about 290 ps from the top pin. The offsets were judged at SS only.
The SRAM branches are mostly cell delay, as the plan assumed, but their FF values were not measured here.
