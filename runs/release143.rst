Release 1.4.3
=============

Release 1.4.3 is release 1.4.2's design with two changes that reach no layout: the interface judges the readback place
at the edge at which a packet acts, and it gives the ports' behaviour in test mode, which case C of
``qrd_reset_edge_tb`` checks.

Mutants with case C
-------------------

Run top-mut143 is ``signoff run signoff/qrd_top.toml --only mutants -j 4`` with the benches of the commit that adds
case C, in an output folder of its own (5 minutes). The mutant draw and the RTL are release 1.4.2's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 307 s
           note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/qrd_capture_fifo.sv:123: u_lane2.u_capture.u_reset_ack_core.stage2_q stuck at 0 in '~reset_ack_core', in the logic of u_lane2.u_capture.read_rst_n

Mutant 21 is caught by ``qrd_reset_edge_tb.seed=1``, which fails on it with ``outcome_valid`` low for the round in test
mode. The check gives ``mutants_percent`` 100.0 and ``control_mutants_percent`` 95.0, against 96.7 and 95.0 in run
top-r142d. ``make reset-edge-test-bad`` holds ``outcome_valid`` low while ``scan_mode`` is high in a copy of the RTL,
and the bench fails on it with the round in test mode (8 of 32 tries), the decoder stream (8) and the readout formed
before the reset (2).
