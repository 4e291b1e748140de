Alzey-QRD verification
======================

The top-level testbench ``qrd_tb`` (``tb/qrd_tb.sv``) drives every port of ``qrd_top`` and checks what comes
back against the Alzey-QRD interface document. It was written from that document alone, and it sees the design
only through its ports and through register reads on the sequencer stream.

Reference model and test data
-----------------------------

``model/qrd_model.py`` is a bit-exact model of the lane datapath (integration, score, outcome, tracking and
window marking), of the event former (references, pending counts, marked lanes and drops) and of the packets on
both streams. The number of tones is the model's ``TONES`` constant, 3 like the package. ``model/gen_vectors.py``
uses the model to write the bench's data into ``tests/cases/``: converter samples for every lane, a 256-word
kernel per lane, a 16-word kernel of small weights per lane, centroids and tone settings, and the model's
scores, outcomes, final centroids and accumulators for six scenarios. Kernel bits above the last tone hold
random data, which the design must store and read back but never integrate. The generator is deterministic, so
rerunning it gives the same files.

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
   * - close
     - 16
     - 48
     - the small-weight kernel with centroids a few LSB apart and no tracking, so that the score shifts are 0
       to 3 and the scores show the low bits of every product
   * - far
     - 16
     - 48
     - the small-weight kernel with centroids 8,192 to 16,383 LSB to either side of the middle and no
       tracking, so that both factors of each product span the bits around 2^13 to 2^15 at shifts of 13 to 15
   * - wide
     - 16
     - 48
     - the small-weight kernel with the centroids of every tone 2^28 to 2^31 LSB apart in I and in Q, of
       either sign, so that the high Booth digits of the difference count at shifts of 29 to 47. Two tones of
       each lane track, and their centroid pairs start 2^27 to 2^28 LSB off the middle, so that the other factor
       is large from the first window and the tracker changes the high digits from window to window

Each window of a scenario holds every tone in one of its two states, and the score shift of each tone is the
smallest that leaves all of that scenario's scores unsaturated.

The bench carries its own copy of the model's arithmetic, because the samples that a window integrates depend
on the converter phase and on the ``late`` bit, which are known only while the run goes on. For a scenario
readout the bench starts the trigger at a planned edge and maps the converter stream so that window 0 of every
lane begins at the scenario's first sample pair. Its results are then compared with the reference model's as
well as with the design's, so the two models cannot drift apart unnoticed.

Converter buses and sample alignment
------------------------------------

Each converter bus carries a word only in its stated window, from 0.9 ns after the launching edge to 0.2 ns
after the capturing edge, and the inverted word in between. A design that captured on any other edge would
integrate inverted samples.

After every reset the bench reads lane STATUS until the read side runs, takes the ``late`` bit, and places every
sample pair by the rule in Capture and alignment of the interface document: the pair of samples ``4k`` and ``4k+1``
is in the sample register after edge ``c_k + 4 + late``. A readout whose trigger is taken at edge T uses the pairs
after edges ``T + 5 + d`` onwards. FIRST_SAMPLE is read after readouts and compared with the pair that this rule
predicts, which checks the rule itself.

The rule counts ``c_k`` from the converter edge after the capture, which writes the word, so it needs a running
converter clock. Where the bench stops a converter clock, it takes a word as delivered only if that next edge came
before the stop. A converter clock may also stop across a core reset. Its write side is then reset when the clock
returns (*Alzey-QRD specification*, section Resets), and the read side must still wait for two new words, so no
fill error may follow. Until the clock returns every window of that lane lacks samples, however long the stop. The
write side's reset needs the core side's request, which crosses a synchronizer on the returning clock first, so the
bench counts the release three converter edges after the return.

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

A converter reset pulse that no core edge falls in leaves no lacking edge by this rule, because the lacking
stretch would end before it begins. Such a pulse must still restart the read side, and the first word after it
carries the mark bit, so some edge between the last known edge before the pulse and the first known edge after
it has no valid pair. Which edge that is depends on the synchronizers, so the bench marks a window only when it
covers that whole stretch. In ``adc_reset`` the pulses come 7 or 8 cycles into 32-cycle windows and the
stretch is 18 to 20 cycles long, so each of those windows covers it.

Decoder stream
--------------

Every beat is checked for the valid/ready rules, every packet for its length, its ``dec_last`` and the zero
bits outside its fields. The bench keeps each round's outcome word from the outcome bus and judges the EVENT and
SCORES packets in round order once the marks of that round's windows are known. A masked lane whose window is
marked must have event bits 0, a count of 0 and its bit set in the marked-lanes field of both packets, and it
keeps its reference and adds one to its pending count. A dropped event leaves every masked lane's reference
and adds one to its count. Scores are compared for every window that the bench knows exactly.

Drops are judged exactly against the queue depths. A packet holds its place until the edge after the one at which
its last beat leaves the port. A packet whose last beat leaves at the edge that forms a round therefore still
holds its place against that round's packets, and one that left an edge earlier has freed it. The EVENT and
SCORES packets of a round are offered to their queues at the edge that loads ``outcome_valid``. An event may be
dropped only while eight earlier events hold their places and must be queued otherwise, and the same holds for
scores with two. EVENT packets must not wait behind a packet of lower priority that starts two cycles or more
after the event was formed.

After every core reset the first two beats must be exactly a TERMINATOR and a MARKER, and beats that were
already sent of a packet cut by the reset are discarded, as a decoder would. ``seq_ready``, ``dec_valid`` and
``outcome_valid`` must be low while ``core_rst_n`` is low, from the assertion itself. ``seq_ready`` and
``dec_valid`` must rise at the third to sixth edge after the release, and ``seq_ready`` must then stay high
until the next core reset, because the bench never sends more than one beat a cycle.

Register timing
---------------

