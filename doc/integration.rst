Alzey-QRD integration notes
===========================

``qrd_top`` is delivered to the chip as one hard block in ASAP7. It holds four copies of the hardened lane
``qrd_lane`` in a row along its south edge, each with its kernel and history SRAM above it, and the top's own logic
between and around them. It is routed on M1 to M7 and takes its supplies on M7. Its function, packets and registers
are given in *Alzey-QRD interface*. These notes give what the chip needs to place, connect, clock, reset, test and
power it.

Both levels of release 1.4.3 give SIGNOFF PASS (runs lane-rel143 and top-rel143), and release 1.4.3 meets every
target of its own (*Alzey-QRD*, section Status). The generated tables and the hand-off views come from runs
top-rel143 and lane-rel143; the typed tables under Measured figures are still those of release 1.3 (runs top-rel13
and lane-rel13), and each table names its run. The tables that say they are
generated are written by ``make outline-table`` and ``make offset-table`` (flow/common/offsets.mk) from a run's DEF
and flat timing, and the few tables that are typed in say which run and report each figure comes from.
Every figure of the top rests in part on the SRAMs' typical-only model (timing with a 10% derate, power as the model
and the specification state it), so all top timing, power and IR-drop figures are estimates.

Hand-off views
--------------

``make handoff`` writes the views of both levels into build/handoff/ from the routed databases and sign-off's
extraction, and reads each back once with the tool that will use it. The files last built come from release 1.4.3's
runs lane-rel143 and top-rel143, its build from a fresh clone (record *Release 1.4.3*), where all 25 read-backs
passed.
build/handoff/manifest.txt names the run, commit and checksum of each.

.. list-table::
   :header-rows: 1

   * - view
     - files of each level (``qrd_lane``, ``qrd_top``)
     - read back with
   * - layout, the lanes merged into the top, the SRAMs as empty cells
     - ``NAME.gds``
     - KLayout, every pin label against the abstract
   * - abstract
     - ``NAME.lef``
     - OpenROAD, against the netlist
   * - timing models, functional mode
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - OpenSTA, every pin against the netlist's ports, the supply pins against the abstract, the clocks against the
       mode's constraints, and the top's clock latency against flat timing
   * - timing models of the top, scan shift mode
     - ``qrd_top_shift_SS.lib``, ``qrd_top_shift_TT.lib``, ``qrd_top_shift_FF.lib``
     - as the functional models
   * - netlists, without and with physical-only cells and supplies
     - ``NAME.v``, ``NAME.pg.v``
     - OpenSTA and OpenROAD
   * - parasitics, one extraction under three corner names
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - OpenSTA, with the constraints
   * - constraints, both modes, each corner, with every budget and latency written as a number
     - ``NAME_func_SS.sdc`` and the rest
     - OpenSTA, the slack of every port and group against the project's constraints

Each top model rests in part on the SRAMs' typical-only model, so its figures through an SRAM are estimates.

Timing models
-------------

Every model is written by OpenROAD's ``write_timing_model``, one corner and mode to a session, from the routed
database with sign-off's parasitics and the hand-off constraints of its mode without their driving cells. The
functional models hold ``scan_mode`` at 0 and leave ``scan_en`` free, so they also carry the chains' arcs. The top's
shift models hold ``scan_mode`` and ``scan_en`` at 1, as the shift constraints do, and every arc in them is timed
from ``scan_clk``. The lane has no shift model of its own, since the top is its only user.

``write_timing_model`` cannot write three things that the chip needs, so ``make handoff`` rewrites its output:

* It gives the input pins no ``max_transition``. The lane's model gives each input pin 250 ps, the limit that the
  top was built and signed off against (*Alzey-QRD specification*, section Cell mix and repair).
* It writes ``VDD`` and ``VSS`` as plain input pins. They become ``pg_pin`` groups with ``pg_type``
  ``primary_power`` and ``primary_ground``, taken from the database's supply nets, which are also the ``USE POWER``
  and ``USE GROUND`` pins of the abstract. Every signal pin gets ``related_power_pin`` and ``related_ground_pin``,
  and the library gets a ``voltage_map`` at the corner's supply voltage.
