Alzey-QRD specification
=======================

Alzey-QRD turns the converter samples of four readout feedlines into qubit outcomes, scores and detection events. Each
feedline carries frequency-multiplexed readout tones, one for each qubit. The plan was four tones a feedline, 16 qubits an
instance and 128 on the control ASIC. The trial synthesis of four tones ran to more than twice the planned lane size, so
the design carries three, which the requirements accept: 12 qubits an instance and 96 on the ASIC. The block is built in ASAP7 for a 1.0 GHz core clock. Its top level
``qrd_top`` holds four copies of the hardened channel partition ``qrd_lane``, one for each feedline, and eight SRAM
macros, a kernel macro and a history macro for each lane. The ports, packets, registers and their timing are given in
*Alzey-QRD interface*. This document explains how the design produces them and how it is built. Figures that rest on the
SRAMs' typical-only model are estimates.

Function
--------

A readout starts with a TRIGGER packet on the sequencer stream, which names a lane mask, a window length L of 16 to
256 cycles and a number of windows. Each lane in the mask then integrates that many windows back to back. In each window
cycle the lane takes two 12-bit samples and multiplies each of them by a complex weight for each tone. The weights come
from the lane's kernel macro, one kernel word for each window cycle (96 of its 128 bits are used), and they hold the matched filter with the
tone's carrier already multiplied in. Demodulation and filtering are therefore one multiply and add per sample, tone and
component. At the end of a window the lane scores each tone's point (I, Q) against a two-state Gaussian model given by
two centroids, and the sign of the score is the outcome. The centroid of the chosen state then moves a set fraction of
the way toward the point, which lets the model follow slow drift of the readout resonators.

One window from each lane in the mask forms a round. The top collects a round's results into a 12-bit outcome word and
sends it to the pulse sequencer on the outcome bus. It writes each lane's three scores into that lane's history macro,
which keeps the last 256 rounds. It also XORs each lane's outcome bits with the outcome last sent for that lane, which
gives the detection events that the QEC decoder works from. Events, scores and readback data leave on the decoder
stream.

For example, a trigger with mask 0011, L = 64 and 8 windows makes lanes 0 and 1 integrate 8 windows of 128 samples each.
The pulse sequencer receives 8 outcome words, with the two lanes' tones in bits 0 to 5 and zeros in bits 6 to 11, and
the decoder receives 8 EVENT packets and 8 SCORES packets.

Each converter delivers four samples every 2 ns, which is 2 GS/s, and the lane consumes one pair of samples in each core
cycle while a readout runs. Windows therefore follow one another with no gap. Classification and tracking of a window
leave every tone's centroids and bias ready before the next window first uses them, even at the shortest window of
16 cycles, so no window waits for the one before it. The accumulators cannot
overflow, because a product of a 12-bit sample and an 8-bit weight is at most 2^11 x 2^7 = 2^18 in magnitude, a cycle
adds two of them, and 256 cycles give at most 2^27.

The number of tones per lane is the package parameter ``TONES``. It was planned at 4, with 3 accepted if the first
synthesis ran over the planned size. Four tones gave 60,155 cells a lane and three 46,019, against about 27,000 planned,
so ``TONES`` is 3 (the trial synthesis record in runs/ has both counts). Every width follows from it, and the macros
keep their sizes. Release 1.4 shares the classifier's multipliers and the tracker's arithmetic between the tones, which
shrinks the lane and changes nothing at its pins. A four-tone derivative is planned on the same structure with twice the
tracker units (see Four-tone schedule).

Triggers and the kernel read
----------------------------

The sequencer receiver executes one beat a cycle. When it accepts a TRIGGER beat at edge T, it checks the trigger in the
next cycle. The trigger is rejected, with an error packet and no other effect, if a lane is still busy, if the mask is 0
or L is below 16, or if the delays of the masked lanes spread over more than 3 cycles. An accepted trigger makes the
masked lanes busy until the event former has formed the readout's last round. Only one readout runs at a time. Two
readouts at once would mix in one outcome word, and the events would pair rounds that have nothing to do with each
other.

From then on each masked lane l follows a fixed schedule, set by its delay register DELAYl (value d). The table gives
the planned edges.

.. list-table::
   :header-rows: 1

   * - edge
     - what is loaded
   * - T
     - the trigger beat, in the receiver
   * - T + 1
     - the checked trigger
   * - T + 2 + d
     - ``ctl_arm`` of lane l, which opens the lane's integrator clock gate
   * - T + 3 + d
     - lane l's kernel address register (word 0) and the first stage of its window control
   * - T + 4 + d
     - address 0 in the kernel macro, whose clock comes about 100 ps early, and ``ctl_valid`` and ``ctl_first`` at the
       lane pins. The read data reaches the lane pins about 200 ps into the following cycle
   * - T + 5 + d
     - kernel word 0 in the weight register and the first sample pair of window 0 in the sample register
   * - T + 5 + d + a
     - window cycle a, with kernel word a mod L, for as many windows as the trigger asks

The kernel read takes exactly two cycles from the top's address register to the lane's weight register, with no register
between them. A third cycle would not fit in the five cycles from the trigger to the first window, which also hold the
check of the trigger and the early ``ctl_arm``. The window control (``ctl_valid``, ``ctl_first``, ``ctl_last``) is
registered twice in the top and reaches the lane in the same cycle as its kernel word. The address counts from 0 to
L - 1 and wraps with no gap, and ``ctl_arm`` stays high until the last ``ctl_valid``.

Nothing else on either stream can move this schedule. The receiver never waits on a lane's state or on a full output
queue, so ``seq_ready`` is high whenever the core domain is out of reset and a trigger is accepted in the cycle that the
sequencer presents it. The sequencer can therefore place a window on a chosen sample by the time at which it sends the
trigger and by the delay.

The delay register aligns kernel word 0 with the intended sample. The time from the lane pins to the sample register
depends on the converter's phase and takes one of two values, one cycle apart, after each reset. The lane shows which
one as ``late`` in its STATUS register, and FIRST_SAMPLE keeps the sample pair on which the last readout's first window
started. With these two the sequencer checks the alignment after a reset.

The delays of the lanes in one trigger may differ by at most 3 cycles, and a trigger with a wider spread is rejected
with error 0x05. A round is complete only when its last lane's result has arrived, so the lane with the smallest delay
waits for the one with the largest, and each cycle of spread adds a nanosecond to that lane's event latency. With 3
cycles the worst case stays within the 28 ns limit at three tones and reaches it at four (see Event latency). A spread
of 3 is also enough for alignment. Lanes that should start on samples taken at the same time need delays that differ by
the spread of their pins-to-sample times, which is at most about 2 cycles (up to 1 ns of converter phase and one cycle
of ``late``).

Lane pipeline
-------------