The bench counts request edges as *Alzey-QRD interface*, section Sequencer packets, gives them. A read accepted at
edge S acts at S + 2, takes or is refused the readback place there, and returns a top register's value after S + 1.
A BUSY read on the beat before a trigger must therefore return 0 and one on the beat after it 1, since BUSY rises at
the edge at which the trigger acts. A drop counter or sticky bit read accepted one edge before the round whose packet
is dropped must show the old value, and one accepted one edge after it the new value, since they change at the edge
after the drop. ``readback_edge`` checks the count with two ROUND reads during a readout. ROUND advances at the edge
that raises ``outcome_valid``, so a read formed at that edge must return the old index and one formed an edge later
the new one. The comment at the bench's BUSY check still says that BUSY rises at the edge that accepts a trigger,
while the check follows the interface's edge. The bench is locked, so the comment stays as it is.

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The sign-off tool adds
``+period_ns=1``. A watchdog ends a run after 150,000 cycles, and a run stops after 30 errors.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - Four sweeps of the converter phases (16 phases in steps of 0.125 ns, none a multiple of 0.5 ns from a
       core edge), each with converter resets, fresh centroids and a 48-window readout on all lanes, with trigger
       delays spread by up to 3. Every outcome, score, event, final centroid and accumulator is checked against
       the model, and FIRST_SAMPLE, STATUS and the rounds L cycles apart. Prints ``FIGURE lane_gsps`` and
       ``FIGURE event_latency_ns`` and fails below 2 samples per ns or above 28 ns.
   * - ``windows``
     - 48 windows of 16 cycles with tracking on every lane, 6 windows of 256 cycles on two lanes and the close,
       far and wide scenarios on every lane, all scores unsaturated and equal to the model's. C0_I is read during
       tracking and the other three centroid words fourteen windows later, and the four must be one state of the
       tracker. Centroids, tone settings, accumulators and history are read back.
   * - ``config``
     - Register reset values and the ID, read-only and unlisted addresses (the registers of a fourth tone
       among them), W1C bits, field widths, two writes in a row, TONE_CONFIG of every tone written before the
       centroids and ACC words of all tones and read back (and the centroids before TONE_CONFIG), the readback
       copy shared by the tones, kernel writes and reads of all 128 bits, bad packets with the discard up to the
       next ``seq_last`` and the ERROR unit field, writes and kernel reads to a busy lane rejected while reads
       are served, a write in the last window of a readout followed by a trigger in the cycle after its last
       round, and a kernel write, register write and trigger on consecutive beats right after a readout.
       History of the readouts.
   * - ``triggers``
     - A second trigger one cycle after the first (rejected, counted, the running readout and the other lane's
       reference unchanged). While busy, triggers that also have bad parameters or a delay spread report 0x01,
       a clear of TRIGGER_REJECTS on the beat before a rejected trigger leaves 1, and a kernel read of a busy
       lane meeting a full readback queue reports 0x02 alone. Mask 0, L below 16, 0x06 ahead of 0x05, every
       base delay from 0 to 12 with spreads of 3 and 4, a delay written on the beat before a trigger, single
       windows of 16 and 256 cycles, BUSY, ROUND and the counters.
   * - ``stall``
     - A read queued into a stalled decoder stream, three more reads rejected (one error packet dropped), and a
       trigger behind them at its fixed time. Scores dropped before events, the order of packets once the stall
       ends, per-lane references and counts after drops while the masks change, the pending count saturating at
       254 over 270 dropped rounds, lanes outside the mask keeping their history when the round index wraps,
       history reads swept across the cycle in which a round is written, and the edge at which the drop
       counters and sticky bits change.
   * - ``core_reset``
     - Core reset in mid-readout cutting a kernel write and a SCORES packet, and between packets. TERMINATOR and
       MARKER, the NOP in the first cycle after the reset, a complete packet after it taking effect, the first
       packet lost without a NOP, stray beats before the NOP, register values after reset, kernel and history
       kept, outputs low in the cycle of the assertion, skewed release of core and converter resets with a
       trigger in the first cycle after a converter release, and a trigger right after a core reset while lane
       0's converter reset is still held (marked windows, marked lanes in the events, no tracking).
   * - ``adc_reset``
     - Each converter reset alone during a readout with tracking: a window cut by the reset and one that only
       refills (lane 0), whole windows in reset (lane 1), a readout triggered in the first cycle after the
       release (lane 2), all four reset together and released in the order 3, 1, 0, 2. Marked windows, marked
       lanes in the events and their counts, tracking blocked for them, STATUS bits, the other lanes
       unaffected, register reads in the first cycle after a release. Four converter reset pulses on lane 3
       during a readout of 12 windows: 100 and 200 ps between a core edge and the next converter edge, 200 ps
       across a converter edge and 100 ps across a core edge. Each must mark exactly its own window, give a
       count of 2 in the next event and leave the other lanes, the centroids, TONE_CONFIG, ACC, FIRST_SAMPLE and
       DELAY as the model has them, and the windows after it must follow the alignment read from STATUS after
       the restart. Lanes 0 and 2 then move to lane 3's converter phase, and one 100 ps pulse between a core
       edge and the next converter edge on each of lanes 0 to 2 must mark exactly its own window. A lane that
       loses three converter words while idle must flag a fill error and start again. Lane 0's converter clock
       held low from the middle of a readout until after its end: the windows from the one whose last cycle is
       the first without a pair are marked, the others and the other lanes are exact, and STATUS shows the
       fill error. That last cycle is the only one of its window without a pair, and it would hold the first
       pair of a word. A STATUS read during the stop must show the read side still running with its ``late``
       bit. A converter reset after the clock returns and a readout on all lanes follow.
   * - ``reset_order``
     - A converter reset of lane 0 alone while idle, followed by core resets, then core resets alone released
       at both parities against the converter clocks, converter resets of lanes 0 and 2 released at both
       parities each followed by core resets at both parities, converter resets held across a core release,
       every converter clock stopped across a core reset and started again 9 to 11 cycles after its release
       with no fill error after it, and all converter resets released before the core in the order
       2, 0, 3, 1. After every reset a readout on all lanes checks the samples, FIRST_SAMPLE and STATUS.
   * - ``clock_stop``
     - One lane's converter clock stopped across a core reset, eleven words after a converter reset so that its
       old write pointer is far from 0, and started again 12 cycles (lane 1), 18 cycles (lane 2) and 200 cycles
       (lane 3) after the release. After each return STATUS must show the read side running with no fill error, and
       a readout on all lanes must be exact. While lane 3's clock is stopped its STATUS must show the read side not
       running and no fill error, and a readout on all lanes must mark both of its windows, leave its centroids
       alone and leave the other lanes exact. Eight pairs of core resets follow, the second released 5 to 8 cycles
       after the first while the first one's handshake is still under way, each followed by an exact readout on all
       lanes with no fill error. Last, lane 0's clock stops for good, and two readouts on all lanes must mark every
       window of lane 0 and count it in the marked lanes of the events, with its STATUS still not running and
       without a fill error.
   * - ``readback_edge``
     - A READBACK of ROUND waits at the port with ``dec_ready`` low until its last beat is let go at a planned
       edge X, which the bench confirms at the port. A top REG_READ of ID, a lane REG_READ of C0_I, a
       KERNEL_READ of a word written for the run and a HISTORY_READ of a round of the probe readout are each
       formed at X, X + 1 and X + 2, first with ``dec_ready`` held high and then with it high only on every
       second edge from X - 2. The read formed at X must give exactly one ERROR 0x03 with its unit and opcode,
       STATUS bit 2 and READBACK_REJECTS at 1, and no READBACK. The reads at X + 1 and X + 2 must give their
       READBACK with the exact header and data, no ERROR, and both registers at 0. Both are cleared after each
       case. A mismatch prints one ``BENCH FAIL`` line that names the kind, the unit, the edge and the
       ``dec_ready`` pattern. Two ROUND reads at a round's edge and one edge later check the formation edge
       first (see Register timing). The run came with release 1.3, as the ECO's test patch, and is now
       part of tb/. On the RTL of release 1.2 the eight reads formed at X + 1 are rejected, because the place
       is freed an edge late, and sign-off of release 1.3 keeps that RTL as a fault that the bench must catch.

