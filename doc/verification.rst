Alzey-QRD verification
======================

The top-level testbench ``qrd_tb`` (``tb/qrd_tb.sv``) drives every port of ``qrd_top`` and checks what comes
back against the Alzey-QRD interface document. It was written from that document alone, and it sees the design
only through its ports and through register reads on the sequencer stream.

Reference model and test data
-----------------------------

``model/qrd_model.py`` is a bit-exact model of the lane datapath (integration, score, outcome, tracking and
window marking), of the event former (references, pending counts and drops) and of the packets on both streams.
``model/gen_vectors.py`` uses it to write the bench's data into ``tests/cases/``: converter samples for every
lane, a 256-word kernel per lane, centroids and tone settings, and the model's scores, outcomes, final
centroids and accumulators for three scenarios. The generator is deterministic, so rerunning it gives the same
files.

.. list-table::
   :header-rows: 1

   * - scenario
     - window length
     - windows
     - purpose
   * - workload
     - 32
     - 48
     - sustained readout on all four lanes
   * - short
     - 16
     - 48
     - shortest windows, tracking between every pair of windows
   * - long
     - 256
     - 6
     - longest windows, unsaturated scores

Each window of a scenario holds every tone in one of its two states, and the score shift of each tone is the
smallest that leaves all of that scenario's scores unsaturated.

The bench carries its own copy of the model's arithmetic, because the samples that a window integrates depend
on the converter phase and on the ``late`` bit, which are known only while the run goes on. For a scenario
readout the bench starts the trigger at a planned edge and maps the converter stream so that window 0 of every
lane begins at the scenario's first sample pair. Its results are then compared with the reference model's as
well as with the design's, so the two models cannot drift apart unnoticed.

Sample alignment
----------------

After every reset the bench reads lane STATUS until the read side runs, takes the ``late`` bit, and places every
sample pair by the rule in Capture and alignment of the interface document: the pair of samples ``4k`` and ``4k+1``
is in the sample register after edge ``c_k + 4 + late``. A readout whose trigger is taken at edge T uses the pairs
after edges ``T + 5 + d`` onwards. FIRST_SAMPLE is read after readouts and compared with the pair that this rule
predicts, which checks the rule itself (review case R4).

Around a reset the interface document fixes which windows lack samples only up to the depth of the synchronizers.
The bench therefore sorts the sample-register edges of each lane into three kinds:

* known: up to one cycle before a reset is asserted, and again from the sixth converter word captured after
  the release. Windows made only of these edges must match the model exactly.
* lacking: from eight cycles after a reset is asserted to five cycles after the first core edge that comes
  2 ns after the release. Up to there a pair is either missing or from the first word written after the reset,
  which carries the mark bit. Windows that touch these edges must be marked, and the tracker must ignore them,
  which the bench sees in the scores that follow and in the centroids.
* the rest, where either answer is allowed. The reset runs place every window so that none falls only there,
  and the bench fails a run that does.

Decoder stream
--------------

Every beat is checked for the valid/ready rules, every packet for its length, its ``dec_last`` and the zero
bits outside its fields. EVENT packets are checked against the event rule with the outcome word that the
outcome bus carried in the same round, so a drop changes the next event's references and counts exactly as the
document states. Drops are judged against the queue depths: an event may be dropped only while eight earlier
events wait, and may be queued only while fewer do. A packet counts against its queue until its last beat is
sent, as the document says for readback, and a packet that leaves at the very edge where another one enters
may count either way. The document says only that scores enter their queue after the event, so the bench
allows them up to eight cycles. EVENT packets must not wait behind a packet of lower priority that starts two
cycles or more after the event was formed.