The lane has two clock domains. The converter domain on ``adc_clk`` holds the capture register and the write side of the
FIFO. Everything after the FIFO's read side runs on ``core_clk``. The table gives the stages with the planned edges. A
window cycle enters the weight and sample registers at edge W, and E is that edge for a window's last cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - capture
     - ``adc_clk`` edge t_k
     - registers word k (samples 4k to 4k+3) at the south pins
   * - FIFO write
     - ``adc_clk`` edge t_k + 2 ns
     - writes the word and its mark bit into one of 8 entries and advances the Gray write pointer
   * - synchronizer
     - c_k and c_k + 1
     - brings the write pointer into the core domain
   * - sample
     - c_k + 4 + late, c_k + 5 + late
     - holds samples 4k and 4k+1, then 4k+2 and 4k+3, beside the weights of one window cycle
   * - multiply
     - W + 1
     - registers 12 signed 12 x 8 products (3 tones, 2 samples, I and Q)
   * - accumulate
     - W + 2
     - adds both products of each tone and component to its 32-bit accumulator, or loads them on ``ctl_first``
   * - snapshot
     - E + 2
     - takes the adder outputs of the window's last cycle, so the next window starts at once
   * - classify
     - E + 3 + t to E + 5 + t for tone t
     - one pass of tone t on the shared multipliers: the rows of x . d, the running sum with the bias, then the
       shifted and saturated score and the outcome in the tone's score register
   * - result
     - E + 7, at four tones E + 8
     - registers ``res_valid``, ``res_outcome``, ``res_score`` and ``res_status`` of all tones to the top
   * - track
     - candidates from E + 2, written at E + 12, at four tones E + 10
     - moves the chosen centroid of each tone unless the window is marked or k is 0

The result comes T + 4 cycles after E for T tones, which at three tones is 2 cycles inside the bound of 9 that
*Alzey-QRD interface*, section Lane datapath, gives. The event latency then has 1 ns to spare at three tones and none at
four (see Event latency).

Capture, FIFO and sample
~~~~~~~~~~~~~~~~~~~~~~~~

The capture register takes the 48-bit bus at the lane's south pins, and the next ``adc_clk`` edge writes the word into
an 8-entry FIFO with a 49th mark bit. The write pointer, in Gray code, reaches the core domain through a two-flop
synchronizer. After either reset the read side waits until two words are in the FIFO and starts on the next even cycle
counted from the release of its reset. It then reads one word in every second cycle and passes its first pair to the
sample register in one cycle and its second pair in the next. This gives the relation in *Alzey-QRD interface*, section
Capture and alignment. With c_k the first core edge later than t_k + 2 ns, samples 4k and 4k+1 are in the sample
register after edge c_k + 4 + late. The 2 ns is the write on the converter edge after capture, and the four cycles are
the synchronizer's two, the wait for the second word and the read. ``late`` is 1 when the start had to wait for an even
cycle.

For example, if t_k falls 0.4 ns after a core edge, t_k + 2 ns falls 0.6 ns before the next one, and c_k comes 2.6 ns
after t_k. With ``late`` at 0, samples 4k and 4k+1 then reach the sample register 6.6 ns after they were captured, and
samples 4k+2 and 4k+3 1 ns later.

The relation holds for the converter phase at which the read side started. That phase wanders slowly, while the read
side keeps its schedule, so the fill drifts. Before each read the read side checks the fill. A fill of 1 to 3 words is
normal. Outside that range the lane sets its sticky fill error, and while the lane is idle the read side starts again
as after a reset, which brings the fill back to two words and may change ``late``. A fill of 0 at a read gives no
samples.

The fill check bounds how far the phase can wander. Let e be the edge that loads samples 4k and 4k+1, at which word k
is read. Word k's pointer is written at t_k + 2 ns and leaves the synchronizer at c_k + 1, so a fill of at least 1 needs
e to be at least c_k + 2, which is later than t_k + 4 ns. Word k + 3 is written at t_k + 8 ns, and a fill of at most 3
needs its pointer not yet through, so e is at most the second core edge after t_k + 8 ns. That is earlier than
t_k + 10 ns unless a converter edge falls exactly on a core edge. At a start e - t_k lies in (6, 7] ns with ``late`` at
0 and in (7, 8] ns with ``late`` at 1. Within the fill check the arrival can therefore move by up to two words (4 ns)
from its start. With ``late`` at 0 it can move 3 to 4 ns toward older words and 2 to 3 ns toward younger ones, and with
``late`` at 1 the other way round.

We mark a window when any of its cycles lacked a valid sample pair, whatever the cause. The causes are either reset, the
wait for two words after it, a restart, a read from an empty FIFO, and a word that carries the mark bit. The write side
sets the mark bit on its first word after a reset of the write side and after a word was lost to a full FIFO. A rule
that marked only windows which read a marked word or an empty FIFO would miss a window that integrated during the wait
after a core reset, since that window meets neither. A marked window's result is still sent, with ``res_status`` set and
lane STATUS bit 3 raised, but its score and outcome mean nothing and the tracker leaves the centroids alone. Tracking
such windows would do real harm. With k = 4, 64 windows of zeros would shrink a centroid to (15/16)^64, about 0.016 of
its value.

Integrator
~~~~~~~~~~

The integrator array holds 12 multipliers and 6 accumulators. Each multiplier takes a signed 12-bit sample and a signed
8-bit weight, and its product is registered. Each accumulator adds two products to its value in one cycle, which is the
lane's only loop and its longest path (a carry-save stage, a 32-bit adder and the load multiplexer). At SS a cycle
leaves about 860 ps after clock-to-output (about 70 ps), setup (about 40 ps) and 30 ps of uncertainty. At 55 to 65 ps
for a loaded gate that is about 14 levels, which the accumulator fits with a fast adder. The multiplier fits as well,
with the 8-bit weight recoded into four partial products.

On ``ctl_last`` the adder outputs go into the snapshot register as well as the accumulators, and on the next
``ctl_first`` the accumulators are loaded with the new window's first products instead of adding them. The snapshot is
the value that ACC_I and ACC_Q return. The integrator's registers sit behind a clock gate that ``ctl_arm`` opens two
cycles before the first window and that closes after the readout's last snapshot.

Classifier and tracker
~~~~~~~~~~~~~~~~~~~~~~

The score and tracking arithmetic is given in *Alzey-QRD interface*, section Lane datapath. We compute p = (x - m) . d
as x . d + b, with the bias b = -(m . d). The bias depends only on the centroids, so it is computed whenever a centroid
changes, well before the next window, and no subtractor sits in front of a multiplier. Per window the classifier then
needs one product of the window sum with d for each component, followed by the bias, the shift and the saturation.
The sign of p gives the outcome.

The shift s brings p into 16 bits. p grows with the product of the point's distance from the midpoint and the distance
between the centroids, so long windows and strong tones need a large shift. For example, with L = 256 and a tone at
512 LSB the accumulators reach about 2^24 and p about 2^45. s = 31 then puts typical scores near 2^14, where s = 0 would
saturate all of them.

Classifier and tracker work once per window of at least 16 cycles, so the tones share their arithmetic. In release 1.3
each tone had its own Booth multiplier and its own tracker arithmetic, and they took 22,070 and 4,640 of the lane's
45,940 cells. Release 1.4 has two score multipliers and two tracker units for all three tones, planned at about 15,500
cells for the classifier, 3,200 for the tracker and 38,000 for the lane, to be set from its first synthesis. The
tracker shrinks less because its store of candidates (2T of 64 bits) stays. The function is bit-exact with release 1.3.

The classifier keeps these registers for each tone, and the passes on the shared multipliers read them in turn.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded
   * - difference d = c1 - c0, I and Q
     - 33 each
     - one cycle after a centroid write
   * - midpoint m = (c0 + c1) >>> 1, I and Q
     - 32 each
     - one cycle after a centroid write
   * - Booth digits of d, I and Q
     - 17 radix-4 digits each
     - two cycles after a centroid write
   * - bias b
     - 67
     - at the end of the tone's bias pass
   * - score and outcome, tones 0 to T - 2
     - 16 and 1
     - at the end of the tone's sum pass