Review cases
------------

Every case of *Alzey-QRD design review* that a bench can see is covered by a run and a check that fails
when the fix is missing. AR1 and AR2 rest on the benches of release 1.4 described further down.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - check
   * - R1
     - ``triggers``
     - trigger B one cycle after trigger A is rejected with 0x01 and counted, A's rounds are exact, and lane 2's
       next event counts one round
   * - R2
     - ``config``
     - writes and kernel reads to busy lanes are rejected with 0x02 and sticky bit 1 while ``seq_ready`` stays
       high, and a trigger that follows a rejected write into the cycle after the last round is taken at its
       planned edge and integrates from ``T + 5 + d``
   * - R3
     - ``core_reset``, ``adc_reset``, ``reset_order``
     - each reset alone in mid-readout, skewed releases, converter reset pulses of 100 and 200 ps, readouts and
       register reads in the first cycle after a release, and the sample alignment after every reset order
   * - R4
     - ``workload``, ``reset_order``
     - ``late`` and FIRST_SAMPLE against the alignment rule over 16 converter phases and after every reset
   * - R5
     - ``core_reset``
     - a reset in mid-packet on both streams, the discard up to the first ``seq_last``, TERMINATOR and MARKER,
       and the gated outputs low in the cycle of the assertion
   * - R6
     - ``adc_reset``
     - windows around a converter reset are marked and the centroids after tracking match the model
   * - R7
     - none
     - a timing check (flat timing of ``adc_data*`` at SS and FF and the insertion delay script). The bench
       only checks that words are captured inside their valid window
   * - R8
     - ``windows``
     - L = 16 and 256 and the close, far and wide scenarios, every score unsaturated and equal to the model's
   * - R9
     - ``workload``
     - ``event_latency_ns`` over the phase sweep and delay spreads up to 3, at most 28 ns
   * - R10
     - ``windows``, ``config``
     - centroids read during tracking form one state of the tracker, and the copy is shared by the tones
   * - R11
     - ``stall``
     - events after a long stall carry the covered rounds and XOR against the last sent outcomes
   * - R12
     - ``workload``, ``windows``
     - the first window of every readout is exact, which needs the integrator clock gate open in time
   * - S1
     - ``core_reset``, ``adc_reset``
     - a readout that starts while the read side waits after a reset has its first windows marked and not
       tracked
   * - S2
     - ``stall``
     - reads meeting a full readback queue are rejected with 0x03, and the trigger behind them is taken at its
       planned edge
   * - S3
     - ``stall``
     - counts of each lane after drops while the masks change (0x0003_0600 and 0x0300_0006)
   * - S4
     - ``core_reset``
     - a reset in the middle of a SCORES packet is followed by exactly a TERMINATOR and a MARKER
   * - S5
     - ``workload``, ``triggers``
     - latency at a delay spread of 3, and a spread of 4 rejected with 0x05 at every base delay
   * - S6
     - ``core_reset``
     - a NOP and a packet right after it in the first cycles of ``seq_ready``, and the first packet lost
       without a NOP
   * - A1
     - ``clock_stop``
     - no fill error after a converter clock returns 12, 18 or 200 cycles after a core release, the read side held
       and every window of that lane marked while the clock is stopped, and for good when it never returns
   * - AR1
     - ``qrd_readback_latency_tb``, ``workload``
     - with a READBACK or ERROR packet under way when a round's last result is due, at the worst converter phase and
       a delay spread of 3, ``readback_event_latency_ns`` is at most 28 ns, and every result comes within 9 cycles
       in the lane benches
   * - AR2
     - every run, ``pass_collision_tb``
     - the classifier's assertion that no two passes enter the shared multipliers in one cycle stays silent, and is
       seen to fire on a collision

The S1 case itself, a trigger right after a bare core reset, cannot be decided by the bench. The interface
document leaves the synchronizer depth open, so the first window after the NOP falls where either answer is
allowed. The bench covers the rule with the converter reset held across the core release instead.

Status by release
-----------------

Release 1.4 is bit-exact with release 1.3, and the bench, the model and its vectors are locked, so both releases run
the same bench. The lane's sign-off runs ``qrd_tb`` around the top's RTL, so run lane-r14 has also run every case of
the bench on release 1.4's top RTL, although the top itself has only been placed.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3, runs lane-rel13 and top-rel13 (commit 8973760)
     - release 1.4, run lane-r14 (commit 07308da)
   * - ``workload``
     - pass, ``lane_gsps`` 2.000, ``event_latency_ns`` 21.687
     - pass, ``event_latency_ns`` 21.7
   * - ``windows``, ``config``, ``triggers``, ``stall``, ``core_reset``, ``adc_reset``, ``reset_order``,
       ``clock_stop``
     - pass
     - pass
   * - ``readback_edge``
     - pass, in the sign-off of the ECO's configuration (run top-rel13)
     - pass

Each run simulates 3 to 10 us. The benches of release 1.4 were run by their make targets at the commits below.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - commit
   * - ``readback-latency``
     - ``BENCH PASS``, ``readback_event_latency_ns`` 26.940 against 28
     - 0751fe7
   * - ``readback-latency-bad``
     - ``BENCH FAIL`` (4 errors), each an event latency above 26.000 ns
     - 0751fe7
   * - ``lane-score``
     - ``BENCH PASS``, 946 windows and 2,838 scores, of which 1,440 saturated at shifts up to 17 and 957 above, and
       195 cases out of reach
     - 38ad252
   * - ``lane-score-bad``
     - ``BENCH FAIL`` at the limit of 20 errors, all on scores
     - 38ad252
   * - ``pass-collision``
     - silent with 3 results for 3 windows on the legal schedule, "two passes enter the shared multipliers" on the
       collision
     - b7155be

The lane's coverage and mutant checks passed in run lane-r14, whose record gives no figures for them (see Mutants of
the lane for the count at commit 38ad252).

