Alzey-QRD interface
===================

This document gives what is seen at the ports and registers of ``qrd_top`` and of its channel partition ``qrd_lane``, fully
enough to write a testbench from. All buses are little-endian bit vectors, all numbers are two's complement where signed,
and a "cycle" is a ``core_clk`` cycle unless an ``adc_clk`` is named. "Edge N" is the N-th rising edge of ``core_clk``
counted from a reference event, and a register loaded at edge N shows its value in the cycle that follows it.

The sizing parameter ``TONES`` is 3. Four tones synthesized to about 58,000 cells a lane, against the 27,000 planned,
and three come nearest that size (the counts are in the run records). Every width below that depends on ``TONES`` is
given for 3.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_clk0`` to ``adc_clk3``
     - in
     - 1
     -
     - 500 MHz converter clock of lane N, frequency-locked to half of ``core_clk``, phase unknown
   * - ``adc_rst_n0`` to ``adc_rst_n3``
     - in
     - 1
     - async
     - converter reset of lane N, active low
   * - ``adc_data0`` to ``adc_data3``
     - in
     - 48
     - ``adc_clkN``
     - four 12-bit samples per ``adc_clkN`` cycle
   * - ``seq_valid``, ``seq_ready``, ``seq_data``, ``seq_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - ``core_clk``
     - sequencer stream
   * - ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - ``core_clk``
     - decoder stream
   * - ``outcome_valid``, ``outcome_data``
     - out
     - 1, 12
     - ``core_clk``
     - outcome bus to the pulse sequencer
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in every test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22, 22
     - ``scan_clk``
     - scan chains (bits 0 and 1 the top's own, bits 2+5N to 6+5N lane N's)

Every output is driven from a register. ``seq_ready``, ``dec_valid`` and ``outcome_valid`` are also gated by the core
reset, so they are low from the moment ``core_rst_n`` is asserted until they rise after its release (see Resets).

Streams
-------

Both streams use the usual valid/ready handshake. A beat is transferred at an edge where valid and ready are both high.
Once ``dec_valid`` is high it stays high, with ``dec_data`` and ``dec_last`` unchanged, until the beat is transferred.
``seq_last`` marks the last beat of each packet. ``dec_last`` marks the last beat of each packet on the decoder stream.
Packets on the decoder stream are never interleaved.

The decoder stream leaves the top through a two-entry register slice at the port, and ``dec_ready`` is registered there
and goes no further in the same cycle. While ``dec_ready`` is high the stream carries one beat a cycle within a packet.
A packet other than an EVENT, TERMINATOR or MARKER starts only when no beat waits between the output arbiter and the
port, so at least two cycles with ``dec_valid`` low separate it from the beat before it. The MARKER follows the
TERMINATOR directly.

``seq_ready`` depends on no input in the same cycle. It is low while the core domain is in reset and when the receiver's
queue is full. The receiver executes one beat a cycle, so its queue never fills while the sequencer sends at most one beat a
cycle, and ``seq_ready`` is then high whenever the core domain is out of reset.

Sequencer packets
~~~~~~~~~~~~~~~~~

The opcode is ``seq_data[63:56]`` of the first beat. Fields not listed are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - beats
     - fields of the first beat, and the further beats
   * - 0x00
     - NOP
     - 1
     - none
   * - 0x01
     - TRIGGER
     - 1
     - [3:0] lane mask, [15:8] window length L minus 1, [31:16] number of windows minus 1
   * - 0x02
     - KERNEL_WRITE
     - 3
     - [49:48] lane, [7:0] word address. Beat 2 is word bits [63:0], beat 3 is word bits [127:64]
   * - 0x03
     - REG_WRITE
     - 1
     - [50:48] unit, [47:40] register address, [31:0] data
   * - 0x04
     - REG_READ
     - 1
     - [50:48] unit, [47:40] register address
   * - 0x05
     - KERNEL_READ
     - 1
     - [49:48] lane, [7:0] word address
   * - 0x06
     - HISTORY_READ
     - 1
     - [49:48] lane, [7:0] round index