There are two score multipliers, one for I and one for Q. Each takes a 32-bit operand and a tone's 17 Booth digits and
reduces the partial products to four rows. A pass takes one tone's I and Q operands in the same cycle. A sum pass
multiplies the window sums by the digits of d, and a bias pass multiplies the midpoints by the digits of -d, which are
the digits of d with their signs inverted. After the pass enters the multipliers it has three register stages:

1. Rows. Both multipliers' four rows are registered.
2. Running sum. The add step reduces the eight rows and the tone's bias to a carry-save pair. A bias pass adds a
   constant instead of the bias, which makes up for the rows' sign extension.
3. Score. The carry-propagate add, the arithmetic shift by the tone's score shift and the saturation to 16 bits share
   one stage, into the tone's score register and outcome. A bias pass loads its 67-bit total into the tone's bias
   register instead.

The snapshot is taken at E + 2. Tone t's sum pass enters the multipliers at E + 2 + t, its rows are registered at
E + 3 + t, its running sum at E + 4 + t and its score at E + 5 + t. The scores and outcomes of the earlier tones wait in
their score registers, and the results of all tones are registered together at E + T + 4, where the last tone's score
goes straight into the result register. That is E + 7 at three tones, as in release 1.3, and E + 8 at four.

A centroid write at edge W, by REG_WRITE or by the tracker, gives the midpoints and differences at W + 1 and the digits
at W + 2. The bias passes of tones 0 to T - 1 then enter at W + 2 + t, and bias t is loaded at W + 5 + t. A centroid
write while the passes are under way starts them again from tone 0, so at most one bias pass enters in a cycle and every
tone ends with the bias of its latest centroids. REG_WRITE reaches a lane only while it is idle, and the tracker's bias
passes end before the next window's first sum pass (see the schedules below), so a sum pass and a bias pass never meet.
If two passes ever enter in one cycle, an assertion in the classifier reports an error that begins "two passes enter
the shared multipliers", which fails the simulation run.

When a window is not marked and the tone's track shift k is not 0, the chosen centroid moves by (x - c) >>> k, I and Q
in the same cycle. With k = 4 it moves a sixteenth of the way in each window, which follows drift with a time constant
of about 16 windows. The tracker works out the moves toward both centroids while the classifier runs. It has two
subtract-shift-add units, one for I and one for Q, at three tones, and four above three tones, as two pairs. From the
snapshot on, each pair takes one candidate a cycle, the move of c0 and then that of c1 of each tone, tone 0 first. With
two pairs both candidates of a tone enter in the same cycle. A candidate passes four register stages: the operands x and
c, the residual x - c, the step (x - c) >>> k, and c plus the step, which enters the candidate store. With one pair the
last of the 2T candidates is ready at E + 2T + 5, E + 11 at three tones, and with two pairs at E + T + 5, E + 9 at four
tones. At the next edge each tone's outcome picks one of its two candidates, and the chosen centroids of all tones are
written together, at E + 12 at three tones and E + 10 at four. The write starts the bias passes, and window w is
therefore always scored against the centroids that window w - 1 left. A marked window, or k = 0 for every tone, writes
nothing and starts no bias pass.

A centroid is 64 bits and is read as 32-bit registers. Reading C0_I copies all four centroid words of the tone into a
readback copy in one cycle, and reads of C0_Q, C1_I and C1_Q return that copy. A pair read during tracking therefore
existed together in one cycle, and never mixes an old I with a new Q.

Schedule at three tones
~~~~~~~~~~~~~~~~~~~~~~~

The table follows window w at the shortest window of 16 cycles, where the next window's last cycle comes at E + 16
and its snapshot at E + 18. A pass or candidate that enters at an edge is taken from the registers loaded at that edge,
and its first stage is registered at the next one.

.. list-table::
   :header-rows: 1

   * - edge
     - shared multipliers and result
     - tracker units
   * - E
     - window w's last cycle in the weight and sample registers
     -
   * - E + 2
     - snapshot, tone 0's sum pass enters
     - tone 0, c0 enters
   * - E + 3
     - tone 1's sum pass enters
     - tone 0, c1 enters
   * - E + 4
     - tone 2's sum pass enters
     - tone 1, c0 enters
   * - E + 5
     - tone 0's score registered
     - tone 1, c1 enters
   * - E + 6
     - tone 1's score registered
     - tone 2, c0 enters
   * - E + 7
     - results of all tones registered (``res_valid``)
     - tone 2, c1 enters
   * - E + 11
     -
     - last candidate ready
   * - E + 12
     -
     - chosen centroids written
   * - E + 13
     - midpoints and differences registered
     -
   * - E + 14
     - digits of d registered, tone 0's bias pass enters
     -
   * - E + 15, E + 16
     - bias passes of tones 1 and 2 enter
     -
   * - E + 17 to E + 19
     - biases of tones 0 to 2 loaded
     -
   * - E + 18 to E + 20
     - window w + 1's sum passes of tones 0 to 2 enter
     - window w + 1's candidates enter from E + 18
   * - E + 19 + t
     - tone t's running-sum stage of window w + 1 reads bias t
     -

Each bias is loaded two cycles before the next window needs it, and the last bias pass enters one cycle before that
window's first sum pass. Longer windows only add to both margins.

Four-tone schedule
~~~~~~~~~~~~~~~~~~

The four-tone derivative uses the same classifier with four tones in turn, and four tracker units. Two units would not
fit. They would take the 8 candidates one a cycle, so the last would be ready at E + 13 and the write would come at
E + 14. The bias passes would then enter at E + 16 to E + 19, while at the shortest window the next window's sum
passes of tones 0 and 1 enter at E + 18 and E + 19, and two passes would meet on the multipliers in each of those
cycles. With four units both candidates of a tone enter together, which gives this schedule.

.. list-table::
   :header-rows: 1

   * - edge
     - shared multipliers and result
     - tracker units
   * - E + 2 to E + 5
     - sum passes of tones 0 to 3 enter
     - both candidates of tones 0 to 3 enter, one tone a cycle
   * - E + 8
     - results of all tones registered (``res_valid``)
     -
   * - E + 9
     -
     - last candidates ready
   * - E + 10
     -
     - chosen centroids written
   * - E + 11
     - midpoints and differences registered
     -
   * - E + 12
     - digits of d registered, tone 0's bias pass enters
     -
   * - E + 13 to E + 15
     - bias passes of tones 1 to 3 enter
     -
   * - E + 15 to E + 18
     - biases of tones 0 to 3 loaded
     -
   * - E + 18 to E + 21
     - window w + 1's sum passes of tones 0 to 3 enter
     - window w + 1's candidates enter
   * - E + 19 + t
     - tone t's running-sum stage of window w + 1 reads bias t
     -

Bias 3 is loaded at E + 18, four cycles before the next window's tone 3 needs it at E + 22. The results at E + 8 bring
four tones to the 28 ns limit of the event latency with no margin (see Event latency). The top's hold-back of SCORES
packets already limits a packet under way to 2 cycles, so the derivative needs no further measure, but a cycle added
in the lane or the top would break the limit.

Top level
---------

Each lane has a column of top logic above it, between its two macros. The column holds the lane's kernel address
register, window counter, delay counter and control pipeline, and the history controller. The history controller writes
a window's three scores into the history macro at the index of its round (ROUND as it stands when the result arrives),
so window w of a readout lands at R + w (mod 256), where R is the index of the readout's first round.
The kernel macro is read in each window cycle and written only by KERNEL_WRITE while the lane is idle, and its single
port cannot have two users. A history write and a HISTORY_READ can meet, and the write then goes first and the read a
cycle later.

