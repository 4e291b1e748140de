Top route, third attempt: timing met at global route
====================================================

With the SRAMs' origins on the M4 track grid (run top-route2), the top was placed, given its clock tree and routed
globally again. Global route's repair met setup, and detailed routing got past the pins where the first two
attempts stopped.

.. list-table::
   :header-rows: 1

   * - check (ps)
     - top-route2
     - top-route3
   * - setup at SS after the tree's repair
     - -15.8 (7 endpoints)
     - -42.3 (42 endpoints)
   * - setup at SS after global route's repair
     - -29.9 (18 endpoints)
     - +0.7
   * - hold at SS / FF at global route
     - \-
     - +32.9 / +14.8
   * - hold buffers at the tree, at global route
     - 2,176, 395
     - 2,090, 345
   * - global route wire, overflow
     - 0 overflow
     - 406,850 um, 0 overflow
   * - detailed route, first iteration
     - DRT-0255 on 22 kernel macro pins
     - no unreachable pin

Global route's own report (``5_1_grt_top_timing.txt``, global-route parasitics, clocks propagated):

.. code-block:: text

   group         setup_ss    tns_ss    fail  setup_ff   hold_ss    fail   hold_ff    fail
   core_clk           0.7       0.0       0     187.2      32.9       0      14.8       0
   adc_clk0         940.4       0.0       0    1041.1      93.2       0      56.0       0
   path delay        40.5       0.0       0     267.1         -       0         -       0

   clock      sinks             count    ss_min    ss_max   ss_mean    ff_min    ff_max   ff_mean
   core_clk   registers          2231     538.4     631.4     585.5     276.5     338.6     310.7
   core_clk   lane pins             4     316.3     350.9     334.7     150.0     173.4     165.9
   core_clk   SRAMs                 8     472.0     536.2     501.1     230.1     275.6     250.1
   adc_clk0   lane pins             1      54.4      54.4      54.4      23.3      23.3      23.3

The worst setup paths still start at ``dec_ready`` (+0.7 ps into ``u_event_former.reference``), and the worst hold
paths at FF end on scan inputs and on the history macro's write data, each at the 15 ps repair margin.

What the tree step built and what global route made of it:

- At the tree the hook put the register mean at 568.5 ps, the lanes' registers within 4 to 7 ps of it, and the
  SRAMs 90 to 113 ps early. At global route the register mean is 585.5 ps and the registers span 538 to 631 ps, so
  the largest insertion is about 31 ps over the 600 ps target. With the lanes' own 250 ps, their registers sit at
  about 566 to 601 ps.
- The SRAMs read 49 to 113 ps ahead of the register mean at SS and 35 to 81 ps at FF. The spread is wider than at
  the tree, so some miss the schedule's 20 ps tolerance. The flat timing of this database gives each pin against
  the schedule (*Alzey-QRD offset schedule*).

Not yet judged here: detailed routing, the final report and GDS, and sign-off.