* Its clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) of the top leave out the lanes' own
  trees. Where a lane's clock pin is the earliest or latest that they see, as on every ``adc_clkN`` and on
  ``scan_clk`` in shift, they end at that pin. The top's arcs are replaced by the flat
  latency from each clock pin to every register and SRAM, the lanes' registers included. OpenSTA measures it on the
  hand-off netlists and parasitics of both levels, under the model's own constraints and without derates, which is
  how ``write_timing_model`` gives its arcs. Note that a reader with ideal clocks takes the latest of them off every
  arc from a clock to an output.

No tool on the build machine checks these against the abstract or the flat design, so the read-back stands in.
OpenSTA reads each model, and its ``pg_pin`` types must match the ``USE`` of the abstract's supply pins as OpenROAD
reads the LEF. OpenSTA keeps no related supply pin that a script can read, so the read-back reads the pin groups of
the file itself and requires both related pins on every signal pin. It also requires the model's clock pins to be
exactly the clocks of its mode's constraints, with setup, hold and clock-to-output arcs on every scan port, and the
top's clock latency as OpenSTA reports it from the model to equal the flat figures within 0.01 ps. ``make
handoff-bad`` shows each of these refusing a broken model: a lane model whose ``VDD`` is a plain pin, the top's
functional model given as its shift model, and the top's model with ``write_timing_model``'s own clock tree arcs.

Outline and pins
----------------

The pins follow the floorplan of *Alzey-QRD specification*, section Floorplan. Each converter's clock, reset and
bus enter the south edge under their own lane, so converter PHY N belongs right under lane N. The sequencer stream
enters the west edge and the decoder stream and outcome bus leave the east edge, all above the lanes. Clocks, resets,
mode pins and the scan ports are on the north edge. Every signal pin is a 0.024 by 0.084 um shape at the die edge, on
M5 on the north and south edges and on M4 on the east and west edges, and the chip reaches it on that layer from
outside.

.. outline begin (generated, do not edit)

Generated by ``make outline-table`` (``scripts/outline_table.py``) from the DEF of run top-rel143 (``6_final.def``,
design ``qrd_top``). Coordinates are in um from the die's lower left corner, and a pin's position is the centre of its
shape.

.. list-table::
   :header-rows: 1

   * - outline
     - value
   * - die, width x height
     - 306.720 x 244.110 um
   * - die area
     - 74,873.4 um2

Signal pins (396), by interface:

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - direction
     - count
     - side
     - layer
     - along the edge
   * - sequencer stream
     - ``seq_data[63:0]``, ``seq_last``, ``seq_ready``, ``seq_valid``
     - in, out
     - 67
     - west
     - M4
     - 149.100 to 155.436
   * - decoder stream
     - ``dec_data[63:0]``, ``dec_last``, ``dec_ready``, ``dec_valid``
     - in, out
     - 67
     - east
     - M4
     - 149.100 to 156.684
   * - outcome bus
     - ``outcome_data[11:0]``, ``outcome_valid``
     - out
     - 13
     - east
     - M4
     - 149.484 to 156.108
   * - converter 0
     - ``adc_clk0``, ``adc_data0[47:0]``, ``adc_rst_n0``
     - in
     - 50
     - south
     - M5
     - 18.252 to 65.484
   * - converter 1
     - ``adc_clk1``, ``adc_data1[47:0]``, ``adc_rst_n1``
     - in
     - 50
     - south
     - M5
     - 93.036 to 140.268
   * - converter 2
     - ``adc_clk2``, ``adc_data2[47:0]``, ``adc_rst_n2``
     - in
     - 50
     - south
     - M5
     - 167.724 to 214.956
   * - converter 3
     - ``adc_clk3``, ``adc_data3[47:0]``, ``adc_rst_n3``
     - in
     - 50
     - south
     - M5
     - 242.508 to 289.740
   * - clocks, reset and test
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 5
     - north
     - M5
     - 153.228 to 286.668
   * - scan chains
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - 44
     - north
     - M5
     - 70.764 to 305.868