Units 0 to 3 are the lanes and unit 4 is the top. A packet is bad, and is not executed, when its opcode is not in the
table, when its unit is above 4, or when ``seq_last`` does not come exactly on its last beat. A bad packet gives error
0x04, and the receiver then discards beats up to and including the next ``seq_last`` (which may be on the offending beat
itself).

A packet acts at the second edge after the edge that accepts its last beat. At that edge a top register write takes
effect, a top register read takes the value held after the edge before, the busy lanes are judged as they stand after
the edge before, the readback place is judged as it stands at that edge, where a place freed at that edge is free, and
an ERROR packet is formed. A lane register read returns the value that the lane's register holds after the next edge,
and a lane register write is applied one edge later still. For example, a KERNEL_WRITE whose first beat is accepted
while its lane is busy is rejected only if the lane is still busy when the packet acts.

After every release of ``core_rst_n`` the receiver discards beats up to and including the first beat with ``seq_last``.
The sequencer must therefore send one NOP first after each core reset. This ends a packet that the reset cut short, and it
is the only packet lost. A complete packet sent after that NOP always takes effect.

Triggers and readouts
~~~~~~~~~~~~~~~~~~~~~

A trigger starts one readout on the lanes in its mask. It is rejected, with an error packet and no other effect, when:

* any lane is still busy with an earlier readout (error 0x01, counted in TRIGGER_REJECTS);
* the mask is 0 or L is below 16 (error 0x06);
* the trigger delays of the masked lanes differ by more than 3 cycles, largest minus smallest (error 0x05).

A lane is busy from the edge at which its trigger acts until the edge at which the event former forms the readout's
last round (the edge that raises ``outcome_valid`` for it). A packet that acts at that edge or earlier finds the lane
busy, and one that acts later finds it idle.

Fixed timing: if the trigger beat is accepted at edge T, lane l (delay register ``d``) receives kernel word 0 with
``ctl_first`` so that its weight register and its sample register hold the first cycle of window 0 after edge
``T + 5 + d``. Each window is L cycles, and the windows follow one another with no gap. Cycle ``a`` of every window
(``a`` from 0 to L-1) uses kernel word ``a``. This timing does not depend on anything else that happens on either stream.

One window of every masked lane is one round. Rounds are numbered by the top's ROUND register, which the event former
advances by one (modulo 256) at the edge that forms each round.

Decoder packets
~~~~~~~~~~~~~~~

The type is ``dec_data[63:56]`` of the first beat. Fields not listed are 0.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - beats
     - contents
   * - 0x8F
     - TERMINATOR
     - 1
     - nothing. Sent first after every core reset
   * - 0x80
     - MARKER
     - 1
     - nothing. Sent second after every core reset
   * - 0x81
     - EVENT
     - 2
     - beat 1: [55:48] round index, [47:16] covered-round counts (lane l at [16+8l +: 8]), [7:4] marked lanes, [3:0]
       mask. Beat 2: [11:0] event word, [27:16] outcome word
   * - 0x82
     - SCORES
     - 1 + lanes in mask
     - beat 1: [55:48] round index, [7:4] marked lanes, [3:0] mask. Then one beat for each masked lane in ascending
       order, tone t's score at [16t +: 16]
   * - 0x83
     - READBACK
     - 2, or 3 for a kernel word
     - beat 1: [55:48] request opcode, [47:40] register address or word address or round index,
       [34:32] unit or lane. Then the data: a register in [31:0] of beat 2, a kernel word as bits [63:0] in beat 2 and
       [127:64] in beat 3, a history word in beat 2
   * - 0x84
     - ERROR
     - 1
     - [55:48] error code, [34:32] unit, [7:0] opcode of the offending packet

