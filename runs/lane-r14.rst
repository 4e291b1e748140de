Lane of release 1.4 with the shared classifier and tracker
==========================================================

Run lane-r14 built the lane with ``make lane-final`` at commit 07308da: the RTL with two shared score multipliers and
one tracker pair, the 66.96 x 133.92 um outline, 91 spare groups and setup repair with a 20 ps margin from
placement on. It took 41 minutes from placement to the views, and detailed routing ended with no violation after six
iterations (11,353, 1,660, 1,208, 18, 2, 2, 0).

.. image:: lane-r14.png

The routed lane by unit (``make lane-unit-picture``). The classifier now fills the north-east of the core, the tracker
the strip beside the registers on the west, and the spare groups stand on their grid (red outlines).

Placement first missed 1 GHz on the classifier's last stage. The flow's placed report of the first version
(carries, shift and saturation in one stage, the fit check behind the shifter):

.. code-block:: text

   core_clk            -14.5       -494.1       45       38.1       12.9
   -14.5    955.1     22        2  u_classifier/partial_sum[2]$_DFF_P_/QN -> u_classifier/held_score[9]$_DFF_P_/D

The fit check now reads the total through a mask of the kept bits, registered from the shift one stage earlier, so it
runs beside the shifter (commit 38ad252). The same stage then placed at +8.4 ps with no margin and at +19.3 ps with
the 20 ps margin, and the worst placed path went back to the integrator's products, as in release 1.3. The plan's
fallback, a hold-back of READBACK and ERROR packets in the top, was therefore not needed.

Sign-off, ``signoff run signoff/qrd_lane.toml -j 4`` on the routed lane, without ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 281 s
   PASS  equiv        5 of 5 items passed, 396 s
   PASS  drc          3 of 3 items passed, 853 s
   PASS  mutants      2 of 2 items passed, 864 s
   FAIL  record       9 of 17 items passed, 0 s
   SIGNOFF FAIL qrd_lane (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check of the lane passed except the record, which compares the figures with runs/signoff.csv, then still
release 1.3's. ``make signoff-qrd_lane`` then ran ``signoff run signoff/qrd_lane.toml --record -j 4`` on the same
database, which writes the file instead of comparing it:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qrd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

That is the working build's verdict. Release 1.4 is signed off only by the same run from a clean checkout.

Worst paths at sign-off:

.. code-block:: text

   setup func SS  +31.4 ps  u_classifier/partial_sum[7] -> u_classifier/held_score[2]
                  +34.0 ps  u_control/weights[78] -> u_integrator/g_tone[2].product_q0[17]
   hold func FF   +10.2 ps  u_classifier/rows_i[129] -> u_classifier/res_score[34]
   hold shift FF   +8.9 ps  scan_in[0] -> u_registers/request_data[10]

.. list-table::
   :header-rows: 1

   * - figure
     - run lane-rel13 (release 1.3)
     - this run
   * - cells, synthesis
     - 45,940
     - 36,968
   * - outline (um), die area (um2)
     - 72.9 x 145.8, 10,628.8
     - 66.96 x 133.92, 8,967.3
   * - cell area (um2), utilization
     - 6,519.1, 64.6%
     - 5,545.2, 65.4%
   * - setup, func SS (ps)
     - +15.3
     - +31.4
   * - hold, func FF / shift FF (ps)
     - +7.6 / +7.6
     - +10.2 / +8.9
   * - power (mW), IR drop
     - 15.87, 0.221%
     - 14.45, 0.427%
   * - event latency, bench (ns)
     - 21.7
     - 21.7

The routed cell area is 14.9% below release 1.3's (the aim was 12%). The IR drop nearly doubled, with the same grid
over a smaller core and the classifier's multipliers now busy in every pass; it stays well inside the lane's 1%.