Clock, reset and mode pins:

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - layer
     - x
     - y
   * - ``adc_clk0``
     - south
     - M5
     - 40.716
     - 0.042
   * - ``adc_clk1``
     - south
     - M5
     - 115.500
     - 0.042
   * - ``adc_clk2``
     - south
     - M5
     - 190.188
     - 0.042
   * - ``adc_clk3``
     - south
     - M5
     - 264.972
     - 0.042
   * - ``adc_rst_n0``
     - south
     - M5
     - 41.676
     - 0.042
   * - ``adc_rst_n1``
     - south
     - M5
     - 116.460
     - 0.042
   * - ``adc_rst_n2``
     - south
     - M5
     - 191.148
     - 0.042
   * - ``adc_rst_n3``
     - south
     - M5
     - 265.932
     - 0.042
   * - ``core_clk``
     - north
     - M5
     - 153.228
     - 244.068
   * - ``core_rst_n``
     - north
     - M5
     - 248.268
     - 244.068
   * - ``scan_clk``
     - north
     - M5
     - 265.164
     - 244.068
   * - ``scan_en``
     - north
     - M5
     - 286.668
     - 244.068
   * - ``scan_mode``
     - north
     - M5
     - 286.572
     - 244.068

Supply pins:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - shapes
     - width
     - pitch
     - x
     - y
   * - ``VDD``
     - M7
     - 28
     - 0.544
     - 10.800
     - 3.448 to 295.592
     - 1.071 to 243.009
   * - ``VDD``
     - M7
     - 1
     - 0.544
     - \-
     - 301.312 to 301.856
     - 16.616 to 146.504
   * - ``VSS``
     - M7
     - 29
     - 0.544
     - 10.800
     - 2.808 to 305.752
     - 1.071 to 243.009

The top's own wiring uses M1 to M7 for signals and M1 to M7 for the supplies.

The DEF has no BLOCKAGES section: no placement or routing blockage stands inside the block.

.. outline end

The outline and pins above are those of release 1.4.3 (run top-rel143), the same as releases 1.4 to 1.4.2.
Release 1.4 shrank the die with its lane, by the rule of *Alzey-QRD specification*, section Floorplan: its lane is 66.96 by 133.92 um, every lane
origin is a multiple of 0.432 um, and the edge strips and lane gaps are 7.776 um, which gives a die of 306.720 by
244.110 um. The channels and the SRAM pin strips are kept free by cutting the rows there, so the block holds no
placement blockages; release 1.3's hard channel and soft strip blockages are gone. The pins keep their sides, and each
converter's pins stay under their lane.

The chip must treat M1 to M7 as taken over the whole outline, since the lanes route up to M6 and the top up to M7,
and route across the block on M8 and M9 only. Coupling between such wires and the block's M7 wires was not analysed.

Power connection
----------------

``VDD`` and ``VSS`` are vertical M7 straps that run over the whole height of the block, in pairs 0.64 um apart from
centre to centre, one pair every 10.8 um. In release 1.3 (run top-rel13) one extra, shorter shape of each net stands
over a channel between two lanes. The chip's grid must join them from M8, with horizontal straps across the block and
M7 to M8 vias at every crossing.
The block's IR-drop analysis fed each M7 shape at an ideal supply along its whole length, so its figures hold for a
chip grid that joins every shape at regular intervals over its height. A sparser join adds a drop along the M7 straps
that was not analysed. Inside, the top joins each lane's M6 supply pins from M7 and each SRAM's M4 supply pins from M5.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
     - reaches
   * - ``core_clk``
     - 1.0 GHz
     - chip PLL
     - the top's registers, the eight SRAMs and the core domain of every lane
   * - ``adc_clk0`` to ``adc_clk3``
     - 500 MHz
     - converter PHY N, frequency-locked to half of ``core_clk``, any phase
     - the converter domain of lane N only
   * - ``scan_clk``
     - 100 MHz
     - tester
     - every register in test mode, in place of the other five

The table below gives each clock's insertion from its pin. The chip's ``core_clk`` tree must balance the registers
that talk to the sequencer stream, the decoder stream and the outcome bus against the block's registers, that is
against the pin plus the mean arrival given under the table, because the port budgets count from that mean. The
converter bus is timed against the ``adc_clkN`` pin itself, so the chip needs only to keep the bus and its clock in
their window at the pins (see Port budgets) and does not balance ``adc_clkN`` against anything. The early clocks of
the SRAMs are internal and are given in *Alzey-QRD offset schedule*.