The unit field of an ERROR packet is 4 when the offending packet names no unit (TRIGGER, NOP, an unknown opcode), and
the unit named when it is above 4.
When several errors apply to one packet, only the first of this order is reported: 0x01, 0x06, 0x05 for a trigger, and
0x02 before 0x03 for a read.

The decoder must discard the packet that ends immediately before a MARKER. After a reset that cut a packet short, the
TERMINATOR's ``dec_last`` ends that packet, and the MARKER then shows the reset.

Output priority and drops
~~~~~~~~~~~~~~~~~~~~~~~~~

Whole packets are sent in this order of priority: TERMINATOR and MARKER, EVENT, ERROR, SCORES, READBACK. Within a kind the
order is that of formation.

.. list-table::
   :header-rows: 1

   * - kind
     - queued
     - when the queue is full
   * - EVENT
     - 8 packets
     - the event is dropped: sticky bit 5, EVENT_DROPS counts
   * - SCORES
     - 2 packets
     - the scores are dropped: sticky bit 4, SCORE_DROPS counts
   * - ERROR
     - 2 packets
     - the error packet is dropped: sticky bit 7
   * - READBACK
     - 1 packet, from the second edge after the request is accepted until the edge after its last beat is sent
     - the read request is rejected: error 0x03, sticky bit 2, READBACK_REJECTS counts

A packet holds its place in its queue until the edge after the one that transfers its last beat, and a packet formed
at that later edge may take the freed place. A packet formed at the transfer edge itself still finds the place taken.
The SCORES packet of a round is offered to its queue in the same cycle as its EVENT packet. The drop counters and
sticky bits change at the edge after the drop. Because the score queue is the smaller and has the lower priority, scores
are dropped before events under a decoder stall. The outcome bus and the history memory get every round whatever the
decoder does.

A SCORES packet does not start at the edge that forms a round or at the edge before it. A packet already under way
when a round is formed therefore holds that round's EVENT back by at most 2 cycles.

Outcome and event words
~~~~~~~~~~~~~~~~~~~~~~~

Bit ``3l + t`` of the outcome word is the outcome of lane l, tone t. Lanes outside the mask give 0.

For each lane the top keeps a reference outcome (one bit for each tone, 0 after reset) and a pending-round count (0 after reset). When a
round is formed, an event packet is built in which lane l, if masked, has event bits ``outcome XOR reference`` and a count
of ``pending + 1``. Unmasked lanes have event bits 0 and count 0. A masked lane whose window is marked (``res_status``)
has event bits 0 and count 0 as well, and is shown in the marked-lanes field. If the packet enters the event queue, each
masked, unmarked lane takes its new outcome as reference and clears its pending count, and each marked lane keeps its
reference and adds one to its pending count. If the packet is dropped, each masked lane keeps its reference and adds one
to its pending count. Pending counts saturate at 254. A lane's reference therefore always is the outcome that
the decoder last received for it, and its count says how many of that lane's rounds the event covers.

``outcome_valid`` is high for exactly one cycle per round, with the outcome word on ``outcome_data``. The event packet of
a round enters the event queue in the same cycle that ``outcome_valid`` is high. When the decoder stream is idle and
``dec_ready`` is high, its first beat is on the port in the next cycle and its second beat in the cycle after that.

History
~~~~~~~