For release 1.4 the following has not been run yet:

* the top's layout beyond placement (commit fbfb5b7), and so the top's sign-off
* the checks of ``make signoff-scripts`` (the four-state check, the scan shift, flat timing, the offset tables, the
  targets and the ECO steps' cases), at either level
* sign-off of either level with ``--record``. Run lane-r14's sign-off passed every check but the record, which compares
  its figures with runs/signoff.csv, still those of release 1.3, so the lane is not signed off
* the release build, ``make signoff`` in a fresh clone followed by ``--release`` at each level
* ``readback-latency`` and ``pass-collision`` on the RTL from commit 38ad252 on, which changed the classifier's fit
  check after the commits in the table above
* the top's coverage and mutant checks

The rest of this section comes from the development of release 1.0, whose RTL releases 1.1 and 1.2 kept. Release 1.3
added the readback slot fix.

``clock_stop`` was written before the change to the capture FIFO and failed on the frozen RTL with 9 errors, while
the other eight runs passed. Lanes 1 and 2 showed a fill error after their clocks returned 12 and 18 cycles after the
release, lane 3 showed a fill error while its clock was still stopped, and lane 0 showed one with its clock stopped
for good. Every failing check was STATUS bit 2. With the handshake every run passes.

The decoder port slice delays every event by one cycle, and ``event_latency_ns`` went from 19.812 ns to 21.687 ns
against the limit of 28 ns. *Alzey-QRD specification*, section Event latency, explains the other 0.875 ns. The
runs also simulate somewhat longer than before the slice and the handshake.

``reset_order`` first failed. The cause was in the bench: reading a lane's alignment again without a reset opened a
second span while the first stayed open, and the search from the oldest span then used the power-up alignment after
the next core reset. A lane read again now keeps its open span, and a new base closes the old one first. A trace of the
run showed every unmarked pair of every lane at ``c_k + 4 + late``.

Coverage and mutants come from the sign-off command's own checks. Before the fix of ``reset_order``, with the other
seven runs alone, coverage gave these figures.

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - required
   * - lines
     - 99.7 % (748 of 750)
     - 90 %
   * - branches
     - 99.4 % (314 of 316)
     - 90 %

With the reset handshake, ``clock_stop`` and the decoder port slice, that is on release 1.0's RTL, the top's check
gives 99.7 % of lines (774 of 776) and 99.4 % of branches (331 of 333). It misses the mark of a word lost to a full
FIFO (two lines and their branch) and the test-mode arm of the reset synchronizer's output select. The lane's check,
with the lane bench, misses the same points and gives 99.4 % of lines (344 of 346) and 98.5 % of branches (133 of 135).

Each new check against a mutant was first seen to fail on a copy of the RTL with that one change, and the other
runs passed on it. Then the sign-off command's check was run again.

Mutants of the top
~~~~~~~~~~~~~~~~~~

The mutant check of ``qrd_top`` puts each mutant into one instance, so a change to the lane's RTL sits in one lane
only. The counts below come from the RTL up to release 1.3. On the RTL of release 1.4.2 and later the draw is new,
and the check catches 30 of 30 and 19 of 20 with the benches of release 1.4.3 (``signoff run --only mutants`` in run
top-mut143, and the whole sign-off of run top-rel143); the survivor is the handshake's, mutant 104. Mutant 21 inverts the pin in the scan-mode arm of the
outcome port's reset synchronizer copy, which holds ``outcome_valid`` low in test mode. Case C of
``qrd_reset_edge_tb`` catches it (section Core resets with no clock edge, and in test mode); with the benches of
release 1.4.2, which drove no functional port in test mode, it survived (run top-r142d).

.. list-table::
   :header-rows: 1

   * - measure
     - before the pulses on lanes 0 to 2 and the stopped clocks
     - frozen RTL
     - with the reset handshake and the port slice
     - required
   * - mutants, all
     - 29 of 30
     - 30 of 30
     - 30 of 30
     - 26 of 30
   * - mutants, control
     - 19 of 20
     - 20 of 20
     - 19 of 20
     - 14 of 20

On the frozen RTL and now, the check sets one mutant aside and draws another in its place. It is a clock gate's
test enable stuck at 0, which shows only when scan enable rises (number 17 in the current draw). The port slice
leaves the counts as they were with the handshake alone, and the one survivor is still the handshake's mutant 106.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 11
     - first stage of lane 2's converter reset synchronizer never reset
     - ``adc_reset`` (pulse on lane 2)
   * - 107
     - lowest bit of lane 3's hold counter stuck at 1 after the increment (frozen RTL)
     - ``reset_order`` (converter clocks stopped across a core reset)
   * - 106
     - lane 2's read side released one cycle after the acknowledge rises instead of after it falls (with the
       reset handshake)
     - survives, moves only the cycle in which the read side leaves reset

Mutant 11 lets a raw ``adc_rst_n2`` pulse that falls between a core edge and the next converter edge, touching
neither, reset the write side alone, and an unmarked pair then comes out of order. The interface gives no least
width for the raw resets, so such a pulse is legal. ``adc_reset`` sent these pulses to lane 3 alone, and lane 2's
converter edges come only 62.5 ps after a core edge, which leaves no room for one. Lanes 0 and 2 now move to lane
3's phase, and lanes 0 to 2 get a 100 ps pulse each. With the change in lane 2 alone, ``adc_reset`` fails with
lane 2's outcomes, scores and centroids off the model, and the other seven runs pass.

Mutant 107 shortens the hold after a core reset from 16 counts to 9. With running converter clocks the cleared write
pointer reaches the core domain before even the short hold ends. A converter clock that is stopped during the core
reset resets the write side only when it returns, and a read side that leaves reset before the cleared pointer
arrives starts on the pointer from before the stop. It then finds a fill outside 1 to 3 and sets STATUS bit 2.
``reset_order`` now stops every converter clock about eight words after a converter reset, so that the old pointer
is far from 0, and starts them again 9 to 11 cycles after the first core edge that follows the release. We swept
that start on copies of the RTL, with all four clocks starting at the same time.

.. list-table::
   :header-rows: 1

   * - start, cycles after the release
     - design
     - lane mutant 96
     - top mutant 107
   * - 4.5
     - pass
     - pass
     - pass
   * - 6.5 to 7.5
     - pass
     - pass
     - fail
   * - 8 to 11.75
     - pass
     - fail
     - fail
   * - 12 to 40.5
     - fail
     - fail
     - fail

The sweep was taken on the frozen RTL. The handshake that replaced the hold counter takes mutants 96 and 107 out of
the draws, and ``clock_stop`` passes on it with a lane's clock back after 12, 18 and 200 cycles, or never.