The macros sit behind the wrappers ``sram_kernel`` and ``sram_history``. The kit's simulation model writes the OR of the
old and new data and drives X whenever ``ce_in`` is low. We therefore write our models with the kit's pin names. Each
macro's clock runs through a clock gate and is on only in access cycles. The kernel macro is then clocked in each window
cycle of a readout, and the history macro about once per window.

The sequencer receiver and the configuration decoder sit at the west end of the top. The receiver frames packets by
``seq_last``, and a bad packet costs error 0x04 and the beats up to the next ``seq_last``. REG_WRITE and REG_READ for a
lane go over the lane's configuration port, where a read returns its data two cycles after the request. Writes and
kernel reads to a busy lane are rejected with error 0x02. A write therefore cannot wait behind a long readout and delay
the triggers that follow it. Register reads of a busy lane are served, the centroids through the readback copy.

The event former and the output arbiter sit at the east end. The event former waits for the results of all masked lanes,
forms the outcome word, drives ``outcome_valid`` for one cycle and, in that same cycle, puts the round's EVENT packet
into the event queue. The outcome bus is not held back. The SCORES packet follows into a queue of its own.

The event former keeps a reference outcome and a pending-round count for each lane, not one for the round as a whole. An
event's bits for lane l are l's outcome XOR l's reference, and its count for l is the pending count plus one. Both are
updated only when the packet enters the event queue, and only for the lanes in its mask. When an event is dropped, its
lanes keep their references and add one to their counts. A reference for the whole round would fail as soon as masks
change. If round 5 (mask 0011) were dropped and round 6 (mask 0100) sent, round 7 (mask 0011) would be XORed with round
6, which has no outcomes for lanes 0 and 1. With references per lane, round 7 is formed for lanes 0 and 1 against round
4, the last round in which their events were sent, and carries a count of 2 for each of them.

The arbiter sends whole packets in the priority order of *Alzey-QRD interface*, section Output priority and drops, and
does not interleave them. Its output register feeds a two-entry register slice at the decoder port. ``dec_ready``
arrives 500 ps into the cycle. When it drove the arbiter's output register directly, it also reached the queues' room
signals and through them the event former's references and counts, across the die in half a cycle, and run top-route5
missed setup on those paths at SS. It now loads only the slice's control and the enables of its port register. The
arbiter sees the slice's registered ready, and the slice reports each packet's last beat to the queues at the edge after
it left the port, so a queue place is freed one edge after the transfer. A packet other than an EVENT, TERMINATOR or
MARKER starts only when the output register and the slice are empty. Without that rule a lower-priority packet taken
into the slice just before a stall would go out ahead of the events formed during the stall. With ``dec_ready`` high a
round needs at most 7 beats (2 for the event and 5 for scores of four lanes) and the 2 idle cycles before the scores,
while rounds come at most once every 16 cycles, and the stream keeps up with room to spare. Under a stall the score
queue (2 packets) fills first and scores are dropped before events. The event queue's 8 packets cover 128 ns of stall at
L = 16 before an event is dropped. The outcome bus and the history still get all rounds.

The arbiter also holds back the start of a SCORES packet (up to 5 beats) while the event former forecasts a round at
the edge that would load its first beat or at the edge after it. A lane's result rises at its pins 8 edges after
the column loads ``ctl_last`` for the window's last cycle, so a 7-stage shift register of each column's ``ctl_last``
tells one and two cycles ahead which results arrive. A simulation assertion holds every lane result to this forecast.
A packet under way then holds an event back by at most 2 cycles, as a three-beat READBACK or a SCORES packet that
started just before the forecast can, while a one-beat ERROR holds it back not at all. A READBACK keeps its place
behind a held SCORES packet, so the priority order does not change.

The readback buffer holds one reply from the edge at which the request acts, the second edge after it is accepted, until
the edge after its last beat has left the port. A read request that finds it occupied is rejected with error 0x03 and
counted in READBACK_REJECTS. Holding the request instead would stop the sequencer stream, and a trigger queued behind it
would then be accepted late and integrate the wrong samples.

Event latency
-------------

The latency target runs from a window's last sample at the lane pins to its event word at the top outputs, and must be
at most 28 ns. We derive it from the relation of the section Capture, FIFO and sample. The worst case is a window whose
last pair is the second pair of word k. That pair is in the sample register after edge c_k + 5 + late + wander, which is
the window's edge E, where wander is how far the converter phase has moved toward older words since the read side
started. The terms (c_k - t_k) + late + wander are at most 4 ns at a start and at most 6 ns whatever their split,
because a read that passes the fill check takes word k no later than t_k + 10 ns. E is therefore at most 11 ns after
t_k. The table gives the stages at three tones. At four tones the result comes a cycle later (see Four-tone schedule).

.. list-table::
   :header-rows: 1

   * - step
     - edge
     - ns
   * - (c_k - t_k) + late + wander, the converter phase and the read parity, held by the fill check
     -
     - 6
   * - synchronizer, wait and read, to the second pair of word k in the sample register
     - E
     - 5
   * - multiply, accumulate and snapshot
     - E + 2
     - 2
   * - sum passes of the three tones, to ``res_valid`` at the lane pins
     - E + 7
     - 5
   * - into the top, result register, then the round with the event in the output register
     - E + 9
     - 2
   * - port slice, then beats 1 and 2 at the top outputs
     - E + 11
     - 2
   * - delay spread of 3 cycles among the masked lanes
     -
     - 3
   * - P, a packet already under way when the event is formed, at most 2 cycles with the SCORES hold-back
       (see Top level)
     -
     - 2
   * - worst case
     -
     - 27

As a formula, the latency is (c_k - t_k) + late + wander + 5 + R + 4 + spread + P nanoseconds. R is the lane's result
latency, 7 cycles at three tones and 8 at four, 4 is the top's, spread is at most 3 cycles, and P is at most 2 cycles
for a packet that has already started, since packets are not interleaved. The worst case is 27 ns at three tones and
28 ns at four, exactly the limit. Both are reached only when a converter edge falls exactly on a core edge. Every cycle
added in the lane or the top adds 1 ns. The budget assumes that the decoder stream is ready and that the fill is
between 1 and 3.

Three runs check it. The lane-alone bench holds every result to the interface's bound of 9 cycles after E. The
workload run of the top testbench measures the figure ``event_latency_ns`` over a sweep of converter phases, with the
masked lanes' delays spread by 3 cycles and no packet in the event's way. The bench case
tests/qrd_readback_latency_tb.sv has a READBACK under way when a round's last result is due, at the worst converter
phase and a delay spread of 3 cycles, and prints ``readback_event_latency_ns``, which must be at most 28 ns. Its case
``scores_hold`` sends bursts of ERROR packets that keep a SCORES packet waiting until a round is due, so that the
hold-back acts, on all four lanes with a delay spread of 3 cycles and converter drift toward older words of 2.9 ns at
``late`` 0 and 1.9 ns at ``late`` 1, both within 0.14 ns of the fill check's bound. The run records in runs/ give the
measured figures.

Release 1.3, whose results also came at E + 7, gave ``event_latency_ns`` of 21.687 ns (runs lane-rel13 and top-rel13,
commit 8973760). Before the decoder port slice (review finding C1) the workload gave 19.812 ns. The slice adds exactly
1 ns to every event. The other 0.875 ns lies between the last sample and the round, and comes from the run's last
readout, which with the slice starts about 110 cycles later and so meets the converter words at another phase.

Clocks
------