Each lane's history memory holds 256 words. The k-th window (from 0) of a readout is written at index ``(R + k) mod 256``,
where R is the index of the readout's first round, so history and EVENT round indices agree. Tone t's score is at
[16t +: 16], and [63:48] is 0. Lanes outside the mask keep their history. A lane writes its word of a round at edge
E + 9 of its window (E the edge at which its weight register takes the window's last cycle), no later than the edge
that forms the round. A HISTORY_READ accepted at edge A reads the memory at edge A + 3 and returns the word at the given
index. When a history write and a read meet in one cycle, the write goes first and the read waits a cycle.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what follows
   * - ``core_rst_n``
     - the whole top, every lane's core domain, every register to its reset value, every queue, the references and
       counts, ROUND, every busy lane's readout. The write side of every capture FIFO is held in reset too
     - ``seq_ready``, ``dec_valid`` and ``outcome_valid`` fall at once. After release: TERMINATOR and MARKER, then normal
       service. The receiver discards up to its first ``seq_last``
   * - ``adc_rst_nN``
     - lane N's capture register and FIFO write side. Its read side is held in reset too
     - windows of lane N that lack samples are marked. STATUS bits 0 and 1 of lane N follow the read side's restart.
       Nothing else changes, and no other register is cleared

A reset of any width, even one with no edge of its clock inside it, resets its domain as the table says, provided
that it meets the minimum pulse width of *Alzey-QRD integration notes*, section Modes and resets. Memories
(kernel and history) are not cleared by any reset, and scan shift destroys their contents. ``seq_ready`` and
``dec_valid`` rise at the 3rd to 6th ``core_clk`` edge after ``core_rst_n`` is released.

In test mode (``scan_mode`` high) each reset synchronizer passes its pin straight through, so that a tester sets every
reset from its pin. A domain is then in reset while its pin is low, and a reset takes effect only at the clock edges
inside it. With ``scan_en`` low the design runs on ``scan_clk``, which replaces all five clocks. After ``core_rst_n`` is
released, ``seq_ready`` rises at the first ``scan_clk`` edge and ``dec_valid``, with the TERMINATOR, at the second, and
the streams and the outcome port then work as in functional use. The converter domains run on ``scan_clk`` too, so a
readout's windows may be marked.

A converter clock that is stopped during a core reset resets its FIFO's write side when it starts again, however late
that is. Until then the read side of that lane stays in reset. Its STATUS bit 1 is 0, bit 2 is not set by the stop, and
every window of a readout on that lane is marked.

No port accepts a transfer while the logic behind it is in reset. The register values after a core reset are those in the
tables below.

Capture and alignment
---------------------

``adc_dataN`` carries samples ``4k`` to ``4k+3`` of word k as [11:0], [23:12], [35:24], [47:36]. Each sample is a signed
12-bit number. Word k is captured at the lane pins by the ``adc_clkN`` rising edge at time ``t_k``. The converter launches it on the
edge before, and it settles no later than 0.9 ns after that edge and changes no earlier than 0.2 ns after the capturing
edge, so it is valid from ``t_k - 1.1 ns`` to ``t_k + 0.2 ns`` at the top pins.

The sample register holds two samples each cycle, samples ``2j`` and ``2j+1``. Let ``c_k`` be the first ``core_clk`` edge
later than ``t_k + 2 ns``. Samples ``4k`` and ``4k+1`` are in the sample register after edge ``c_k + 4 + late``, and
samples ``4k+2`` and ``4k+3`` after edge ``c_k + 5 + late``. ``late`` is 0 or 1 and is fixed from each start of the read
side (after a reset of either domain, or a restart) until the next one. It is shown in lane STATUS bit 0. Readouts must
be aligned to samples with the trigger delay and the time of the trigger, using FIRST_SAMPLE.

The formula holds for a converter phase that does not move after the start. Under slow phase wander the edge that loads
samples ``4k`` and ``4k+1`` stays later than ``t_k + 4 ns`` and no later than ``t_k + 10 ns`` while the fill stays within
1 to 3, and it reaches ``t_k + 10 ns`` only when a converter edge falls exactly on a core edge. From its start the
arrival can therefore move by up to two words. With ``late`` at 0 it can move 3 to 4 ns toward older words and 2 to
3 ns toward younger ones, and with ``late`` at 1 the other way round.

After a reset of either domain the read side waits for two words, then starts on the next even cycle counted from the
release of its own reset, and ``late`` says whether it waited the extra cycle. Before each read the read side checks the
FIFO's fill. A fill of 1 to 3 words is normal. Outside that range, STATUS bit 2 is set. A read with a fill of 0 gives no
samples. While the lane is idle, a fill outside 1 to 3 makes the read side start again as after a reset.

A window is marked (``res_status``, SCORES are still sent, STATUS bit 3 set) when any of its cycles had no valid sample pair.
That covers every cause: either reset, the wait for two words after it, a restart, a read with a fill of 0, and a word
written just after a reset of the write side or after a word was lost to a full FIFO (such words carry a mark bit). A marked
window's score and outcome are not defined, and the tracker ignores it.

Lane datapath
-------------

Bits [127:96] of a kernel word are stored and read back but not used. For tone t the kernel word holds, at [32t +: 32]: bits [7:0] the I weight of sample 0, [15:8] the Q weight of sample 0,
[23:16] the I weight of sample 1, [31:24] the Q weight of sample 1, each a signed 8-bit number. With the sample pair
``s0, s1`` of window cycle ``a`` and the weights of kernel word ``a``:

.. code-block:: text

   I_t += s0 * wI0 + s1 * wI1
   Q_t += s0 * wQ0 + s1 * wQ1

``I_t`` and ``Q_t`` are 32-bit and wrap (they cannot overflow for L up to 256). At the end of the window, with centroids
``c0`` and ``c1`` (each an I and Q value of 32 bits), shift ``s`` and x = (I_t, Q_t):

.. code-block:: text

   m = (c0 + c1) >>> 1           each component, 33-bit sum, arithmetic shift
   d = c1 - c0                   each component, 33 bits
   e = x - m                     each component, 33 bits
   p = e.I * d.I + e.Q * d.Q     67 bits
   score   = saturate to 16 bits (p >>> s)
   outcome = 1 when p >= 0, else 0

Then, when the window is not marked and the tone's track shift k is not 0, the chosen centroid ``c = c_outcome`` moves:

.. code-block:: text

   c.I = c.I + ((x.I - c.I) >>> k)     33-bit difference, result kept to 32 bits
   c.Q = c.Q + ((x.Q - c.Q) >>> k)

I and Q move in the same cycle. Tracking of a window is complete before the next window is classified, so window w is
scored against the centroids left by window w-1, for every L from 16 up.

A lane gives one result per window: ``res_valid`` for one cycle with ``res_outcome[t]``, ``res_score[16t +: 16]`` and
``res_status``, at a fixed latency of at most 9 cycles after its weight register holds the window's last cycle.

Registers
---------

REG_WRITE and REG_READ reach these registers. Addresses that are not listed read 0 and ignore writes. Bits outside a
register's listed fields read 0 and ignore writes. Read-only registers ignore writes. A REG_WRITE, KERNEL_WRITE or
KERNEL_READ to a busy lane is rejected with error 0x02 and sticky bit 1, and does nothing. A REG_READ of a busy lane is
allowed.

Top registers (unit 4)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x51524403
     - design identifier, TONES in [7:0]
   * - 0x01
     - STATUS
     - W1C
     - 0
     - sticky: [0] trigger rejected while busy, [1] write to a busy lane, [2] readback rejected, [3] bad packet, [4]
       scores dropped, [5] event dropped, [6] trigger with bad parameters or delay spread, [7] error packet dropped
   * - 0x02
     - BUSY
     - RO
     - 0
     - [3:0] busy lanes
   * - 0x03
     - ROUND
     - RO
     - 0
     - [7:0] index of the next round
   * - 0x04
     - TRIGGER_REJECTS
     - RW
     - 0
     - [15:0] triggers rejected while busy, saturating. Any write clears it
   * - 0x05
     - SCORE_DROPS
     - RW
     - 0
     - [15:0] SCORES packets dropped, saturating. Any write clears it
   * - 0x06
     - EVENT_DROPS
     - RW
     - 0
     - [15:0] EVENT packets dropped, saturating. Any write clears it
   * - 0x07
     - READBACK_REJECTS
     - RW
     - 0
     - [15:0] read requests rejected, saturating. Any write clears it
   * - 0x10 to 0x13
     - DELAY0 to DELAY3
     - RW
     - 0
     - [3:0] trigger delay of lane N in cycles

A counter that is cleared by a write and counts at the same edge is left at 1. A sticky bit that is set and cleared at
the same edge stays set, in the top's STATUS and in a lane's.

Lane registers (units 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - STATUS
     - RO, W1C for [3:2]
     - 0
     - [0] late, [1] read side running, [2] sticky fill error, [3] sticky marked window
   * - 0x01
     - FIRST_SAMPLE
     - RO
     - 0
     - [11:0] sample 0 and [27:16] sample 1 in the sample register in the first cycle of the first window of the last
       readout
   * - 0x10 + 8t
     - C0_I of tone t
     - RW
     - 0
     - centroid 0, I. Reading it copies C0_I, C0_Q, C1_I and C1_Q into the readback copy in one cycle
   * - 0x11 + 8t
     - C0_Q
     - RW
     - 0
     - writes the centroid, reads return the readback copy
   * - 0x12 + 8t
     - C1_I
     - RW
     - 0
     - as C0_Q
   * - 0x13 + 8t
     - C1_Q
     - RW
     - 0
     - as C0_Q
   * - 0x14 + 8t
     - TONE_CONFIG
     - RW
     - 0
     - [5:0] score shift s, [12:8] track shift k (0 stops tracking)
   * - 0x15 + 8t
     - ACC_I
     - RO
     - 0
     - I of the tone's last window
   * - 0x16 + 8t
     - ACC_Q
     - RO
     - 0
     - Q of the tone's last window

The lane has one readback copy, shared by its tones: reading C0_I of tone t fills it with tone t's four words, and a read
of C0_Q, C1_I or C1_Q of any tone returns the copy. A read of C0_I followed by the other three words of the same tone
therefore returns centroids that existed together in one cycle, even while the tracker moves them. The readback copy is
cleared by a core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - trigger while any lane is busy
     - trigger rejected (error 0x01), the running readout is unchanged
   * - write to a busy lane (kernel, register), kernel read of a busy lane
     - rejected (error 0x02)
   * - register read of a busy lane
     - served, through the readback copy for centroids. ACC_I and ACC_Q are separate reads and may come from different
       windows
   * - history write and history read in one cycle
     - write first, the read a cycle later
   * - read request while the readback place is taken
     - rejected (error 0x03), and the sequencer stream does not wait
   * - several packets ready for the decoder stream
     - by the priority above, whole packets
   * - event, scores and outcome of one round
     - outcome bus and event queue in the same cycle, scores after
   * - two register writes to one address in consecutive packets
     - applied in order, the later wins
   * - trigger and register write to DELAYn in consecutive packets
     - applied in order, a trigger uses the delays written before it
   * - register write to a lane just after its readout, and the tracking of the readout's last window
     - the write is applied no earlier than the tracker's move and wins over it

Lane ports
----------

The lane is seen only through the top, but its pins carry these signals. The cycle numbers are those of the lane's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and raw reset
   * - ``adc_clk``, ``adc_rst_n``, ``adc_data``
     - in
     - 1, 1, 48
     - converter clock, raw reset and bus
   * - ``kernel_data``
     - in
     - 96
     - kernel macro read data, captured in the weight register in the cycle where ``ctl_valid`` is high
   * - ``ctl_arm``
     - in
     - 1
     - high from two cycles before the first ``ctl_valid`` of a readout until its last ``ctl_valid``
   * - ``ctl_valid``, ``ctl_first``, ``ctl_last``
     - in
     - 1
     - window cycle control, in the same cycle as the kernel word
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - register request, one cycle
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read data, two cycles after a read request
   * - ``res_valid``, ``res_outcome``, ``res_score``, ``res_status``
     - out
     - 1, 3, 48, 1
     - result of a window
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - chains 0 to 3 on ``core_clk``, chain 4 on ``adc_clk``
