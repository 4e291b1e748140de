Alzey-QRD offset schedule
=========================

The top clocks the kernel and history macros of each lane ahead of its own registers. The early clock lends the
kernel read time in the lane's cycle and meets the macros' 50 ps input hold without buffers (*Alzey-QRD
specification*, section Offset schedule). This is the only scheduled offset. Every other register of the top and of
the lanes is held to the skew target, and the macro clock pins are left out of the skew.

An offset is measured from the mean arrival at the top's ``core_clk`` registers to the macro's ``clk`` pin. Each
arrival is taken midway between its early and late value, as the port budgets take it. A positive offset means the
macro is clocked early. For example, with the top's registers at a mean of 480 ps and a kernel macro's clock at
380 ps, that macro is clocked 100 ps early.

Planned offsets
---------------

The offset is the delay of the buffers that the register tree has below the macro's tap. A buffer's delay in the
kit is about 0.55 times as long at FF as at SS, so the plan gives each corner its own value.

.. list-table::
   :header-rows: 1

   * - clock pins
     - planned at SS
     - planned at FF
     - tolerance
     - largest allowed
   * - ``u_kernel_ramN.u_ram/clk`` and ``u_history_ramN.u_ram/clk``, N = 0 to 3
     - 100 ps early
     - 55 ps early
     - 20 ps at each corner
     - 150 ps

How the offset is built
-----------------------

The plan hangs the macro clock pins on the register tree after tree synthesis. Trials on the placed top showed that
this does not work at this size. A tap early enough for a macro is one of the tree's first buffers, near the die's
middle, and the long wire from it to a macro both made the macro late and delayed every register below that tap. So
each early sink gets a branch of its own from the clock mux instead, and the offset is set by padding that branch.

``flow/top/pre_cts.tcl`` disconnects the clock inputs of the eight macro clock gates and the four lanes'
``core_clk`` pins before ``clock_tree_synthesis``, so that the builder balances the top's registers alone. After the
tree is built, ``flow/top/post_cts.tcl`` works at SS with placement parasitics:

1. Each macro clock gate moves beside its macro's ``clk`` pin, outside the halo, and becomes an LVT ``ICGx3``,
   because the macro's 25 fF clock pin made the RVT ``ICGx1`` slow.
2. The lanes and the macro gates each get a branch from the clock mux through a ``BUFx12`` of their own, with a
   ``BUFx12`` driver at each lane's pin. ``repair_clock_nets`` buffers the long wires of both branches.
3. The register tree is delayed at its root by ``BUFx12`` stages until every macro can sit ``TOP_MACRO_OFFSET``
   (100 ps) ahead of the register mean and every lane ``TOP_LANE_INSERTION`` (250 ps) ahead.
4. Each macro gate and each lane driver is padded with ``BUFx4`` cells, one at a time, until it lies within half a
   pad's delay of its target.

For the lanes this is balancing and not an offset. A lane's flops sit its own insertion delay (the mean over the
routed lane's registers at SS) behind its pin, and they are held to the skew target with the top's registers.

Checking the built offsets
--------------------------

``scripts/clock_targets.tcl`` reads the top's netlist and SPEF with each lane's netlist and SPEF, one corner a
session, and reports every macro clock pin against the plan of that corner. ``make flat-timing`` runs it at SS and
FF. A pin that misses its plan by more than 20 ps, or any offset beyond 150 ps, is a FAIL, and the session then exits
with an error. The report also gives the insertion delay and skew of ``core_clk`` and of each ``adc_clkN``.

Built offsets
-------------

The values below come from ``make flat-timing`` on the routed tops of runs top-route4 and top-route5, with the
extracted SPEF of the top and the routed lane's netlist and SPEF for each lane. The two runs share a placement; the
second has a new clock tree and route.

.. list-table::
   :header-rows: 1

   * - clock pin
     - top-route4 SS / FF
     - top-route5 SS / FF
     - top-route5 within plan
   * - ``u_kernel_ram0.u_ram/clk``
     - 84.0 / 68.8 ps early
     - 63.3 / 50.4 ps early
     - FF
   * - ``u_kernel_ram1.u_ram/clk``
     - 92.9 / 77.1 ps early
     - 63.7 / 52.8 ps early
     - FF
   * - ``u_kernel_ram2.u_ram/clk``
     - 82.0 / 77.6 ps early
     - 90.1 / 79.1 ps early
     - SS
   * - ``u_kernel_ram3.u_ram/clk``
     - 103.3 / 88.3 ps early
     - 87.3 / 76.1 ps early
     - SS
   * - ``u_history_ram0.u_ram/clk``
     - 67.0 / 61.8 ps early
     - 69.9 / 57.1 ps early
     - FF
   * - ``u_history_ram1.u_ram/clk``
     - 79.7 / 73.2 ps early
     - 75.7 / 63.7 ps early
     - FF
   * - ``u_history_ram2.u_ram/clk``
     - 72.2 / 69.1 ps early
     - 85.5 / 74.5 ps early
     - both
   * - ``u_history_ram3.u_ram/clk``
     - 55.8 / 52.6 ps early
     - 70.2 / 59.2 ps early
     - FF

In run top-route5 three pins meet the plan at SS and six at FF, and only ``u_history_ram2`` meets it at both, so the
offset is not built to the schedule. In both runs the hook padded every SRAM to within 13 ps of its target at SS
with placement parasitics (90 to 113 ps early), and the extracted offsets came out up to 45 ps short of that, by
amounts that differ from one SRAM to the next and from run to run. At FF several keep 74 to 88 ps against 55
planned, which suggests that their pads and gates shrink less from SS to FF than the register tree does; that was
not checked path by path. A first global route in a separate session read the SRAM branch's wires far longer than
the extraction did (history macro 0 about 24 ps early instead of 67 in run top-route4), so balancing against
global-route parasitics would have moved the offsets the wrong way. A pad change on the routed database, judged
against the extraction, is the remaining way to the plan.