There are six clocks. ``core_clk`` (1.0 GHz, from the chip PLL) clocks the top and the core domain of each lane.
``adc_clk0`` to ``adc_clk3`` (500 MHz) come from the converter PHYs under the lanes, one for each lane. They are
frequency-locked to half of ``core_clk`` with unknown and slowly wandering phase. Timing treats them as asynchronous to
``core_clk`` and to each other. ``scan_clk`` (100 MHz) replaces all five in scan shift. A clock mux behind the
``clock_mux`` wrapper sits next to each of the five functional clock pins of the top and selects ``scan_clk`` when
``scan_mode`` is high. The lane has no ``scan_clk`` pin and no mux.

The top builds one ``core_clk`` tree. Its taps are the top registers, the eight macro clock gates and the four lanes'
``core_clk`` pins. The lane's tree is built once, inside the hardened lane, and is the same in all four copies. The top
therefore delivers the clock to each lane pin earlier than to the top registers by the lane's insertion delay, planned
at about 250 ps. The targets are an insertion delay of at most 600 ps from the top pin to any register and a skew of at
most 100 ps, outside the scheduled offsets. The macro clock pins are taken off the tree before it is built and hung on
the register tree afterwards, at the point that gives their offset.

Each ``adc_clkN`` runs from its pin through the mux in the south band, directly under the lane's ``adc_clk`` pin, to a
small tree in the south of the lane that reaches the capture register and the FIFO's write side. The target is 350 ps of
insertion and 80 ps of skew, but we plan the whole path at 200 ps or less at SS, because the converter bus is timed
against the pin (see Converter bus). The top's part, the mux and the wire to the lane pin, takes at most 40 ps, which
leaves 160 ps to the lane.

The integrator's registers and the macros run behind the ``clock_gate`` wrapper (an ASAP7 ``ICGx`` cell whose test
enable is tied to ``scan_en``). The integrator gate opens on the registered ``ctl_arm`` and closes after the last
snapshot. The macro gates open only in access cycles.

Top clock tree
~~~~~~~~~~~~~~

The top's registers stand thinly along the columns between the macro stacks and along the north strip, while most of
its area is macro, lane or blocked channel. Left to the tree builder, the leaf buffers stood a median of 42 um from
their sinks, and the early sinks were reached through repeaters that gave the lane pins 290 to 330 ps of arrival
before padding. The top's tree is therefore built in three parts from the ``core_clk`` mux, each found by query in the
tree step.

1. Lane branch. Each lane's ``core_clk`` pin has a ``BUFx12`` driver right at the pin, and the four drivers hang on
   one ``BUFx24`` beside the mux, whose long wires are buffered by the tree step's wire repair. A balanced tree along
   the rows between the lanes and their macros was tried, but global route found little room there and made it 60 ps
   later than planned (run top-route6).
2. Macro branch. The eight macro clock gates move beside their macros' clock pins and hang on a balanced tree of
   ``BUFx24`` cells built from the gates up: a pair of neighbouring gates shares a buffer midway between them, and so
   on up to one buffer, driven by a ``BUFx24`` beside the mux. The tree stands in the columns between each lane's
   macros.
3. Register tree. The tree builder builds the tree of the top's registers alone, with clusters of at most 10 sinks.
   Each leaf buffer then moves to the middle of its sinks, and a leaf net that still spans more than 30 um is cut into
   pieces of at most 30 um, each driven by a copy of its leaf buffer on the same parent net. The builder's nodes all stand in
   the north strip, and it hangs some subtrees of the middle columns on nodes far along the strip. After the wire
   repair, a register-tree buffer whose input comes more than 40 ps after the output of a last-level node within
   20 um takes its clock from that node (added after run top-route7).
4. Register tree balance. Even so, the top's registers were clocked between 355 and 472 ps with placement
   parasitics, 5% before 367 ps and 5% after 452 ps (run top-trial-balance), since whole subtrees of the middle
   columns hang on nodes at the ends of the strip. From the root down, each tree buffer whose subtree's latest
   register comes earlier than the 0.99 quantile of all the top's registers, less what pads above it already add,
   gets that gap in ``BUFx4`` pads ahead of it, so that pads stand as high in the tree as a whole subtree is early.
   Registers that share a net with tree buffers get pads of their own. Three rounds count the pads' delay from the
   estimate, the first rounding down.

The mux is the LVT ``AO22x2``. The register tree is delayed at its root until each lane pin can be padded to 250 ps
ahead of the registers' mean arrival and each macro to its offset (see Offset schedule). Since the balance has already
brought the registers up to their latest subtree, these root stages add only what the lane and macro branches need,
and the insertion delay follows the branches. With five stages of about
50 ps at SS between the mux and a lane pin, the registers then come at about 560 ps with placement parasitics, which
the extraction has so far put 40 to 65 ps earlier. The tree step estimates every clock wire with M5's resistance, and
every clock net is routed on M4 to M7, so that the built tree stays close to the estimate and a leaf wire adds only a
few ps.

In test mode each converter clock mux takes ``scan_clk`` from its lane's branch, ahead of the driver at the lane's
``core_clk`` pin, through a driver of its own. The ``adc_clk`` pin is padded to follow the ``core_clk`` pin by 15 ps
with placement parasitics, or by as little as the branch allows. The lane's shift constraints take both pins on one
edge, and the converter bus's budget in shift counts from the mean ``scan_clk`` arrival, so the lag is kept small but
never made a lead, which would narrow the lane's own crossings.

Hold buffers are counted by the endpoints they serve (scan inputs, lane inputs, macro inputs, crossings and other
register inputs), and repair keeps the flow's 15 ps hold margin at every stage.

Offset schedule
~~~~~~~~~~~~~~~

One offset is scheduled. Both macros of each lane are clocked early, which gives the kernel read more of its cycle and
meets the macros' 50 ps input hold without buffers. The offset is made by taking the macro clock from fewer buffer
stages than the registers', which makes it cell delay. Since a buffer in the kit is about 0.55 times as fast at FF as at
SS, the offset shrinks from 100 ps at SS to about 55 ps at FF, and the schedule gives a planned value for each corner.
The offset script compares the built offsets with the schedule at both corners.

.. list-table::
   :header-rows: 1

   * - clock pins
     - planned at SS
     - planned at FF
     - tolerance of the built value
   * - kernel and history macro of each lane
     - 100 ps early
     - 55 ps early
     - 20 ps at each corner

Scheduled offsets are at most 150 ps each. We plan no other, because the 32-bit accumulator is a one-cycle loop that
cannot borrow time. An offset elsewhere could lend time only to the paths into the accumulators, and its hold cost at FF
would fall on the FIFO and the scan chains.

Port budgets
~~~~~~~~~~~~

At the top the sequencer inputs and ``seq_ready`` get 450 ps, the decoder outputs and ``dec_ready`` 500 ps and the
outcome bus 550 ps, because the pulse sequencer sits across the die. The lane is signed off on its own, so its
constraints state what the top delivers at the lane pins. Each budget counts from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - lane pins
     - at the lane pins, at SS
     - basis
   * - ``kernel_data``
     - valid by 330 ps, changing no earlier than 100 ps
     - 240 ps access and 60 ps of wire, and 30 ps for the macro clock's skew against the top registers, without the
       offset
   * - ``ctl_arm``, ``ctl_valid``, ``ctl_first``, ``ctl_last``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``
     - valid by 200 ps, changing no earlier than 30 ps
     - top register clock-to-output of 60 ps and about 140 ps of wire and buffers
   * - ``cfg_rvalid``, ``cfg_rdata``, ``res_valid``, ``res_outcome``, ``res_score``, ``res_status``
     - leaving the lane by 730 ps
     - the top keeps 270 ps for wire, port buffer, two gates, setup and skew
   * - ``adc_data``
     - valid from 1,050 ps before to 150 ps after the lane's ``adc_clk`` pin
     - see Converter bus