Mutant 106 of the handshake's draw survives. Lane 2's read side then leaves reset once the acknowledge has risen and
the request has fallen, about 5 to 8 cycles before the acknowledge falls. The write side's cleared pointer has reached
the core domain by then, and the read side still waits for two words, so the FIFO stays whole and only the cycle in
which the read side starts moves. The interface leaves that cycle open, and the bench takes ``late`` from STATUS, so
no check at the ports can tell. A copy of the RTL with the change in all four lanes passed every run, the pairs of
core resets in ``clock_stop`` among them. We keep the wait for the falling acknowledge as margin against a
synchronizer that resolves a cycle late, and against a second core reset inside a handshake.

Mutants of the lane
~~~~~~~~~~~~~~~~~~~

The mutant check of ``qrd_lane`` changes the lane's RTL and runs this bench around the top, so each mutant sits in all
four lanes, and then the lane benches on a single lane. The counts and mutants below come from the RTL up to release
1.3, and release 1.4's draw is given at the end of this section. The first count came before the wide scenario, the
write order in ``config`` and the clock stop in ``adc_reset``.

.. list-table::
   :header-rows: 1

   * - measure
     - first
     - before the stopped clocks
     - ``qrd_tb`` alone
     - with ``qrd_lane_tb``
     - required
   * - mutants, all
     - 25 of 30
     - 27 of 30
     - 29 of 30
     - 30 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 18 of 20
     - 19 of 20
     - 20 of 20
     - 14 of 20

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 3
     - Booth negate flag of digit 13 of the centroid difference stuck at 1, tone 2
     - ``windows`` (wide)
   * - 26
     - one input of the digit-two decode of the centroid difference inverted, tone 0
     - ``windows`` (wide)
   * - 94
     - TONE_CONFIG of tone 1 written by a write to any register of tone 1
     - ``config``
   * - 95
     - converter reset synchronizer bypassed by its scan select
     - ``adc_reset`` (pulses on lane 3)
   * - 29
     - a read at a fill of 0 loads the sample-ok flag as if a word had been read
     - ``adc_reset`` (clock stop)
   * - 6
     - the capture FIFO's idle flag held at 1
     - ``adc_reset`` (STATUS during the clock stop)
   * - 96
     - reset value of the hold counter 4 instead of 0 (frozen RTL)
     - ``reset_order`` (converter clocks stopped across a core reset)
   * - 7
     - enable of the datapath clock gate held at 1
     - ``qrd_lane_tb``, ``gating``
   * - 101
     - registered ``ctl_valid`` held at 1
     - ``qrd_lane_tb``, ``control``

The close and far scenarios use differences below 2^16, so the high digits of the difference were always 0 or all
ones, and the earlier writes to a tone ended with its TONE_CONFIG, which hid a write that also landed there. For 3,
26 and 94 we built the bench against a copy of the RTL with that one change, made in lane 0's instance alone, which
is the harder case. Mutant 3 failed ``windows`` with 30 errors and 94 failed ``config`` with one (TONE_CONFIG of
tone 1 read back as the ACC_Q value written after it), and the other runs passed. The check does not say which digit
mutant 26 changes, so the copy took the digit from a plusarg. With the change in any one digit from 0 to 10 most
runs fail, from 11 to 15 only ``windows`` fails (3 errors at digit 14, 10 to 30 at the others), and with the change
in the top digit, 16, every run passes. The top digit of a sign-extended 33-bit difference never holds the patterns
that this change affects. Mutant 95 is caught by the short converter reset pulses on lane 3, which came into
``adc_reset`` after the earlier count. A copy with the change in all four lanes fails ``adc_reset`` without the
clock stop as well, and one with the change in lane 0 alone passes every run.

Mutant 29 survived the clock stop because of the bench. The clock stopped before the edge that writes the last word
it had captured, so window 3 lacked three pairs and not one. Of the two cycles that a missing word leaves empty, the
mutant turns only the first into a valid-looking pair, and the second still marked the window. The clock now stops
after that edge, window 3 lacks its last pair alone, and the mutant leaves the window unmarked (the event of that
round then shows no marked lane).

Mutant 6 lets a bad fill restart the read side during a readout as well. The windows of the clock stop are marked
either way, and the read side restarts anyway once the lane is idle, so only a STATUS read during the stop shows the
read side stopped. Mutant 96 of the frozen RTL's draw shortened the hold after a core reset to 12 counts and was
caught by the stopped clocks like top mutant 107.

The lane bench (section Lane testbench) catches the two mutants that ``qrd_tb`` misses, so the lane's check gives
30 of 30 and 20 of 20. A release counts ``qrd_tb`` alone, which still catches 29 and 19.

Mutant 7 clocks the weight, product and accumulator registers between readouts as well. Within a readout it makes
no difference, because the snapshot loads only in a window's last cycle and the accumulators start again at the
next ``ctl_first``. A window on the pins while ``ctl_arm`` is low shows it. The mutant integrates that window, and
the snapshot then takes its sums. The ``gating`` run fails with 13 errors, first the probe window's result scored
on the new sums and then ACC_I and ACC_Q of every tone.

Mutant 101 holds the registered ``ctl_valid`` at 1. It is equivalent inside ``qrd_top``, which raises
``ctl_first`` and ``ctl_last`` only together with ``ctl_valid``. In the ``control`` run it fails with 22 errors. A
stray ``ctl_last`` before the first window gives a result with no window to report, and the tracker moves the
centroids on it, which puts the later scores and centroids off the model. A stray ``ctl_first`` between readouts
makes FIRST_SAMPLE take the new samples, and the run ends with 11 results for 5 windows.

The lane bench catches both on the frozen RTL as well, where the ``ctl_valid`` mutant is number 103, and every
other mutant of either draw is caught too. Each failure above was repeated from the check's own command for that
mutant, and with no mutant every run passes.

Release 1.4's shared classifier changes the draw. At commit 38ad252, with ``qrd_tb`` and ``qrd_lane_tb`` alone, the
lane's check left mutant 20 alive, a stuck bit in the threshold mask of the classifier's fit check. The mask marks the
bits of the total from the score's sign bit up, which must all be equal for the score to fit, and the stuck bit shows
only at small score shifts. ``qrd_lane_score_tb`` (section Score shift and saturation) catches it, and with that bench
the lane's check gives 30 of 30 and 20 of 20. The check passed again in the lane's sign-off of run lane-r14.

Not covered
-----------