.. clock insertion begin (generated, do not edit)

Generated by ``make offset-table`` (``scripts/offset_table.py``) from the flat clock reports of run top-rel143 (commit
b769377). Arrivals are late, with the 5% derate, in ps from the loads of the clock pin.

.. list-table::
   :header-rows: 1

   * - clock pin
     - reaches
     - registers
     - SS min / mean / max
     - FF min / mean / max
   * - ``core_clk``
     - top registers
     - 2,410
     - 523.3 / 540.4 / 569.6
     - 311.9 / 322.3 / 352.3
   * - ``core_clk``
     - registers of the four lanes
     - 15,500
     - 499.4 / 529.9 / 553.6
     - 295.2 / 321.1 / 341.8
   * - ``adc_clk0``
     - registers of lane 0
     - 462
     - 142.6 / 144.9 / 147.5
     - 79.2 / 81.3 / 83.7
   * - ``adc_clk1``
     - registers of lane 1
     - 462
     - 142.3 / 144.6 / 147.3
     - 79.0 / 81.1 / 83.6
   * - ``adc_clk2``
     - registers of lane 2
     - 462
     - 142.9 / 145.2 / 147.8
     - 79.3 / 81.5 / 83.9
   * - ``adc_clk3``
     - registers of lane 3
     - 462
     - 142.4 / 144.7 / 147.3
     - 79.0 / 81.2 / 83.6

The port budgets count from the mean arrival at the top's ``core_clk`` registers, each taken midway between early and
late. In run top-rel143 that is 532.4 ps at SS and 316.9 ps at FF after the edge at the modelled BUFx4 driver of the
pin, which itself takes 28.0 and 15.0 ps to reach the pin's loads.

.. clock insertion end

A clock mux sits right behind each of the five functional clock pins and selects ``scan_clk`` while ``scan_mode``
is high. In test mode ``scan_clk`` reaches the top's tree through the ``core_clk`` mux, and each converter mux takes
it from its lane's own branch, so the ``adc_clkN`` and ``core_clk`` pins are ignored. The muxes are plain
combinational selects, so ``scan_mode`` may change only while every clock of the block is stopped. The clock gates
pass the clock while ``scan_en`` is high, which also clocks the SRAMs during shift, so the kernel and history memories
must be loaded again after a scan test (*Alzey-QRD specification*, section Modes and scan). The flat timing does not
report a ``scan_clk`` insertion from the pin. The sign-off run gives its mean arrival at the top's registers (see
Measured figures).

Modes and resets
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - timed
   * - functional
     - 0
     - 0
     - ``core_clk``, ``adc_clk0`` to ``adc_clk3``
     - yes, mode ``func``
   * - scan shift
     - 1
     - 1
     - ``scan_clk``
     - yes, mode ``shift``
   * - scan capture
     - 1
     - 0
     - ``scan_clk``
     - no

``scan_mode`` is static. ``scan_en`` is held constant in both timed modes, so its own changes are not timed, and the
tester must let it settle before the next ``scan_clk`` edge. Capture is not constrained and was not timed.

The resets are ``core_rst_n`` and ``adc_rst_n0`` to ``adc_rst_n3``, active low. Each may be asserted at any time,
with no relation to any clock, and is released inside the block through a two-flop synchronizer in each domain that
it resets. The releases may come in any order. What each reset clears, and what follows its release, is given in
*Alzey-QRD interface*, section Resets, and *Alzey-QRD specification*, section Resets. A reset pulse may hold no clock
edge at all, but it must stay low for longer than the minimum pulse width that the kit's Liberty gives for the
synchronizers' asynchronous-reset flop (``DFFASRHQNx1``), which at SS is 35 ps at a 5 ps input slew, 81 ps at 80 ps
and 161 ps at 160 ps. Sign-off does not check this width. A domain whose clock is stopped is reset when its clock
starts again. The chip should keep every ``adc_clkN`` running across a core reset. A
converter clock that is stopped across a core reset has its write side reset when it comes back, however late, and
a lane whose converter clock never comes back has its windows marked (testbench run ``clock_stop``). In test mode the
reset synchronizers pass the pins straight through, and the tester holds the resets while shifting.