The kernel data arrives late in the lane's cycle because of the macro. Its access is 218 ps in the typical-only model,
240 ps with the 10% derate that sign-off applies to such a model. The macro is clocked 100 ps early and the wire from
its read pins to the lane pins takes about 60 ps. The data therefore reaches the lane about 240 - 100 + 60 = 200 ps into
the lane's cycle, and by 250 ps with a smaller built offset or a longer wire. The lane is constrained at 330 ps, which
it meets even without the offset. The weight register takes the kernel pins with no logic in front of it, so the lane's
part of the path is little more than its input buffer.

Kernel read
~~~~~~~~~~~

The second cycle of the kernel read carries 384 bits (96 for each lane) from the macros into the weight registers. We
plan it to fit in 450 ps of the 1000 ps cycle without help from the offset. The estimate rests on the typical-only
model.

.. list-table::
   :header-rows: 1

   * - part
     - ps at SS
   * - macro access, 218 ps typical plus 10%
     - 240
   * - wire and buffer in the top
     - 60
   * - two cells into the lane (its input buffer and one more), about 35 ps each in LVT
     - 70
   * - setup of the weight register
     - 40
   * - setup uncertainty
     - 30
   * - total, against 450
     - 440

With RVT cells (about 44 ps each) the sum would be 458 ps, so the two cells in this path must be LVT. The 100 ps offset
then brings the path to 340 ps at SS.

Converter bus
~~~~~~~~~~~~~

Our target lets the bus settle up to 0.9 ns after the ``adc_clkN`` edge that launches a word and requires it to hold
0.2 ns after the edge that captures it. A word is therefore valid from 1.1 ns before to 0.2 ns after its capturing edge
at the top pins, as *Alzey-QRD interface*, section Capture and alignment, gives, and we time that window against the
clock pin.

Hold at the capture register is 0.2 ns plus the data path, less the clock's insertion with its 5% late derate and the
10 ps of hold uncertainty. With a 67 ps data path and a full 350 ps tree it would be
0.2 + 0.067 - 1.05 x 0.350 - 0.01 = -0.11 ns on all 48 bits. With the tree at 200 ps it is
0.2 + 0.067 - 1.05 x 0.200 - 0.01 = +0.047 ns before any delay cell. At FF the tree and the data path shrink to about
110 ps and 37 ps, which gives 0.2 + 0.037 - 1.05 x 0.110 - 0.01 = +0.11 ns. Unusually, SS is the corner that binds this
hold. Setup has 1.1 ns, plus the tree's 0.19 ns with its early derate, less about 0.07 ns of data path, 0.04 ns of setup
and 0.06 ns of uncertainty. It keeps about 1.1 ns of slack, and a few delay cells cost nothing.

The split between top and lane is planned as follows. The top's data path from its pin to the lane pin and its clock
path through the mux each take 20 to 40 ps at SS. The lane's constraints leave 50 ps on each side for the difference
between them, so the lane sees the bus valid from 1,050 ps before to 150 ps after its ``adc_clk`` pin. The lane's tree
of at most 160 ps then leaves 0.15 - 1.05 x 0.160 - 0.01 = -0.028 ns, and the lane's input buffer and delay cells of at
least 60 ps bring that to about +0.03 ns. Flat timing of the whole path at SS and FF checks the split.

Crossings
~~~~~~~~~

The only data crossing is the capture FIFO. Its Gray pointers and its entries are bounded by a maximum delay of 1 ns
(one core cycle) with clock latency ignored, and hold is not checked across it. One core cycle is enough because a
pointer changes one bit per write, and the read side uses an entry only after the synchronized pointer has shown it for
two cycles. The resets cross through synchronizers of their own, and a core reset reaches the write side through a
request and acknowledge handshake (see Resets).

Modes and scan
--------------

There are two modes, ``func`` and ``shift``. In ``shift`` the constraints hold ``scan_mode`` and ``scan_en`` at 1, the
five muxes select ``scan_clk``, and all registers shift at 100 MHz. Scan is full. Each flop is a plain D flop with a
synchronous reset, so that it can become an ASAP7 ``SDFH`` scan flop, which has no asynchronous reset. The reset
synchronizers are the only flops with an asynchronous reset and stay out of the chains. In test mode each synchronizer
passes its pin straight through, so that a tester sets every reset from its pin, and a reset then takes effect only at
the clock edges inside it.

No chain mixes clock domains. Each lane has four chains on ``core_clk`` and one on ``adc_clk``, and the top has two for
itself, which makes 22 chains at the top ports, numbered as in *Alzey-QRD interface*, section Top-level ports. The
lane's core flops (about 4,300 of the lane's 4,800) give core chains of about 1,100 flops, and the adc chain holds the
capture register and the FIFO, about 450. The top's two chains hold about 1,500 flops each, and one load takes about
15 us. A chain does not end on a synchronizer's first stage.

The clock gates pass the clock while ``scan_en`` is high, which also clocks the macros during shift with whatever
enables the chains hold. The kernel and history memories must therefore be loaded again after a scan test.

Resets
------

The resets are ``core_rst_n`` and ``adc_rst_n0`` to ``adc_rst_n3``, active low. Each is asserted asynchronously and
released through a synchronizer of two flops in its domain. All other flops reset synchronously, and a reset takes
effect at the edges of its clock. The synchronizer holds its domain in reset for two edges after the pin has gone
high, so a reset of any width, even one with no edge of its clock inside it, resets the domain. A domain whose clock
has stopped is reset when its clock starts again.

A ``core_rst_n`` alone resets the whole top and the core domain of each lane. All registers take their reset values,
queues are emptied, ROUND, the references and the counts go to 0, and a running readout is abandoned. ``seq_ready``,
``dec_valid`` and ``outcome_valid`` are gated by the reset pin and by a copy of the reset synchronizer beside each port.
The copies and the top's own synchronizer carry a keep attribute (``reset_sync_kept``), because synthesis would merge
four synchronizers of the same clock and pin into one, placed far from some of the ports.
The pin makes them fall in the cycle in which the reset is asserted. The copy, cleared by the pin at once, holds them
low until the second edge after the release, by which edge the synchronous reset has cleared the register behind each
port. The pin alone would not do, because a reset with no ``core_clk`` edge inside it (a stopped clock, or a pulse
between two edges) leaves the old value in that register, and the port would show it at the first edge after the release
while the logic behind it is still in reset. A NOP taken there would be lost and the next packet discarded. No beat is
therefore taken or offered while the logic behind a port is in reset. The FIFOs' write sides are reset too, through the
handshake described below, and each read side then waits for two words and sets ``late`` afresh. The kernel and history
memories keep their contents, but the centroids, shifts and delays must be written again.

A packet that the reset cut short is handled on each stream. On the sequencer stream the receiver discards beats after
release up to and including the first beat with ``seq_last``, because it cannot tell whether the reset fell inside a
packet. The sequencer sends a one-beat NOP first after each core reset. The NOP ends a packet that was cut short, or is
itself the only packet lost, and any complete packet after it takes effect. Without the NOP the first packet after a
clean reset, for example a one-beat TRIGGER, would be discarded without notice. On the decoder stream the top first
sends a one-beat TERMINATOR, whose ``dec_last`` ends a packet that was cut short, and then a MARKER. The decoder
discards the packet that ends right before a MARKER, which is either the cut packet with the TERMINATOR or the
TERMINATOR alone. Without the TERMINATOR a decoder that had seen the first beat of a SCORES packet would read the MARKER
as that packet's second beat and lose its step for good.

