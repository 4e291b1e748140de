Top route with the register tree balanced and the SRAM offsets trimmed on the routed wires
==========================================================================================

Run top-route8 rebuilt the top from its clock tree on with ``make top-eco``, on the placed database and the lane
views of run top-route7 (lane of run lane-route2), whose inputs have not changed. The stages up to GDS ran at commit
a63bc54 and the ECO stage at commit c10970d, which changed only that stage's verdict line and the picture's legend.
Three changes went into the clock tree hook and the stages after routing (*Alzey-QRD specification*, section Top
clock tree, and *Alzey-QRD offset schedule*):

- the detour step of commit 3cdbf26, judged at global route in run top-trial-detours;
- the register tree balance: from the root down, every tree buffer whose subtree's latest register comes earlier
  than the 0.99 quantile of the top's registers gets ``BUFx4`` pads ahead of it, and registers that share a net with
  tree buffers get pads of their own;
- the SRAM branches built 25 ps earlier than the plan, and an ECO stage on the routed top that slows a branch by
  swapping its gate and pads to RVT on the same wires, measured on its own extraction at SS and FF.

Trial at global route
---------------------

A trial in a work folder of its own (run top-trial-balance) took the placed database through the tree step and
global route with the first form of the balance: no pads for registers that share a net with tree buffers, and the
SRAM branches aimed at the plan itself. A first attempt (run top-trial-balance-first) counted a pad as 18 ps and
rounded down, then measured the pads in a second round. The pads came at about 30 ps with their load, so the
subtrees overshot the target of 471.1 ps, and it was stopped in the tree step:

.. code-block:: text

   balance round 1: 130 pads of BUFx4_ASAP7_75t_L, 29.7 ps each
   register tree at SS after round 1: 2375 registers, 435.8 to 511.8 ps, mean 480.6, 5% at 462.1, 95% at 499.6
   balance round 2: 1 pads of BUFx4_ASAP7_75t_L, 36.7 ps each

The hook then counted 36 ps in its first round and rounded down, and measured the pads in two more rounds:

.. code-block:: text

   register tree at SS before the balance: 2375 registers, 355.3 to 471.6 ps, mean 409.7, 5% at 367.0, 95% at 451.5
   register tree balanced to 471.1 ps, the 0.99 quantile
   balance round 1: 62 pads of BUFx4_ASAP7_75t_L, 31.4 ps each
   balance round 2: 58 pads of BUFx4_ASAP7_75t_L, 33.2 ps each
   balance round 3: 52 pads of BUFx4_ASAP7_75t_L, 35.3 ps each
   register tree at SS after round 3: 2375 registers, 409.8 to 481.0 ps, mean 465.6, 5% at 453.6, 95% at 479.4
   register tree delayed by 5 stages: mean 551.4 ps at SS

The low end stayed at 409.8 ps: registers hung on nets that also drive tree buffers, which the first form could not
pad. The run below pads them too.

The run
-------

``make top-eco`` took the placed top through the tree step (5 minutes), global route (18), detailed routing (46 on
eight threads, 5,964 violations after the first iteration, then 785, 433, 10, 1, 1 and 0), the flow's final report
and GDS (4), and the ECO stage with its own final report and GDS (6). The hook printed:

.. code-block:: text

   register tree at SS before the balance: 2375 registers, 355.3 to 471.6 ps, mean 409.7, 5% at 367.0, 95% at 451.5
   balance round 1: 66 pads of BUFx4_ASAP7_75t_L, 31.4 ps each
   balance round 2: 58 pads of BUFx4_ASAP7_75t_L, 33.2 ps each
   balance round 3: 53 pads of BUFx4_ASAP7_75t_L, 35.3 ps each
   register tree at SS after round 3: 2375 registers, 452.0 to 481.0 ps, mean 465.7, 5% at 453.6, 95% at 479.4
   registers wanted at 560.5 ps at SS
   register tree delayed by 5 stages: mean 551.7 ps at SS
   u_history_ram0.u_ram clock at SS 425.7 ps with 3 pads, 125.9 ps before the registers

At global route, against the trial and run top-route7:

.. list-table::
   :header-rows: 1

   * - figure at global route, SS
     - run top-route7
     - run top-trial-balance
     - this run
   * - top registers (ps)
     - 508.4 to 693.8, mean 571.3
     - 506.8 to 584.8, mean 567.8
     - 555.6 to 586.4, mean 570.5
   * - lane ``core_clk`` pins (ps)
     - 299.8 to 333.0
     - 308.3 to 348.0
     - 308.1 to 319.8
   * - SRAM clock pins (ps)
     - 481.3 to 506.3
     - 480.0 to 507.4
     - 453.3 to 487.4
   * - setup (ps)
     - +3.0
     - +23.6
     - +6.9 (``dec_ready`` into the slice)
   * - hold at FF (ps)
     - +14.7
     - +14.5
     - +14.8
   * - hold buffers
     - 2,442, 7.52%
     - 2,206, 6.76%
     - 1,951, 5.99%

The register tree spans 31 ps at global route, against 185 ps in run top-route7, and global route left no overflow.

ECO stage
---------

The stage extracted the routed top and measured the offsets at SS and FF (``eco_offsets.txt``). The western SRAMs
came early by more than the plan's tolerance at FF, and one pass swapped the gate and the pad beside it to RVT on
each of them:

.. code-block:: text

   before, extracted here
     SRAM clock pin           SS (ps)   FF (ps)  within plan
     u_history_ram0.u_ram/clk     113.9      77.4  SS
     u_history_ram1.u_ram/clk     111.1      75.2  SS
     u_history_ram2.u_ram/clk      95.7      57.5  SS and FF
     u_kernel_ram0.u_ram/clk     113.9      77.5  SS
   pass 1, Vt swaps
     u_history_ram0.u_ram: 113.9 / 77.4 ps, u_history_ram0.u_clock_gate.u_icg, clkpad_115018 to RVT, predicted 89.1 / 70.1 ps
   after pass 1
     u_history_ram0.u_ram/clk      89.1      70.1  SS and FF
   PASS 0 of 16 offsets outside the plan, Vt swaps on the routed wires, no routing, 1 min

The same stage had been tried once (run top-eco-trial) on the routed top of run top-route7, in a scratch folder,
with a copy of the script whose plan was set to 60 ps at SS and 30 ps at FF so that it had something to swap. Its
measurement before any change gave the offsets of that run's flat clock report to the tenth of a ps, and each
predicted value after a swap was the measured one:

.. code-block:: text

   before, extracted here
     u_history_ram0.u_ram/clk      84.5      61.2  neither
     u_history_ram2.u_ram/clk      66.9      42.6  SS and FF
   pass 1, Vt swaps
     u_history_ram0.u_ram: 84.5 / 61.2 ps, u_history_ram0.u_clock_gate.u_icg, clkpad_124844, clkpad_114843, clkpad_104842 to RVT, predicted 45.2 / 49.4 ps
   after pass 1
     u_history_ram0.u_ram/clk      45.2      49.4  SS and FF
   PASS 0 of 16 offsets outside the plan, last detailed route 0 violations, 1 min

.. list-table::
   :header-rows: 1

   * - western SRAMs, trial plan 60 / 30 ps
     - before (SS / FF, ps)
     - after four swaps each (SS / FF, ps)
   * - history and kernel macros of lanes 0 and 1
     - 82.5 to 84.8 / 59.6 to 61.6
     - 43.0 to 45.4 / 47.8 to 49.8

Four swaps took about 39 ps off the SS offset and 12 ps off the FF one. The verdict line then still named a detailed
route that had not run; commit c10970d corrected it.

Project checks
--------------

``make signoff-scripts`` read the top after the ECO stage. Flat timing and the clock targets:

.. code-block:: text

   PASS core_clk insertion 537.1 ps, limit 600 at SS
   PASS core_clk skew 76.8 ps, limit 100 at SS
     earliest u_lane0/u_control/weights[4]$_DFF_P_/CLK, latest u_readback.address[2]$_DFFE_PP_/CLK
   PASS offset u_history_ram1.u_ram/clk 86.4 ps early, planned 100 early
   PASS offset u_history_ram3.u_ram/clk 97.1 ps early, planned 100 early
   PASS offset u_history_ram0.u_ram/clk 70.1 ps early, planned 55 early        (FF)
   PASS offset u_kernel_ram2.u_ram/clk 56.9 ps early, planned 55 early         (FF)

