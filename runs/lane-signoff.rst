Lane sign-off after the shift-hold repair
=========================================

The lane was taken again from its placed database through the clock tree, routing and its views, with the clock
tree hook that drops the hold exceptions between ``adc_clk`` and ``core_clk`` during repair (run lane-route). In
shift mode one clock drives both trees, so the FIFO's crossings now get hold buffers as if they were timed paths.
The rebuild is in the flow's base variant, and a whole ``signoff run signoff/qrd_lane.toml`` on it gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1056 s
           note: survivor 7 (all): rtl/clock_gate.sv:9: u_control.arm stuck at 1 at pin ENA of u_control.u_datapath_gate.u_icg
           note: survivor 103 (control): rtl/qrd_lane_control.sv:32: u_control.valid stuck at 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS qrd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The first whole run on the rebuild passed every check but record, which failed only because the pending row for the
missing record was still listed. That run wrote runs/signoff.csv with ``--record``, the row was removed, and the
second run above passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run lane-route
     - this run
   * - setup, func SS (ps)
     - +11.2
     - +14.1
   * - hold, func SS / FF (ps)
     - +23.3 / +12.9
     - +23.6 / +12.3
   * - hold, shift SS / TT / FF (ps)
     - -92.8 / -75.2 / -68.0
     - +12.9 / +11.9 / +9.2
   * - hold buffers (share of cell area)
     - 2.46%
     - 2.48% (2,543 inserted at the clock tree)
   * - cell area (um2), utilization
     - 6,489.1, 64.3%
     - 6,517.6, 64.6%
   * - power (mW), IR drop
     - 15.75, 0.287%
     - 15.80, 0.287%
   * - DRC, LVS, equivalence, gate-level runs
     - 0, pass, pass, 14 of 16
     - 0, pass, pass, 16 of 16

Detailed routing ended with no violation after 8 iterations (``Number of violations = 0.``). The core tree reads
235 to 269 ps at the lane's registers at SS (mean 249.7 ps over 4,415 registers), which the top uses as the lane's
insertion delay, and the adc tree 108 to 111 ps. Sign-off's clock_skew_ns reads 149 ps over both trees together.

The two mutants that survive are listed in *Alzey-QRD verification*: a clock-gate enable held at 1 changes only
power, and ``ctl_valid`` held at 1 has no effect because the top raises ``ctl_first`` and ``ctl_last`` only with it.