After every release of ``core_rst_n`` both streams restart by the rules of *Alzey-QRD interface*, sections Sequencer
packets and Decoder packets:

* The sequencer must send a one-beat NOP as its first packet, because the receiver discards beats up to and
  including the first ``seq_last`` after the release.
* The decoder receives a TERMINATOR and then a MARKER before anything else, and must discard the packet that ends
  right before a MARKER.

The cycle at which ``seq_ready`` and ``dec_valid`` first rise after a release is given in *Alzey-QRD interface*,
section Resets. The chip's logic should follow the handshakes rather than count cycles from the release.

Port budgets
------------

Budgets count from the mean ``core_clk`` arrival at the block's registers (see Clocks), or in shift from the mean
``scan_clk`` arrival, except the converter buses, which count from the ``adc_clkN`` edge at its pin. An input must be
valid at the pin by the latest arrival and may change no earlier than the earliest change. For an output, the chip's
path from the pin to its capturing register, with its setup and its clock's offset from the same reference, may take
up to the budget, and its hold requirement from that reference must be 0 ps or less. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving every input, clocks included, and 5 fF on every output. The chip must drive the pins at
least as strongly and buffer any larger load near the pins.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - reference
     - inputs, latest arrival and earliest change
     - outputs, chip path and chip hold
   * - ``seq_valid``, ``seq_data``, ``seq_last``, ``seq_ready``
     - functional
     - ``core_clk`` mean
     - 450 ps, 0 ps
     - 450 ps, 0 ps
   * - ``dec_ready``, ``dec_valid``, ``dec_data``, ``dec_last``
     - functional
     - ``core_clk`` mean
     - 500 ps, 0 ps
     - 500 ps, 0 ps
   * - ``outcome_valid``, ``outcome_data``
     - functional
     - ``core_clk`` mean
     - \-
     - 550 ps, 0 ps
   * - ``adc_dataN``
     - functional
     - ``adc_clkN`` pin
     - 900 ps after the launching edge, 200 ps after the capturing edge
     - \-
   * - ``scan_in``, ``scan_out`` (idle)
     - functional
     - ``core_clk`` mean, or ``adc_clkN`` for bits 6 + 5N
     - 450 ps, 0 ps
     - 450 ps, 0 ps
   * - ``scan_in``, ``scan_out`` and every functional port
     - shift
     - ``scan_clk`` mean
     - 4.0 ns, 0 ps
     - 4.0 ns, 0 ps
   * - ``core_rst_n``, ``adc_rst_nN``
     - both
     - none
     - asynchronous
     - \-

The converter bus therefore must be valid at the pins from 1.1 ns before an ``adc_clkN`` edge to 0.2 ns after it.
The functional budgets and those of the scan ports in shift are the specification's limits. The budgets of ports that
are idle in a mode are the project's own. The results of run top-rel13 against them are under Measured figures.

Scan chains
-----------