The counters are not driven to their saturation value of 65535. Scan shift is not simulated by this bench.
Every bench runs at three tones, so the four-tone schedule of the derivative is not simulated.
History writes and reads that meet in one cycle are checked only in that a read returns either the old or the
new word and never the old word after the new one, not against the edges of the write and the read that
*Alzey-QRD interface*, section History, gives. The bench sends no request to a lane within eight cycles before
its last round, so the edge at which a lane stops being busy is not checked. After a rejected trigger and a clear
of TRIGGER_REJECTS on the next beat the bench accepts 0 or 1, where the interface's edges leave 0. A read
rejected with 0x02 while the readback queue is full may or may not count in READBACK_REJECTS, so both are
accepted. ERROR packets for a unit above 4 are not checked for their unit field.

In ``readback_edge`` only the top REG_READ has its formation edge checked on its own, through ROUND. The other
three kinds act at the same edge, but no register that they return changes at an edge that the ports show. The
READBACK held at the port is always a two-beat one, and the timing of the ERROR or READBACK that follows X is not
checked.

When a core reset is released while the write-side reset handshake of an earlier one is still under way, the read
side can leave reset for a cycle or two on the old acknowledge and enter it again when the new one arrives. A trace
of ``clock_stop`` with a probe on the FIFO's read-side reset showed this 16 times in its pairs of core resets, and the
readouts after them are exact, but the bench sees only the ports and does not check the short release itself.

Lane testbench
--------------

The top's bench can only drive the lane the way ``qrd_top`` does, so some of the lane's pins never see certain
inputs there. ``qrd_lane_tb`` (``tests/qrd_lane_tb.sv``) drives the pins of one ``qrd_lane`` directly and covers
the window control that the top never produces. These are ``ctl_first`` and ``ctl_last`` in cycles where
``ctl_valid`` is low, and window cycles while ``ctl_arm`` is low. It is an extra bench in the lane's sign-off
configuration. It therefore counts in the lane's coverage and mutant checks, but the bench check and a release
still rest on ``qrd_tb`` alone.

The converter bus carries the same two samples in both halves of every word. Every sample pair in the sample
register is then the same, so the bench needs no alignment rule. Each window gets its own random kernel words.
The bench computes the window's sums, scores, outcomes and centroid moves with the arithmetic in *Alzey-QRD
interface*, section Lane datapath. A result must come within 9 cycles after the weight register holds the
window's last cycle. A ``res_valid`` that has no window to report fails the run, and so does a missing result.
``cfg_rvalid`` must come exactly two cycles after each read request and at no other time. After each readout
the bench reads back ACC_I and ACC_Q of every tone, the centroids, TONE_CONFIG, FIRST_SAMPLE and STATUS. Each
run simulates 0.4 to 0.6 us and takes about 10 ms, against about 3 s for all the runs of ``qrd_tb``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``readout``
     - Six windows of 16 cycles, then three of 37 cycles on new samples, with tracking on tones 0 and 1 (k of 2
       and 5). Every result, the sums, centroids, TONE_CONFIG, FIRST_SAMPLE and STATUS against the model.
   * - ``gating``
     - After a readout, a 16-cycle window on the pins with ``ctl_arm`` low, then eight window cycles without
       ``ctl_first`` or ``ctl_last``, then a normal readout. ACC_I and ACC_Q must still hold the last real
       window's sums after each of the two, and the next readout must be exact.
   * - ``control``
     - ``ctl_first`` and ``ctl_last`` high with ``ctl_valid`` low in both cycles in which ``ctl_arm`` is high
       before the first window, in the cycle after the last ``ctl_valid``, and three times between readouts on
       new samples. No result may come from them, ACC_I and ACC_Q keep the last sums, FIRST_SAMPLE keeps the pair
       of the last readout's first window, and the results of both readouts are exact.

Two rules are the bench's reading of the documents, because the lane port table does not state them directly.

* A cycle with ``ctl_valid`` low is not a window cycle, so ``ctl_first`` and ``ctl_last`` in that cycle have no
  effect. The port table describes all three as window cycle control in the same cycle as the kernel word, and
  the kernel word is captured only where ``ctl_valid`` is high.
* The integrators are clock-gated between readouts (*Alzey-QRD specification*, section Integrator), so window
  control while ``ctl_arm`` is low cannot move the accumulators. No document says whether such a window gives a
  result. The bench accepts one, but it must be scored on the sums that the accumulators already held.
  Tracking is off in ``gating``, so a result of this kind moves no centroid.

A sentence in the lane port table for each rule would leave the bench nothing to infer.

Event latency with a packet under way
-------------------------------------

``qrd_readback_latency_tb`` (``tests/qrd_readback_latency_tb.sv``) covers review row AR1, the event latency when a
READBACK or ERROR packet is already under way as a round's last result comes in. It was written from *Alzey-QRD
specification*, section Event latency, and drives every port of ``qrd_top`` as ``qrd_tb`` does. Each readout runs the
short scenario (L = 16, 48 windows) on lanes 0 to 2 with delays 0, 3 and 1. The spread is then 3 cycles, and lane 0,
with the smallest delay, waits longest for each round. Lane 0's windows end on the second pair of a converter word.
Lane 3 stays idle, so that a KERNEL_READ of it returns a three-beat READBACK during the readout.

The converter edges come 0.01, 0.25, 0.5 and 0.75 ns after a core edge, each with ``late`` at 0 and at 1, and each
without and with 1.95 ns of wander (the converter clock runs 0.5% fast for 195 of its cycles). A converter reset gives
the same ``late`` every time at a given phase, so the bench moves the phase by five cycles while the lanes are busy
and lets the fill error restart the read side once they are idle, which gives the other value. In each case five kinds
of read are accepted 9 to 3 edges before the edge that forms the round: a top REG_READ, a lane REG_READ, a
HISTORY_READ, a KERNEL_READ of the idle lane, and a KERNEL_READ of a busy lane, which gives an ERROR.

A window's latency runs from the converter edge that captured the word of its last pair to the edge that puts the
event's second beat on the top outputs. Every EVENT and SCORES packet is checked against the model's outcomes, with the
references and counts kept per lane. With the stream free the event must follow its round at once, a packet under way
may delay it by at most 2 cycles, and no latency may exceed ``+limit_ns``. The bench prints
``FIGURE readback_event_latency_ns``, the worst over all cases.

The worst case is a three-beat kernel READBACK accepted 6 edges before the round, which delays the event by 2 cycles
and gives 26.940 ns at commit 0751fe7. Its (c_k - t_k) + late + wander is 2.99 + 1 + 1.95 = 5.94 ns, against the
6 ns of *Alzey-QRD specification*, section Event latency. Sign-off runs this
bench only in the top's coverage and mutant checks, so ``make readback-latency`` runs it in CI at 28 ns.
``make readback-latency-bad`` runs it at 26 ns, a cycle below the worst case, and requires it to fail on the latency
alone.

