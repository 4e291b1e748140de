Alzey-QRD design review
=======================

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it. Findings
R1 to R15 come from the review of the plan, and S1 to S6 are the cases of a second review that held for the fixed plan.
C1 to C3 are cases found in timing closure of the routed top, which changed the decoder port, the scan enable
distribution and the top's clock tree.
A1 is a case found after RTL freeze, in a sweep of converter clocks that start late after a core reset.
E1 is a case found in the RTL of release 1.2 and fixed by the ECO of release 1.3.
AR1 to AR4 come from the review of release 1.4's area recovery, which shares the classifier's multipliers and the
tracker's arithmetic between the tones. Each row says which of its covering runs has a result on release 1.4, and
which is still pending.
Each fix is now part of *Alzey-QRD specification* and *Alzey-QRD interface*. Tests are runs of the top testbench
(``+test=NAME``), and the rest are flow checks.

The testbench runs are described in *Alzey-QRD verification*. All nine of release 1.2 pass, and release 1.3 adds a
tenth, ``readback_edge``, which passes on its RTL and fails on that of release 1.2. The flow checks for R7 and R15 are
``make flat-timing`` (the converter bus at SS and FF, the offsets against the schedule), R14 is the top's sign-off
power and ir checks, and R13 is the floorplan check script, run on the placed lane and top. R7, R14 and R15 have been
run on the routed and extracted top of run top-route4 (*Alzey-QRD offset schedule*).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 35 20

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - Trigger A (mask 0011, L = 64, 8 windows) and one cycle later trigger B (mask 0100, L = 16). Lane 2 gives four
       rounds for each round of lanes 0 and 1. Outcome words mix two readouts and events pair unrelated rounds,
       with no flag.
     - One readout at a time. A trigger while any lane is busy is rejected (error 0x01) and counted. Unmasked lanes
       give zero bits and keep their references, and the event carries the mask.
     - ``triggers`` (trigger B one cycle after A rejected and counted)
   * - R2
     - high
     - Lane 0 runs L = 256 with 16 windows. A classifier write to lane 0 holds ``seq_ready`` low and keeps a lane 1
       trigger waiting about 4,000 cycles, and lane 1 integrates the wrong samples, unflagged.
     - The sequencer stream never waits on a lane. Writes and kernel reads to a busy lane are rejected (error 0x02,
       sticky bit). ``seq_ready`` falls only in reset or with the receiver's own queue full.
     - ``config`` (rejected writes to a busy lane, then a trigger at T + 5 + d)
   * - R3
     - high
     - Either reset alone in mid-traffic, or the two released in either order, leaves the FIFO pointers apart (write
       12, read 0, three Gray bits changing on one edge). With locked rates the wrong fill, stale entries and extra
       latency last for good.
     - The FIFO is reset as one unit, each side by either reset synchronized into its domain. The read side waits for
       two words and then reads on a fixed schedule. A fill outside 1 to 3 is flagged and re-centred while idle.
     - ``core_reset``, ``adc_reset``, ``reset_order``
       (each reset alone, skewed releases, a readout in the first cycle after)
   * - R4
     - high
     - The pins-to-sample latency is about 9 to 11 ns, not 6, and depends on which core edge resolves the
       synchronizer. Weight 0 then meets a different sample pair after each reset.
     - The latency is fixed after each reset at one of two values one cycle apart (``late`` in lane STATUS). A
       per-lane trigger delay of 0 to 15 cycles aligns weight 0, and FIRST_SAMPLE shows the first pair.
     - ``workload`` (16 converter phases), ``reset_order``
   * - R5
     - high
     - A core reset in mid-packet leaves a kernel write's data beat to be parsed as a header, which can start a random
       trigger. A synchronously reset ``seq_ready`` is still high at the reset edge, and a beat is lost.
     - ``seq_last`` frames packets, and after reset the receiver discards up to the first ``seq_last``. ``seq_ready``,
       ``dec_valid`` and ``outcome_valid`` are gated by the reset pin and by a copy of the reset synchronizer beside
       each port, which keeps them low until the logic behind them has been reset, even after a reset with no clock
       edge inside it. The decoder stream restarts with a marker (completed by S4 and S6).
     - ``core_reset`` (reset in mid-packet on both streams)
   * - R6
     - high
     - A converter reset in a readout gives windows of zeros or stale words. They are marked, but tracking still moves
       the centroid (with k = 4, 64 such windows leave 0.016 of it). The overflow mark reaches the core side before
       the gap and marks the wrong window.
     - A 49th FIFO bit marks the first word after a drop or a write-side reset. The window that reads it, or reads an
       empty FIFO, is marked and not tracked (widened by S1).
     - ``adc_reset`` (centroids after tracking against the model)
   * - R7
     - high
     - Converter bus hold at SS against the pin with a full 350 ps adc tree is
       0.2 + 0.067 - 1.05 x 0.350 - 0.01 = -0.11 ns on all 48 bits.
     - The adc tree is held to 200 ps at SS with the mux under the lane pin, giving +0.047 ns at SS and +0.11 ns at FF
       before delay cells. Delay cells in the lane add the rest, and the lane's constraints state the split
       (valid 1,050 ps before and 150 ps after the lane's ``adc_clk`` pin).
     - ``make flat-timing`` (``adc_data*`` at SS and FF, and the adc insertion from the top pin); on the routed top
       of run top-route8 all 48 bits of every lane hold in functional mode with +104.9 ps at SS and +133.0 ps at FF,
       and in shift mode with +39.5 ps at SS and +12.7 ps at FF; the adc tree is 153.9 ps at SS. (In run top-route4
       the bus missed hold in shift mode, since ``scan_clk`` reached the lanes' ``adc_clk`` pins late.)
   * - R8
     - medium
     - L = 256 and a tone at 512 LSB give accumulators near 2^24 and a linear score near 2^45, so every score
       saturates to plus or minus 32767.
     - The score is sat16(p >>> s) with a 6-bit shift s for each tone in TONE_CONFIG and in the model.
     - ``windows`` (L = 16 and 256, unsaturated scores against the model)
   * - R9
     - medium
     - The latency budget left out the snapshot and undercounted the FIFO. With results after tracking the latency
       reached 35 ns against 28.
     - Results are registered right after classification and tracking follows. The budget is 23 ns planned, and the
       worst case, with a delay spread of 3 cycles, phase wander within the fill check and a packet under way, is
       27 ns (*Alzey-QRD specification*, section Event latency).
     - ``workload`` (``event_latency_ns`` over the phase sweep at a delay spread of 3)
   * - R10
     - medium
     - A centroid read as two words during tracking returns the old I and the new Q, a pair that never existed.
     - Reading C0_I copies the tone's four centroid words into a readback copy in one cycle.
     - ``windows``, ``config`` (reads during tracking)
   * - R11
     - medium
     - With ``dec_ready`` low for more than 8 rounds an event is dropped, but the next one is still XORed with the
       dropped round, and the decoder's event chain stays wrong.
     - Scores are dropped before events. A dropped event leaves the reference as it was, and the next event carries
       the number of rounds it covers (made per lane by S3).
     - ``stall`` (long decoder stall)
   * - R12
     - medium
     - The lane learns of a readout only from ``ctl_valid`` with word 0, too late to open its integrator clock gate.
     - A registered ``ctl_arm`` rises two cycles before the first ``ctl_valid`` and opens the gate.
     - ``workload``, ``windows`` (first window of every readout exact)
   * - R13
     - medium
     - Stacks of 16.72 + 20 + 16.72 um over 55 um lanes 8 um apart leave 9.56 um plain channels between history and
       kernel macros.
     - Each stack spans its lane exactly, kernel macro flush with the west edge and history macro with the east edge,
       so the channel between stacks equals the lane gap.
     - the floorplan check script, which also measures macro gaps (run on the placed top)
   * - R14
     - medium
     - The kit's SRAM Liberty charges 1.345 pJ on each clock edge with no enable, so an ungated history macro draws
       about 2.8 mW against the 1 mW assumed.
     - Each macro clock is gated and runs only in access cycles. The limits add 3 mW and 1 mW on top of the model's
       power, which is conservative.
     - sign-off power and ir at the top: on the routed top of run top-route4 both pass, with 96.7 mW in all (89.2 mW
       of it the SRAMs' model) and 0.47% of static drop
   * - R15
     - medium
     - An offset built as 100 ps early at SS from cell delay is about 55 ps at FF, and one planned value misses the
       20 ps tolerance at one corner. Macro inputs without an offset also need about 50 ps of hold buffering each.
     - The offset schedule has a planned value for each corner (100 ps at SS, 55 ps at FF). Both macros of a lane
       are clocked early, which also meets their input hold.
     - ``make flat-timing`` (the offsets against *Alzey-QRD offset schedule* at SS and FF); on the routed top of run
       top-route8 all 8 SRAMs are within plan at both corners (86.4 to 97.1 ps at SS, 56.9 to 70.2 ps at FF), after
       the ECO stage of C5
   * - S1
     - high
     - A trigger right after a core reset integrates while the read side still waits for its two words. The window
       reads no marked word and no empty FIFO, so it is not marked, and tracking moves the centroids on zeros.
     - A window in which any cycle lacked a valid sample pair is marked and not tracked, whatever the cause (either
       reset, the wait after it, a restart, an empty read or a marked word).
     - ``core_reset``, ``adc_reset`` (a readout while the read side refills)
   * - S2
     - high
     - A register read arrives while the reply buffer still holds an earlier reply under a decoder stall. Holding the
       read stops the sequencer stream, and the trigger behind it is accepted late and integrates the wrong samples.
     - The read is rejected (error 0x03) and counted. The stream never blocks, and a trigger's first window always
       comes 5 + d cycles after the trigger is accepted.
     - ``stall`` (reads rejected during a stall, then a trigger at its planned edge)
   * - S3
     - high
     - With one reference for the whole round, round 5 (mask 0011) dropped and round 6 (mask 0100) sent make round 7
       (mask 0011) form against round 6, which holds no outcomes for lanes 0 and 1.
     - Each lane has its own reference outcome and covered-round count, updated only when an event that includes the
       lane is sent.
     - ``stall`` (drops while the masks change)
   * - S4
     - high
     - A core reset in the middle of a SCORES packet leaves the decoder inside that packet. It reads the MARKER as the
       next beat and loses its framing.
     - After reset the top sends a one-beat TERMINATOR and then the MARKER, and the decoder discards the packet that
       ends right before a MARKER.
     - ``core_reset`` (reset in the middle of a SCORES packet)
   * - S5
     - medium
     - Masked lanes with delays 0 and 15 make the earlier lane's event wait 15 cycles for the later one, about
       23 + 15 + 2 = 40 ns against 28.
     - A delay spread above 3 cycles among the masked lanes is rejected (error 0x05). At 3 cycles the worst case is
       within 28 ns (*Alzey-QRD specification*, section Event latency).
     - ``workload`` (latency at a spread of 3), ``triggers`` (a spread of 4 rejected)
   * - S6
     - medium
     - After a clean core reset the sequencer's first packet, for example a one-beat TRIGGER, is discarded by the
       receiver's rule of discarding up to the first ``seq_last``, with no notice.
     - The sequencer sends a one-beat NOP first after each core reset, and any complete packet after it takes effect.
     - ``core_reset`` (NOP, then a packet in the first cycle it is accepted)
   * - A1
     - medium
     - A converter clock stops across a core reset and starts again 12 or more cycles after the release. The read side
       leaves its fixed 16-cycle hold before the write side's cleared pointer arrives and flags a fill error, and
       after about 18 cycles the write side is never reset, against the rule of *Alzey-QRD specification*, section
       Resets, that a stopped domain is reset when its clock starts again.
     - A four-phase request and acknowledge between the core side and the FIFO's write side replaces the fixed hold.
       The read side stays in reset until the acknowledge has fallen, however late the clock returns, and a lane whose
       clock never returns keeps it in reset and has its windows marked.
     - ``clock_stop`` (one lane's clock back 12, 18 and 200 cycles after the release, and one that never returns),
       which fails on the frozen RTL
   * - C1
     - medium
     - ``dec_ready`` arrives 500 ps into the cycle at the east edge and reached the event former's covered counts and
       references through the queues' room, over the top's logic in the middle of the 330 um die. The routed top of
       run top-route5 missed setup at SS by 4.8 ps on three such paths.
     - A two-entry register slice at the decoder port takes ``dec_ready``, the arbiter sees its registered ready, and
       a queue place is freed at the edge after the last beat leaves the port. Non-event packets start only with the
       slice empty, so priority holds through a stall. An event reaches the port one cycle later.
     - all testbench runs (``stall`` for order and drops under a stall, ``workload`` for the latency), and setup at SS
       on the next routed top
   * - C2
     - medium
     - The functional constraints hold ``scan_en`` at 0, so the flow's repair never sees its slew. On the routed top
       of run top-route5, 16 pins of the scan enable network stood at 384 to 402 ps against 320 ps at every corner.
     - ``scan_en`` is distributed by a designed tree of tile and branch buffers over its loads, and at global route
       the scan controls are freed from case analysis and repaired before the routing is finished.
     - sign-off's electrical check on the routed top (run top-route7)
   * - C3
     - medium
     - Left to the tree builder, the top's leaf buffers stood a median of 42 um from their sinks, and the root delay
       stages and pads were judged with placement parasitics. Run top-route5 had 569 register clock pins over the
       60 ps slew limit at TT, a core_clk skew of 123.8 ps and SRAM offsets outside their schedule.
     - The leaf buffers move to their sinks and long leaf nets are cut. The lanes hang on one branch beside the clock
       mux and the SRAM clock gates on a balanced tree, and every clock net is routed on M4 to M7
       (*Alzey-QRD specification*, section Top clock tree).
     - sign-off's clocks check and ``make flat-timing`` on the routed top (run top-route7)
   * - C4
     - high
     - The tree builder hangs whole subtrees of the middle columns on nodes at the ends of the north strip. In run
       top-route7 the top's registers spread over 185 ps at global route and 454.7 to 626.8 ps once extracted: the
       core_clk insertion (626.8 ps), skew (172.1 ps) and port skew (58.3 ps) missed.
     - After the wire repair, a register-tree buffer far behind a last-level node beside it takes its clock from that
       node, and every subtree whose latest register is early gets pads ahead of it, from the root down, to the 0.99
       quantile of the top's registers (*Alzey-QRD specification*, section Top clock tree).
     - ``make flat-timing`` and sign-off's clocks check on the routed top of run top-route8: insertion 537.1 ps, skew
       76.8 ps, port skew 21.5 ps
   * - C5
     - medium
     - The SRAM branches were balanced with placement parasitics, and the extraction put them 16 to 33 ps later
       against the registers (run top-route7), so the SRAMs of lanes 2 and 3 missed the schedule at SS.
     - The branches are built 25 ps earlier than the plan, and an ECO stage on the routed top measures the offsets on
       its own extraction at SS and FF and slows each branch that is too early by swapping its gate and pads to RVT on
       the same wires, in at most three passes (*Alzey-QRD offset schedule*).
     - ``make top-eco`` (eco_offsets.txt) and ``make flat-timing`` on the routed top of run top-route8: all 8 SRAMs
       within plan at SS and FF
   * - E1
     - medium
     - A READBACK's last beat leaves the decoder port at edge X. A REG_READ, KERNEL_READ or HISTORY_READ whose
       packet forms at X + 1 finds the readback place still taken, because the slot's busy flag clears only at
       X + 1 while the queues free their places in the cycle after X. The read is rejected with error 0x03, STATUS
       bit 2 and READBACK_REJECTS, and no READBACK follows.
     - The slot reads as free in the cycle in which the decoder slice reports its release, and a request at the next
       edge takes it (*Alzey-QRD interface*, section Output priority and drops). Release 1.3 makes the change as a
       gate-level ECO on the routed top of release 1.2.
     - ``readback_edge`` (every read kind formed at X, X + 1 and X + 2, with ``dec_ready`` held high and toggling)
   * - AR1
     - medium
     - A sketch of the shared classifier registered the results T + 5 cycles after the window's last cycle E, at E + 8
       for three tones and E + 9 for four. A READBACK or ERROR packet already under way when the event is formed takes
       2 cycles, so the worst event latency was 28 ns at three tones, with no margin against the limit (release 1.3 had
       1 ns), and 29 ns at four, over it.
     - The carry-propagate add, the shift and the saturation share one stage into each tone's score register, so the
       results come at E + 7 for three tones, as in release 1.3, and E + 8 for four. The worst case is 27 ns and
       28 ns (*Alzey-QRD specification*, section Event latency). A SCORES packet does not start at the edge that forms
       a round or at the edge before it, so no packet under way holds an event back by more than 2 cycles.
     - the lane-alone bench's bound of 9 cycles on every result; ``workload`` (``event_latency_ns``); the bench case
       tests/qrd_readback_latency_tb.sv, a READBACK under way when a round's last result is due, at the worst
       converter phase and a delay spread of 3, with ``readback_event_latency_ns`` against 28 ns. On release 1.4 the
       lane's bench and the workload pass in the lane's sign-off (run lane-r14, 21.687 ns), and the bench case gives
       26.940 ns (make readback-latency in CI, commit 0751fe7). The top signs off in release 1.4.2 (run
       top-r142d). The bench's case ``scores_hold``, SCORES packets held back behind bursts of ERROR packets with the
       converter words aged by 2.9 ns at ``late`` 0 and 1.9 ns at ``late`` 1, gives 26.865 ns at both (make
       readback-latency, commit d787151), where release 1.4.1's RTL gave 28.865 ns.
   * - AR2
     - medium
     - Four tones with two tracker units at L = 16. The centroids are written at E + 14, and the bias passes enter the
       shared multipliers at E + 16 to E + 19, while the next window's sum passes of tones 0 and 1 enter at E + 18
       and E + 19, so two passes meet in each of those cycles. The sketch let the four-tone derivative reuse the
       three-tone schedule.
     - The tracker units follow ``TONES``: two (I and Q) at three tones and four above, which take both candidates of
       a tone in one cycle. At four tones the write comes at E + 10, the bias passes enter at E + 12 to E + 15, and
       bias 3 is loaded at E + 18, before the next window needs it from E + 22 (*Alzey-QRD specification*, sections
       Schedule at three tones and Four-tone schedule).
     - the trial synthesis of release 1.4 at four tones with four tracker units (its record in runs/); the
       specification's four-tone schedule; the classifier's assertion that no two passes enter the shared multipliers
       in one cycle, which fails any bench run in which that happens. On release 1.4 the trial synthesis gave
       45,966 cells (run lane-r14-t4-synth), the lane's bench ran with the assertion silent (run lane-r14), and make
       pass-collision (CI) sees it fire on a bias pass moved onto the next window. The bench runs at three tones, so
       the assertion never sees the four-tone schedule.
   * - AR3
     - medium
     - A spare flop with every input tied has no clock, so its D pin is an unconstrained endpoint, which fails CI at
       global placement. A clocked spare flop left off the chains breaks full scan.
     - Spare cells are gates only (logic gates, an inverter and a buffer in each group), with inputs tied and outputs
       open, named ``spare_*`` and counted apart from the units. The 62% outline is sized on the synthesized cells
       plus the spare cells.
     - CI's flow through global placement, which fails on an unconstrained endpoint, and its early check of each
       level; the scan shift simulation through every chain; the targets script's starting utilization. On release
       1.4 CI's placement and early checks pass with the lane's 91 spare groups (commit 07308da), and the floorplan
       check holds the spare cells to gates only, tied and fixed. The scan shift simulation and the targets script
       are pending.
   * - AR4
     - low
     - The tracker estimate of 3,100 cells left out the store of 2T candidates of 64 bits, which does not shrink.
       The plan's data flow still said that classification and tracking finish within 16 cycles, which no longer
       holds.
     - The tracker is planned at about 3,200 cells and the lane at about 38,000 to 38,400 with the spare cells. The
       specification now says that every tone's centroids and bias are ready before the next window first uses them.
     - the first synthesis of release 1.4, with its cell count by unit (in the record of release 1.4's trial
       synthesis in runs/): 36,754 cells, the tracker 3,179 (run lane-r14-synth).