After every core reset the first two beats must be exactly a TERMINATOR and a MARKER, and beats that were
already sent of a packet cut by the reset are discarded, as a decoder would. ``seq_ready``, ``dec_valid`` and
``outcome_valid`` must be low while ``core_rst_n`` is low, from the assertion itself, and ``seq_ready`` must
stay high from its rise until the next core reset, because the bench never sends more than one beat a cycle.

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The sign-off tool adds
``+period_ns=1``. A watchdog ends a run after 150,000 cycles, and a run stops after 30 errors.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review cases
   * - ``workload``
     - Four sweeps of the converter phases (16 phases in steps of 0.125 ns, none a multiple of 0.5 ns from a
       core edge), each with converter resets, fresh centroids and a 48-window readout on all lanes, with trigger
       delays spread by up to 3. Every outcome, score, event, final centroid and accumulator is checked against
       the model, and FIRST_SAMPLE, STATUS and the rounds L cycles apart. Prints ``FIGURE lane_gsps`` and
       ``FIGURE event_latency_ns`` and fails below 2 samples per ns or above 28 ns.
     - R4, R9, R12, second review 5
   * - ``windows``
     - 48 windows of 16 cycles with tracking on every lane and 6 windows of 256 cycles on two lanes, all scores
       unsaturated and equal to the model's. C0_I is read during tracking and the other three centroid words
       fourteen windows later, and the four must be one state of the tracker. Centroids, tone settings, accumulators
       and history are read back.
     - R8, R10, R12
   * - ``config``
     - Register reset values, read-only and unlisted addresses, W1C bits, field widths, two writes in a row,
       kernel writes and reads, bad packets with the discard up to the next ``seq_last``, writes and kernel reads
       to a busy lane rejected while reads are served, and a kernel write, register write and trigger on
       consecutive beats right after a readout, at the trigger's fixed time. History of both readouts.
     - R2
   * - ``triggers``
     - A second trigger one cycle after the first (rejected, counted, the running readout and the other lane's
       reference unchanged), mask 0, L below 16, delay spread 4 rejected, spread 3 accepted, a delay written on
       the beat before a trigger, single windows of 16 and 256 cycles, BUSY, ROUND and the counters.
     - R1, second review 5
   * - ``stall``
     - A read queued into a stalled decoder stream, three more reads rejected (one error packet dropped), and a
       trigger behind them at its fixed time. Scores dropped before events, the order of packets once the stall
       ends, per-lane references and counts after drops while the masks change, the pending count saturating at
       254 over 270 dropped rounds, lanes outside the mask keeping their history when the round index wraps,
       and history reads swept across the cycle in which a round is written.
     - R11, second review 2 and 3
   * - ``core_reset``
     - Core reset in mid-readout cutting a kernel write and a SCORES packet, and between packets. TERMINATOR and
       MARKER, the NOP in the first cycle after the reset, a complete packet after it taking effect, the first
       packet lost without a NOP, stray beats before the NOP, register values after reset, kernel and history
       kept, outputs low in the cycle of the assertion, and skewed release of core and converter resets with a
       trigger in the first cycle after a converter release.
     - R3, R5, second review 4 and 6
   * - ``adc_reset``
     - Each converter reset alone during a readout with tracking: a window cut by the reset and one that only
       refills (lane 0), whole windows in reset (lane 1), a readout triggered in the first cycle after the
       release (lane 2), all four reset together and released in the order 3, 1, 0, 2. Marked windows, tracking
       blocked for them, STATUS bits, the other lanes unaffected, register reads in the first cycle after a
       release. A lane that loses three converter words while idle must flag a fill error and start again.
     - R3, R6, second review 1

Review case R7, the converter bus hold time at the pins, is a timing check and is covered by sign-off timing,
not by this bench, which changes the converter bus a full nanosecond away from each capture edge.

Not covered
-----------

The counters are not driven to their saturation value of 65535. Scan shift is not simulated by this bench.
History writes and reads that meet in one cycle are checked only in that a read returns either the old or the
new word and never the old word after the new one, because the document does not fix the cycle of the write.

Running
-------

The data files are rebuilt with ``python3 model/gen_vectors.py``. The bench builds with Verilator from the RTL,
the memory models in ``rtl/sim/`` and behavioural models of the kit cells that the wrappers instantiate, which
are taken from the platform's ``verilog/stdcell`` directory at build time:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl rtl/qrd_pkg.sv rtl/*.sv rtl/sim/*.sv \
       tb/*.sv <kit cell models> --top-module qrd_tb
   obj_dir/Vqrd_tb +test=workload +period_ns=1

The bench's procedures are static methods of a class, because Verilator otherwise copies every task into each
place that calls it, and the design's inputs are driven only from module-level processes, because Verilator
does not re-evaluate the design after a write from class code.