Case ``scores_hold`` (``+test=scores_hold``) holds SCORES packets back behind ERROR packets. All four lanes run one
readout of 400 windows at L = 16, with delays 0, 3, 3 and 3. ``adc_clk0`` rises 35 ps after a core edge, so c_k - t_k
is 2.965 ns, and before the trigger its period is shortened by 4 ps a cycle until its words are 2.9 ns older when read
at ``late`` 0 (``+late=0``) or 1.9 ns at ``late`` 1 (``+late=1``). Both keep (c_k - t_k) + late + wander at 5.865 ns,
just inside the fill check, which lane 0's STATUS must show at the end. During the readout the sequencer sends bursts
of 3 to 14 one-beat packets, about one burst every 12 cycles: REG_READs of ROUND while the readback place is held
(ERROR 0x03), REG_WRITEs of TONE_CONFIG to a busy lane (ERROR 0x02) and unknown opcodes (ERROR 0x04). ERROR outranks
SCORES, so a round's SCORES packet often still waits when the next round's last result comes. The case fails if an
event leaves more than ``+limit_ns`` after its last sample or if no event was formed while a SCORES packet waited or
was being sent. The first 48 windows are checked against the model, the later events against the outcome bus, and
the drop counters and status registers are read back at the end.

At commit d787151 the case gives ``FIGURE scores_event_latency_ns`` 26.865 ns at both values of ``late``. Of the 400
events, 325 were formed while a SCORES packet waited and 26 while one was being sent, and 27 were delayed, by 2 cycles
at most. That is 2.965 + 2.9 + 5 + 7 + 4 + 3 + 2 ns, the budget of *Alzey-QRD specification*, section Event latency.
Release 1.4.1's RTL, whose arbiter started a SCORES packet just before a round, gives 28.865 ns with events 3 and 4
cycles late. ``make readback-latency`` runs the case at both values of ``late`` at 28 ns, and the top's sign-off
configuration runs it at ``late`` 0 as an extra bench of coverage and mutants. ``make readback-latency-bad`` runs it
on a copy of the RTL without the hold-back and requires it to fail on the latency.

Core resets with no clock edge, and in test mode
------------------------------------------------

``qrd_reset_edge_tb`` (``tests/qrd_reset_edge_tb.sv``) checks *Alzey-QRD interface*, section Resets, for a core reset
with no ``core_clk`` edge inside it, and for a core reset in test mode. It was written from the interface and drives every port of ``qrd_top``. In case A
``core_clk`` stops low, ``core_rst_n`` falls 2 to 6 ns after the last edge and rises 2 to 22 ns later, and the clock
returns 0.5 to 4 ns after the release (8 tries). In case B ``core_rst_n`` is low for 50 to 850 ps between two edges
(16 tries). The offsets are drawn from ``+seed``. Each try comes from one of four states: idle, a READBACK held at the
decoder port with ``dec_ready`` low, a TERMINATOR held there after an earlier reset, and the cycle after
``outcome_valid`` rose for a round. After the release the sequencer follows ``seq_ready`` alone and sends a NOP, a
REG_WRITE of DELAY0 = 1 and a REG_READ of DELAY0.

The bench checks that ``seq_ready`` and ``dec_valid`` first rise at the 3rd to 6th edge after the release, that
``outcome_valid`` stays low, that the decoder stream then carries exactly the TERMINATOR, the MARKER and the READBACK
of DELAY0 = 1, that a beat on offer is never withdrawn, and that ``seq_ready`` stays high once it has risen. At commit
d787151 ``seq_ready`` rises at edge 3 and ``dec_valid`` at edge 4 in all 24 tries, and the bench passes for seeds 1 to
9. On release 1.4.1's RTL it fails seven checks: the NOP is taken at edge 1 and lost, the REG_WRITE after it is
discarded, the old READBACK or TERMINATOR leaves at edge 1, and ``outcome_valid`` shows its old value at edge 1.
``make reset-edge`` runs it in CI, and the top's sign-off configuration runs it as an extra bench of coverage and
mutants. ``make reset-edge-bad`` takes the port synchronizer out of each of the three gates in a copy of the RTL and
requires the bench to fail on the four checks that follow from it.

Case C (8 tries, from the same four states) checks the test-mode paragraph of the same section. The bench stops
``core_clk`` and ``scan_clk`` low, raises ``scan_mode`` and then runs ``scan_clk`` at the core period with ``scan_en``
low. ``core_rst_n`` falls 0.3 of a cycle after an edge and is released 2 to 6 edges later. The bench requires the three
ports to be low at every edge inside the reset, ``seq_ready`` to rise at the first edge after the release and
``dec_valid`` at the second, the NOP to be taken at the second edge, the same decoder stream as in cases A and B, and
then a round: after a TRIGGER of lane 0, ``outcome_valid`` must rise within 200 edges, and the EVENT packet with the
same outcome word and the SCORES packet of lane 0 must follow. The bench passes on the current RTL, where lane 0's window
is marked since its converter domain runs at the core's rate. ``make reset-edge-test-bad`` holds ``outcome_valid``
low while ``scan_mode`` is high in a copy of the RTL and requires the bench to fail on the round in test mode.

The data outputs (``dec_data``, ``dec_last``, ``outcome_data``) keep their old values between the release and the
first edge, while their valids are low, which the handshake allows. The shortest pulses of case B are below the
minimum pulse width of the synchronizers' flops at SS (*Alzey-QRD integration notes*, section Modes and resets), so
there the bench shows the logic's behaviour and not a pulse that the chip may send.

Score shift and saturation
--------------------------

``qrd_lane_score_tb`` (``tests/qrd_lane_score_tb.sv``) drives the pins of one ``qrd_lane`` and checks the score shift
and saturation of *Alzey-QRD interface*, section Lane datapath, at every score shift from 0 to 63. Every converter word
carries the same sample pair, so the bench needs no alignment rule, and each window of 16 cycles gets a random kernel.
Tracking is off. The centroids of each tone are set so that p takes a chosen value for the window's sums, and at every
shift s the cases are:

* every bit below the score's sign bit one, and every bit zero
* both edges of the score range, from either side
* each higher bit j alone (2^j and -2^j - 1)
* wide patterns near 2^62 at the upper shifts
* a random value inside the range and one outside it

The cases are shuffled, so that every tone meets every kind. Every score and outcome is compared with the interface's
formula, and every result must come within 9 cycles of the window's last cycle. At L = 16, p reaches a little above
2^62, so no score saturates beyond shift 47, and cases that would need more are counted as out of reach.