There are 22 chains, all shifted by ``scan_clk`` at 100 MHz. No chain mixes functional clock domains. The top has
two chains and each lane five, of which the last holds the lane's converter domain. A chain that inverts delivers at
``scan_out`` the complement of the bits shifted in at ``scan_in``. Lengths and inversion come from ``make
scan-shift-top`` on the netlist of run top-rel13, which shifted a pattern through every chain. Lanes 0 to 3 have
identical chains.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` and ``scan_out`` bit
     - functional domain
     - flops
     - inverting
   * - top 0
     - 0
     - ``core_clk``
     - 1,186
     - no
   * - top 1
     - 1
     - ``core_clk``
     - 1,187
     - yes
   * - lane N, core 0
     - 2 + 5N
     - ``core_clk``
     - 1,102
     - no
   * - lane N, core 1
     - 3 + 5N
     - ``core_clk``
     - 1,103
     - yes
   * - lane N, core 2
     - 4 + 5N
     - ``core_clk``
     - 1,103
     - yes
   * - lane N, core 3
     - 5 + 5N
     - ``core_clk``
     - 1,103
     - yes
   * - lane N, converter
     - 6 + 5N
     - ``adc_clkN``
     - 460
     - no

The chains hold all 21,857 scan flops. The longest takes 1,187 shift cycles. The reset synchronizers and the SRAMs are
not in any chain.

Measured figures
----------------

Power is that of the sign-off's workload run (all four lanes integrating back to back) at TT in functional mode, and
the IR drop is static at that power. The drops of the lane and the top add, and the specification's limit is 3% of the
supply for each rail, shared 1% to the lane and 2% to the top. The drop in the chip's own grid up to the M7 pins comes
on top of these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run and report
   * - power of the block
     - 97.6 mW, estimate
     - top-rel13, sign-off ``power_mw``
   * - of which the four lanes
     - 63.5 mW (15.87 mW each)
     - lane-rel13, sign-off ``power_mw``
   * - of which the eight SRAMs
     - 25.8 mW, estimate: the kit's model and the 16 mW that the specification adds
     - top-rel13, sign-off ``macro_power_mw`` less the lanes
   * - of which the top's own cells
     - 8.3 mW
     - top-rel13, the rest of the total
   * - static IR drop, VDD
     - 0.659% (top 0.438%, lane 0.221%) of the 3% limit, under a quarter of it, estimate
     - top-rel13 and lane-rel13, sign-off ``ir``
   * - static IR drop, VSS
     - 0.660% (top 0.439%, lane 0.221%) of the 3% limit, estimate
     - top-rel13 and lane-rel13, sign-off ``ir``
   * - ``scan_clk`` mean arrival at the top's registers, shift
     - 553.8 ps SS, 416.2 ps TT, 337.4 ps FF, from the edge at the modelled pin driver
     - top-rel13, sign-off ``clock_arrival_scan_clk_shift_*_ns``
   * - setup at SS, functional
     - sign-off +22.0 ps on ``dec_ready`` into the decoder port slice. Flat with the lanes' netlists, +15.3 ps
       inside each lane (the lane's own sign-off gives +15.3 ps), and ``dec_ready`` is not among the flat report's
       worst paths
     - top-rel13, sign-off and ``make flat-timing``
   * - hold, functional
     - sign-off +28.0 ps SS, +7.1 ps FF. Flat with the lanes' netlists, +28.0 ps SS, +7.1 ps FF
     - top-rel13, sign-off and ``make flat-timing``
   * - hold, shift
     - sign-off +22.6 ps SS, +4.8 ps FF. Flat with the lanes' netlists, +22.6 ps SS, +4.8 ps FF (on ``seq_data[48]``),
       and the converter bus at +12.0 ps FF
     - top-rel13, sign-off and ``make flat-timing``
   * - converter bus hold, functional
     - +104.9 ps SS, +133.0 ps FF, flat
     - top-rel13, ``make flat-timing``
   * - ``core_clk`` insertion and skew over the top's and lanes' registers
     - 537.6 ps against 600, skew 76.5 ps against 100, at SS
     - top-rel13, ``make flat-timing``
   * - port skew at the port registers
     - 21.6 ps at SS against 50
     - top-rel13, sign-off ``clocks``

What was checked
----------------

The lane's whole sign-off passed (run lane-rel13), and so did its ``--release`` run. The top's ``--release`` run
on run top-rel13 passed: timing in both modes at every corner, slew, capacitance, the clock slew and port skew,
routing, DRC, LVS, equivalence, the power grid's connection, power, IR drop and the crossings. The project's own
scripts on the same run add the flat timing across the hierarchy, which passed in both modes at SS and FF, the clock
targets above and the offset schedule at both corners, which passed, a scan shift through all 22 chains, which
passed, and eqy's proof that the routed netlist of the top is equivalent to a synthesis of the fixed RTL, with the
scan controls held functional and the lanes and SRAMs as black boxes, which passed.

Not checked: timing in scan capture and of ``scan_en`` changes, the ``scan_clk`` insertion from the pin, dynamic IR
drop and current density, crosstalk on the block's wires and with the chip's wiring above it, and the chip-level
power connection. The SRAMs have only a typical model, so every figure that passes through them, and the block's
power and IR drop, are estimates.