.. list-table::
   :header-rows: 1

   * - flat figure (ps)
     - run top-route7, SS
     - this run, SS
     - run top-route7, FF
     - this run, FF
   * - setup / hold, functional
     - +15.3 / +31.1
     - +5.4 / +27.8
     - +186.2 / +3.0
     - +193.5 / +7.1
   * - hold, shift
     - +30.5
     - +22.4
     - +0.5
     - +4.9
   * - converter bus hold in shift, worst lane
     - \-
     - +39.5
     - +0.5
     - +12.7
   * - top registers from the pin
     - 454.7 to 626.8, mean 514.3
     - 490.8 to 537.1, mean 513.9
     - 385.5 insertion
     - 298.8 to 332.2
   * - lanes' registers
     - 456.2 to 532.7
     - 460.4 to 523.4
     - \-
     - 274.2 to 317.7
   * - SRAM offsets, early (plan 100 at SS, 55 at FF)
     - 66.0 to 84.8, 4 of 8 within
     - 86.4 to 97.1, 8 of 8 within
     - 42.0 to 61.6
     - 56.9 to 70.2, 8 of 8 within

Setup in flat timing fell to +5.4 ps, on ``dec_ready`` into the decoder port slice, whose input drives a ``NOR2x2``
that reaches its 31.9 fF load with a 169 ps slew. Its launch counts from the mean register arrival, and the slice's
register is clocked 466.2 ps after the pin (early, with the derate). Why the margin fell from +15.3 ps was not traced. The scan shift through all 22 chains and the four-state check passed. The hold buffers serve scan inputs first
(1,607 of 1,951, most at the arbiter's queue entries), then register inputs (241, most at the receiver's beat data
behind ``seq_data``) and SRAM inputs (31), with 72 in chains that serve several classes.

Whole sign-off
--------------

``signoff run signoff/qrd_top.toml --record`` on the top after the ECO stage (DRC 38 minutes of it):

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 501 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row qrd_top:clocks:port_skew/func/SS/core_clk: remove the row
   PASS  drc          3 of 3 items passed, 2262 s
   SIGNOFF FAIL qrd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed on the design; the one failure is the pending row of the port skew, which the run met (21.5 ps
against 50 ps). The row was removed together with the pending rows of the project's scripts, which the same run met,
and the pending list is empty. ``signoff run signoff/qrd_top.toml --only lock,clocks`` then passed the clocks group,
and ``signoff run signoff/qrd_top.toml --release`` gave:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 466 s
   PASS  drc          3 of 3 items passed, 2426 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run top-route7
     - this run
   * - setup, func SS (ps)
     - +18.6
     - +5.4
   * - hold, func SS / TT / FF (ps)
     - +31.1 / +15.0 / +3.0
     - +27.8 / +17.8 / +7.1
   * - hold, shift SS / TT / FF (ps)
     - +30.4 / +13.2 / +3.0
     - +22.4 / +13.8 / +4.9
   * - register clock slew at TT (ps, limit 60)
     - 31.2
     - 30.6
   * - port skew (ps, limit 50)
     - 58.3
     - 21.5
   * - hold buffers (share of cell area)
     - 7.52% (2,442)
     - 5.99% (1,951)
   * - cell area (um2), power (mW), IR drop
     - 2,366.8, 97.3, 0.44%
     - 2,373.8, 97.6, 0.44%

A second ``signoff run signoff/qrd_top.toml --record``, with the row removed, gave ``SIGNOFF PASS qrd_top: 29
passed`` and wrote the same figures to runs/signoff.csv.

The lane's sign-off ran again beside the top's build, at the same commit, with ``--record`` and with ``--release``:
SIGNOFF PASS, 27 and 28 checks passed (run lane-route2's database and views, unchanged).