At commit 38ad252 the run ``saturation`` checks 946 windows and 2,838 scores. It catches lane mutant 20, a stuck bit
in the threshold mask of the classifier's fit check, which shows only at small shifts and which the other benches
miss (see Mutants of the lane). The bench is an extra bench of the lane's sign-off configuration, which runs it in
coverage and mutants only, so ``make lane-score`` runs it in CI. ``make lane-score-bad`` runs it expecting scores
wrapped to 16 bits instead of saturated, and requires it to fail on scores alone.

Shared-multiplier assertion
---------------------------

The classifier carries an assertion that no two passes enter the shared multipliers in one cycle (review row AR2). It
reports an error that begins "two passes enter the shared multipliers" and fails any simulation in which it fires,
the locked bench's in Verilator as well. ``pass_collision_tb`` (``tests/pass_collision_tb.sv``) runs the classifier
alone in Icarus over three windows of 16 cycles and changes the centroids once in each. A change in cycle c after the
snapshot brings tone t's bias pass into cycle c + 3 + t. With the change in cycle 9, as the tracker makes it, the
assertion must stay silent and three results must come for three windows. With the change in cycle 11, tone 2's bias
pass meets the next window's first sum pass in cycle 16, and the assertion must fire. ``make pass-collision`` runs both
cases in CI. Every bench runs at three tones, so the assertion never sees the four-tone schedule.

In simulation the assertion checks only after the classifier has seen its first reset. In the top's gate-level runs
from a random power-up state (seeds 1 and 3 of every test, run top-r14e) the lanes' reset read released at the first
edges, before the top's reset synchronizer had been cleared, and the check fired on the pass registers' power-up bits.
Synthesis leaves assertions out and reads the check in its first form at its first lines, so the lane's netlist did not
change (runs lane-r14 and lane-rel14 are byte-equal). With it, the top's gate-level runs pass 20 of 20 (runs top-r14f
and top-rel14), and ``make pass-collision`` still sees the assertion fire on the collision. The case where a pass
collision comes before the first reset is not checked, since the pass registers hold no defined value then.

Project checks
--------------

The sign-off command runs ``qrd_tb`` and, in the coverage and mutant checks, the extra benches ``qrd_lane_tb``,
``qrd_lane_score_tb`` and ``qrd_readback_latency_tb``. CI runs its lock, design and bench checks, coverage, mutants and
the early check of each level. The project's own checks run from make, and each is seen to fail on a bad input, in a
target of its own or as a second case of the same target. CI runs the first group on every landing, and
``make signoff`` runs the rest through ``make signoff-scripts`` after both levels' sign-off.

.. list-table::
   :header-rows: 1

   * - targets
     - what is checked
     - bad input
     - run by
   * - ``floorplan-check``, ``floorplan-check-bad``
     - floorplan and scan targets of the placed lane and, once placed, the top: utilization, spare cells, pin sides and
       layers, lane row and grid, keep-out rows, unit columns, chains
     - tests/cases/lane_bad.def, a small lane that breaks every rule, each failure named
     - CI
   * - ``supply-check``, ``supply-check-bad``
     - supplies of the placed lane
     - the lane before its power grid
     - CI
   * - ``pass-collision``
     - the classifier's shared-multiplier assertion, silent on the legal schedule
     - a centroid change in cycle 11, on which the assertion must fire
     - CI
   * - ``readback-latency``, ``readback-latency-bad``
     - ``qrd_readback_latency_tb`` at 28 ns
     - a bound of 26 ns, which must fail on the latency alone
     - CI
   * - ``lane-score``, ``lane-score-bad``
     - ``qrd_lane_score_tb``
     - wrapped scores expected, which must fail on scores alone
     - CI
   * - ``xcheck``, ``xcheck-bad``
     - four-state simulation (Icarus) in which no control output is unknown after reset
     - the RTL without the reset of the arbiter's ``dec_valid`` register
     - ``make signoff``
   * - ``scan-shift-lane``, ``scan-shift-top``, ``scan-shift-bad``
     - a shift through every chain of the lane alone and of the flat top
     - a lane netlist with one scan input tied to its own scan enable, which must fail on that chain alone
     - ``make signoff``
   * - ``flat-timing``, ``flat-timing-bad``
     - flat timing of the top with its four lanes in both modes at SS and FF, the slew of every lane input at its
       first kit cell against the kit's limit, the clock targets from the top pins and the SRAM offsets against the
       schedule
     - a missing lane SPEF, a lane SPEF without one net, a lane netlist with a cell that no library has, a top
       netlist that leaves ``u_lane0``'s ``scan_en`` open, a top SPEF whose wires have 20 times their resistance,
       which must fail on the lane inputs' slew, and constraints that let ``adc_data0`` miss hold
     - ``make signoff``
   * - ``offset-table-bad``
     - the generator of the offset and clock insertion tables
     - an SS report without one kernel macro's line, and one judged against a plan of 90 ps
     - ``make signoff``
   * - ``targets-lane``, ``targets-top``, ``targets-bad``
     - area, cell-mix and IR-split targets
     - a lane with 20,000 hold buffers, 50,000 SLVT inverters and its die past the frozen outline, a top with its east
       lane moved 1 um, and a lane report that claims all of the 3% drop
     - ``make signoff``
   * - ``top-fix-bad``
     - the ECO's gate-level patch step
     - tests/cases/eco_bad_patch.tcl, which names a pin that the netlist lacks
     - ``make signoff``
   * - ``eco-slew-bad``
     - the ECO stage's slew step, whose report fails where a net that it cannot resize stays over the limit
     - the final top at a target and limit of 200 ps, which nets driven by the lanes' outputs exceed (its report
       failed with 80 nets over on run top-r14h)
     - ``make signoff`` from commit 244c770 on; release 1.4.1 (1aaf3a1) predates it
   * - ``eco-compare``, ``eco-compare-bad``
     - the list of what the SRAM offset stage changed on the routed top
     - a DEF without its NETS section
     - ``make signoff``
   * - ``equiv-routed``, ``equiv-bad``
     - eqy's proof that the final routed top is equivalent to the synthesis of rtl/, with the lanes and SRAMs as black
       boxes
     - the same netlist with its first NAND2 of synthesis changed to a NOR2, which must leave partitions unproved
     - ``make signoff``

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

The lane bench builds the same way from the lane's own RTL files (the list in ``designs/qrd_lane.json``) and the
kit's clock gate cell:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl rtl/qrd_pkg.sv <lane RTL files> \
       tests/qrd_lane_tb.sv <kit cell models> --top-module qrd_lane_tb
   obj_dir/Vqrd_lane_tb +test=gating +period_ns=1
