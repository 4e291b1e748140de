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
   (100 ps) and ``TOP_MACRO_MARGIN`` (25 ps) ahead of the register mean and every lane ``TOP_LANE_INSERTION``
   (250 ps) ahead.
4. Each macro gate and each lane driver is padded with ``BUFx4`` cells, one at a time, until it lies within half a
   pad's delay of its target.

The margin is there because routing and extraction made the register tree faster against the macro branches than
placement parasitics show: the built offsets of run top-route7 were 82.5 to 84.8 ps at the western macros and 66.0 to
68.9 ps at the eastern, against 100 ps aimed. The branches are therefore built early, and the ECO stage on the routed
top (``make top-eco``, ``flow/top/eco_offsets.tcl``) brings each macro to the plan by slowing its branch:

5. The stage extracts the routed top with the kit's rules and measures every macro's offset at SS and FF, one corner
   a session. For each macro outside the plan by more than 15 ps at either corner it measures, on the same wires, the
   offsets with the first k cells of the branch swapped to RVT (the gate, then the pads from the gate back), and
   swaps the k that comes nearest the plan at both corners. The flavours share one layout, so no wire changes.
6. It extracts and measures again, for at most ``TOP_ECO_PASSES`` (3) passes, and writes its database, from which the
   flow's final report and GDS steps write the routed top that sign-off, flat timing and the hand-off read.

The stage's older form (``TOP_ECO_METAL=1``) adds, removes and resizes pads and reroutes their nets. Its detailed
route took over 35 minutes a pass on the whole top, and it has not completed a pass.

For the lanes this is balancing and not an offset. A lane's flops sit its own insertion delay (the mean over the
routed lane's registers at SS) behind its pin, and they are held to the skew target with the top's registers.

Checking the built offsets
--------------------------

``scripts/clock_targets.tcl`` reads the top's netlist and SPEF with each lane's netlist and SPEF, one corner a
session, and reports every macro clock pin against the plan of that corner. ``make flat-timing`` runs it at SS and
FF. A pin that misses its plan by more than 20 ps, or any offset beyond 150 ps, is a FAIL, and the session then exits
with an error. The report also gives the insertion delay and skew of ``core_clk`` and of each ``adc_clkN``.

``make offset-table TABLE_RUN=NAME`` runs the same two sessions on a routed top and writes the table of built offsets
below from their reports, together with the clock insertion table of *Alzey-QRD integration notes*. The top and lane
files are the inputs of ``make flat-timing`` and can be overridden the same way. The planned values are read from the
table above and are never written. A report that lacks the line of a planned pin, or that was judged against another
plan, tolerance or limit, stops the generator and leaves both documents as they were (``make offset-table-bad``).

Built offsets
-------------

.. built offsets begin (generated, do not edit)

The table below is generated by ``make offset-table`` (``scripts/offset_table.py``) from the flat clock reports of run
top-rel143, measured with the checkout at commit b769377, and is written again by each run of that target. Offsets are
in ps, positive when the macro is clocked early, and the difference is the built value less the planned one. A pin
passes at a corner when it lies within 20 ps of the plan and no more than 150 ps from the registers.

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS planned
     - SS built
     - SS difference
     - SS within plan
     - FF planned
     - FF built
     - FF difference
     - FF within plan
   * - ``u_kernel_ram0.u_ram/clk``
     - 100.0
     - 93.8
     - -6.2
     - pass
     - 55.0
     - 66.5
     - +11.5
     - pass
   * - ``u_kernel_ram1.u_ram/clk``
     - 100.0
     - 93.5
     - -6.5
     - pass
     - 55.0
     - 66.0
     - +11.0
     - pass
   * - ``u_kernel_ram2.u_ram/clk``
     - 100.0
     - 102.1
     - +2.1
     - pass
     - 55.0
     - 63.9
     - +8.9
     - pass
   * - ``u_kernel_ram3.u_ram/clk``
     - 100.0
     - 113.4
     - +13.4
     - pass
     - 55.0
     - 66.7
     - +11.7
     - pass
   * - ``u_history_ram0.u_ram/clk``
     - 100.0
     - 94.7
     - -5.3
     - pass
     - 55.0
     - 67.6
     - +12.6
     - pass
   * - ``u_history_ram1.u_ram/clk``
     - 100.0
     - 92.9
     - -7.1
     - pass
     - 55.0
     - 66.0
     - +11.0
     - pass
   * - ``u_history_ram2.u_ram/clk``
     - 100.0
     - 101.8
     - +1.8
     - pass
     - 55.0
     - 64.0
     - +9.0
     - pass
   * - ``u_history_ram3.u_ram/clk``
     - 100.0
     - 99.6
     - -0.4
     - pass
     - 55.0
     - 64.0
     - +9.0
     - pass

In run top-rel143, 8 of 8 pins are within the plan at SS, 8 at FF, and 8 at both corners, so the schedule is met.

.. built offsets end

In run top-route7 the hook padded every SRAM to 99.9 to 102.5 ps early at SS with placement parasitics, and the
extraction gave 82.5 to 84.8 ps at the macros of lanes 0 and 1 and 66.0 to 68.9 ps at those of lanes 2 and 3. In
runs top-route4 and top-route5 the extracted offsets also came out up to 45 ps short of the hook's, by amounts that
differed from one SRAM to the next and from run to run, and a first global route read the SRAM branch's wires far
longer than the extraction did. Run top-route8 therefore built every branch 25 ps early (123.4 to 129.5 ps with
placement parasitics), which the extraction turned into 111.1 to 113.9 ps at SS and 75.2 to 77.5 ps at FF for the
western macros and 94.9 to 97.1 ps and 56.9 to 58.3 ps for the eastern. The ECO stage swapped the gate and the pad
beside it to RVT on each western branch, which moved those macros to 86.4 to 89.2 ps at SS and 67.9 to 70.2 ps at FF.
Release 1.3's ECO rerouted 71 clock nets beside its patched nets, and the SRAM offset stage, run again on its result,
measured the western macros at 86.9 to 89.6 ps at SS and 68.1 to 70.3 ps at FF and needed no swap (the table above,
run top-rel13).
The western macros' offsets shrink less from SS to FF than the eastern (FF at 0.68 of SS against 0.60 before the
swap). Their branches hold less wire than the register tree (30 to 32 ps of their delay at SS, against 43 ps for
the registers and 46 to 47 ps for the eastern branches), and wire delay does not shrink at FF as cell delay does. A
swap to RVT takes about three times as much off the SS offset as off the FF one, so the stage cannot bring both
corners of those macros closer to the plan than this; matching their wire to the register tree's is the stage's
metal form, which was not needed here.