An ``adc_rst_nN`` alone resets lane N's capture register and FIFO write side and, through a synchronizer into the core
domain, the FIFO's read side. A readout that is running goes on, its windows that lack samples are marked and skip
tracking, and events are still formed. No register is cleared and nothing else changes. After release the read side
waits for two words and may come back with the other value of ``late``, and the alignment must be checked again.

The FIFO is reset as one unit, and it leaves reset only when both resets are released. A converter reset holds the
read side through a two-flop synchronizer on ``core_clk``. A core reset reaches the write side by a four-phase handshake
instead, because the converter clock may be stopped at the time. The core side raises a request in reset and holds it
until the converter domain acknowledges. The converter domain takes the request through a two-flop synchronizer, holds
its write side in reset while it sees the request, and acknowledges one edge after it started to, through a two-flop
synchronizer back on ``core_clk``. The core side then drops the request, the write side leaves reset, the acknowledge
falls, and only then does the read side leave reset. The read side therefore never starts before the write side has been
reset and its cleared pointer has reached the core domain, however late the converter clock runs again. Any order of
release and any skew between the two resets give the same fill of two words, and only move the moment at which the read
side starts.

With a running converter clock and a core reset long enough for the request to be acknowledged within it, the read side
leaves reset about 10 cycles after the core domain does: one cycle to drop the request, up to 6 ns for it to cross and
for the acknowledge to fall, and two cycles for that to cross back. A shorter core reset adds up to about 8 cycles for
the request's own round trip. A converter clock that is stopped across a core reset only moves this later. For example,
a clock that starts again 200 cycles after the release resets its write side on its first edges, and the read side
leaves reset about 14 cycles after the clock's return. Until then the lane's read side is in reset, so STATUS shows it
not running and no fill error, and every window of a readout on that lane is marked. A lane whose converter clock does
not start again stays that way until the next reset.

Floorplan
---------

Lane
~~~~

The lane is 1:2 wide to tall at a starting utilization of 62%, as a balance of die cost against room for repair. The
outline is sized on the synthesized cells plus the spare cells (see Cell mix and repair), with each flop counted as its
scan twin, because the swap to scan flops comes after the floorplan. Both sides are whole steps of 0.27 um, the row
height, so that the width falls on the site grid and the height on the row grid. The core is set in by 1.08 um on every
side.

In release 1.4 the synthesis of run lane-r14 (commit 07308da) has 36,968 cells, of which 4,333 are flops, and
5,207.7 um2 of cells once the flops are counted as scan flops. The first synthesis of the shared classifier, at commit
d4ae222, had 36,754 cells (record *First synthesis of the shared classifier and tracker, and the four-tone trial*). The
91 spare groups add 55.7 um2, so at 62% the core needs (5,207.7 + 55.7) / 0.62 = 8,489.4 um2. A 1:2 die of width w has
a core of (w - 2.16) x (2w - 2.16) um, which reaches that area at w = 66.77 um. The next step of the grid is
248 x 0.27 = 66.96 um, so the lane is 66.96 by 133.92 um, with a core of 64.80 by 131.76 um. It starts at 61.65% with
the spare cells and 60.99% without them, while one step narrower would start at 62.2%. Release 1.3's lane was 72.9 by
145.8 um (run lane-rel13).

The outline is frozen, because the top places its lanes by it. The floorplan step reports the outline that the current
synthesis would need at 62% beside the frozen one, and the floorplan check holds the starting utilization to 61 to 62%.
Routed in run lane-r14 (record *Lane of release 1.4 with the shared classifier and tracker*), the lane holds
5,545.2 um2 of cells, 65.4% of its core, against 6,519.1 um2 in release 1.3 (run lane-rel13).

All signal pins are on M5, the vertical layer that leaves the north and south edges straight. The converter bus enters
the south edge over its middle 70%, with ``adc_clk`` and ``adc_rst_n`` in the middle of it, right over the capture
register. On the north edge the 96 kernel data pins take the middle third, under the logic column of the top, one pin
every 0.23 um or about every fifth M5 track. The west third holds the configuration pins on the outside and then the
clock, the reset and the window control next to the kernel data they go with. The east third holds the result and scan
pins. Capture and FIFO sit along the south edge, the integrator array in the middle, the weight register right under the
kernel pins, and the classifier near the result pins.

Top
~~~

The four lanes sit in a row, all in orientation R0, above a band 15.12 um high along the south edge. The band holds the
converter port buffers and the four adc clock muxes, each right under its lane's ``adc_clk`` pin.

Above each lane stand its two macros, upright. The kernel macro (16.72 by 84 um) is mirrored (MY) and flush with the
lane's west edge, and the history macro (16.72 by 42 um) is in R0 and flush with its east edge. The kit's macros have
all their pins on one side edge, the west edge in R0, so both macros face the logic column between them, which is
66.96 - 2 x 16.72 = 33.52 um wide. Because each stack spans its lane's width exactly, the channel between two lanes'
stacks equals the lane gap. Each SRAM has a halo of 1.08 um.

The lane positions follow from two grids. The lane's pins stand on its own M5 tracks, which meet the top's only where
the lane's x origin is a multiple of the M5 pitch (48 nm), and its rows meet the top's sites only where the origin is a
multiple of the site width (54 nm). Every lane origin is therefore a multiple of 0.432 um, the least common multiple of
the two. The edge strips west of lane 0 and east of lane 3 are the widest step of that grid within the channel limit of
8 um, 18 x 0.432 = 7.776 um. The lane pitch is the widest step of the grid within the lane's width plus 8 um, here
173 x 0.432 = 74.736 um, which leaves a lane gap of 7.776 um. Release 1.3's lane of 72.9 um had a gap of 7.884 um.

The macros' pins are M4 shapes, whose centres lie on the top's M4 tracks only when the macro's y origin is a multiple of
the M4 pitch (48 nm). The macros therefore stand on the first M4 track at least 2.16 um above the lanes. The lanes end
at 15.12 + 133.92 = 149.04 um, and 151.200 um is already on a track, so the rise is exactly 2.16 um (2.184 um in release
1.3). The kernel macro's read pins occupy its lowest 36.6 um, 2.2 to 38.8 um above the lane's kernel pins. Its address
pins are near its north end, where the address register sits.

The die follows from the lane's abstract, which the top's floorplan scripts read. With E the edge strip, W the lane
width and G the lane gap, its width is 2E + 4W + 3G = 2 x 7.776 + 4 x 66.96 + 3 x 7.776 = 306.720 um. Its height is the
band, the lane, the rise, the kernel macro and a north margin of 8.91 um, 15.12 + 133.92 + 2.16 + 84 + 8.91 =
244.110 um. The core is set in by 1.08 um. Release 1.3's die was 330.804 by 256.014 um (run top-rel13), so the die area
falls by 11.6%, from 84,690.5 to 74,873.4 um2. The top's cells take about 2,000 um2 (1,978.5 um2 in the placement at
commit fbfb5b7) of the 29,400 um2 of core outside the lanes and macros. The top runs at low utilization and has room
for repeaters on its long wires.

Two kinds of area are kept free of cells. The channels between lanes, from the lanes' bottom edge to the macros' top
edge, hold no logic. A strip of 5 um along each SRAM's pin edge, over the macro's height and halo, keeps room for the
routes into its pins. Without the strips, the placement of run top-route1 packed the cells beside the kernel macros so
tightly that detailed routing found no way into 33 of their pins. The hold buffers of the macro inputs stand at the
strip's far side. Both keep-outs are made by cutting the rows there, not by placement blockages, which the column
regions below cannot work with. The repeaters on ``scan_clk`` and ``scan_mode``, the only nets that cross the lane row,
stand in the edge strips.

The sequencer port is on the west edge, the decoder stream and outcome bus on the east edge, and the clock, reset and
scan pins on the north edge. Each converter's pins are on the south edge, under its lane.

Each lane's column holds that lane's kernel address register, counters and control pipeline, and its history
controller (see Top level). The sequencer receiver and the configuration decoder stand in the westmost column, over
lane 0 between its macros, next to the sequencer pins. The event former, the output arbiter and the decoder port slice
stand in the eastmost column, over lane 3, next to the decoder and outcome pins. Global placement holds them there by a
region for each of the two columns. A region runs from the lane's top edge to the core's top edge, between the pin
strips of the lane's two macros, and measures 23.52 by 93.96 um. The event former's lane mask (four registers, named ``busy``) is the exception. The configuration decoder
reads it to reject commands for a busy lane, and that rejection gates the kernel controllers' address load, so the
mask stands in the westmost column beside the decoder (run top-r14-grt2 missed setup by 18.3 ps with it in the
eastmost). A region keeps every other cell out, so
the column logic of lane 0 or lane 3 joins its region, and so do the taps and spare cells inside it. Only registers
keep their unit's name in the flat netlist, so every other cell takes the unit that most of its loads belong to, or
failing that the unit of its drivers.

The regions end with global placement. The legalizer would keep every cell that is not in a region out of it, and the
repair buffers, clock tree and hold buffers of the later stages are in none, so from there on cells move only locally.
The top's two scan chains are stitched by location right after the regions are released. The floorplan check requires
every register of the units and of the column logic of lanes 0 and 3 to stand over its lane, between the two
macros.

Such regions were tried in run top-route1 and again on release 1.3's floorplan, and global placement diverged both
times (GPL-0307). The second trial showed the cause. The placer charges every placement blockage of the die against
each region's own area, and release 1.3's channels and pin strips were blockages, 8,058 um2 of them against a column
of 3,708 um2, so each region's free area and target density came out below zero. The same regions converge once the
keep-outs are cut rows.

Power
-----

The lane has M1 rails, M2 followpins, and straps on M5 and M6, with its supply pins on M6. The top has straps up to M7
and joins each lane from M7 to M6 through a macro grid. The macros' supply pins are on M4 and are crossed by M5 straps.

The static IR-drop limit is 3% per rail, and the drops of the two levels add, because the lane's grid hangs from the
top's. We give 1% to the lane and 2% to the top. The lane's grid is dense and short (110 um of height), while the top
carries the current of all four lanes and eight macros across the die to the lane pins. Both analyses use the power of
the workload run.

The top's analysis adds 3 mW for each kernel macro and 1 mW for each history macro on top of the power that the kit's
model gives, which is conservative. The model charges 1.345 pJ on each clock edge, about 2.7 mW for a macro clocked in
each cycle at 1 GHz, which is why the macro clocks are gated. A kernel macro clocked in each window cycle then draws
about 5.7 mW, and a history macro at L = 16 about 1.2 mW. The macros come to about 28 mW in the busiest readout.

Cell mix and repair
-------------------

SLVT cells may make up at most 28% of the cells at each level. Both flows start with LVT and RVT cells only. If the
accumulator loop or the multipliers later need SLVT, the share is counted on each level's final netlist.

Hold buffers may take at most 8% of the cell area in a lane and 10% in the top. In the lane the risk is the scan chains
at FF. If each of the lane's 4,300 chain links needed a 0.058 um2 buffer, that would be about 250 um2, 4.5% of the
5,545.2 um2 of cells in the routed lane of run lane-r14. The chains are therefore stitched after placement and in
placement order, which keeps each link short and its two flops close on the clock tree. In the top the risk is the macro
inputs. The 848 inputs (138 data and control bits for each kernel macro and 74 for each history macro) would need about
five buffers each for 50 ps of hold without the early clock, about 250 um2 against an allowance of about 200 um2. With
the offset they need almost none.

Repair keeps a setup margin of 20 ps at placement, after the clock tree and after global route, and a hold margin of
15 ps at every stage, at both levels. We aim at sign-off slacks of at least +15 ps for setup at SS and +5 ps for hold
at FF at both levels, within the hold-buffer limits, since the routed clock tree and the extraction take part of what
the earlier stages leave. In run lane-r14 the lane placed at +19.1 ps and came out of the clock tree at +20.1 ps. Its
sign-off, with ``--record`` in runs lane-rel14 and lane-rel141, gave +31.4 ps of setup at SS and +10.2 ps of hold at FF in functional mode and
+8.9 ps in shift (record *Lane of release 1.4 with the shared classifier and tracker*). The top of release 1.4.1 signs
off at +24.9 ps of setup at SS and +9.7 ps of hold at FF in both modes (run top-rel141).

Slew at the lanes' inputs. The kit limits the slew at a cell input to 320 ps. The lane's models give each of its
input pins a ``max_transition`` of 250 ps, which leaves 70 ps for the lane's own wire from the pin to its first cell,
so that the top's repair and sign-off judge the slew that the top's wires bring to the lanes. The placement estimate
puts too little of a long wire's own slew at its far loads: the configuration bus, one buffer driving 234 um along the
tops of the four lanes, passed repair and reached 908 ps at a lane's first cell once routed (run top-r142d). The top's
placement therefore adds repeaters at most 100 um apart on every signal net before its setup repair, and the ECO
stage's slew step judges the lanes' input pins against their 250 ps beside the kit's cell inputs. Flat timing judges
every lane input at its first kit cell against the kit's 320 ps and fails beyond it.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later change can be made in metal alone. A group is a TIELO cell, a
NAND2, a NOR2, an AOI22, an OAI21, an inverter and a buffer, all RVT, 0.612 um2 in all. Every input is tied to the
group's TIELO cell and every output is left open. There are no spare flops, because an unclocked flop is an
unconstrained endpoint and a clocked one would have to join a scan chain. The cells are named ``spare_N_KIND`` (for
example ``spare_12_nand2``) and counted apart from the units.

The groups are placed after the power grid on a regular grid over the core, one at every grid point that falls on a
row outside the macros, their halos and the keep-outs. 1% of the cell area gives the least number of groups, and the
first pitch gives each of them an equal share of the row area. Where macros and keep-outs break up the rows, as in the
top, the pitch narrows until enough points fall on free rows. A grid of whole columns and lines usually holds a few
groups more than the least number, so the share comes out a little above 1%. Each group takes the nearest free stretch
of its row. The spare cells are fixed and marked don't-touch, so that no repair removes or resizes them.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - grid
     - cells
     - area
     - share of the cell area
     - source
   * - lane
     - 91
     - 7 x 13
     - 637
     - 55.7 um2
     - 1.07%
     - run lane-r14
   * - top
     - 36
     - 12 x 10, 84 points on macros and keep-outs
     - 252
     - 22.0 um2
     - 1.11%
     - placement at commit fbfb5b7

The floorplan check holds the spare cells to 0.8 to 1.25% of the cell area. It requires gates only and a tie cell in
every group, every input on the group's own tie cell, no output connected, the supply pins on the supply nets, every
spare cell fixed and don't-touch, and each quarter of the core holding at least half the groups that its share of the
row area would give it. The outlines at 62% starting utilization are sized on the synthesized cells plus the spare
cells.
