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


Flat timing at global route
---------------------------

``make flat-timing`` was run on this database with its parasitics estimated from a fresh global route in a separate
session (``estimate_parasitics -global_routing``), and with the routed lane's netlist and SPEF for each lane. Times
in ps:

.. code-block:: text

   func SS   core_clk  setup -162.2 (206 failing)   hold   +0.9
   func FF   core_clk  setup +141.4                 hold  -16.8 (95 failing)
   shift SS  scan_clk  setup +5233.7                hold -340.1 (211 failing)
   shift FF  scan_clk  setup +5593.0                hold -175.2 (268 failing)
   adc_dataN func      hold +102.1 to +106.3 at SS, +131.9 to +133.8 at FF, setup over +1000 at both
   FAIL core_clk insertion 606.8 ps, limit 600 at SS
   PASS core_clk skew 94.4 ps, limit 100 at SS
   PASS adc_clk0 insertion 157.5 ps, limit 350 at SS

The setup misses run from lane 3's ``cfg_rvalid`` register into ``u_readback.data``. The top's own timing, which
reads the lane through its Liberty, has that path well inside the cycle, so the lane's view and the flat netlist
disagree by more than 300 ps here. The cause has not been found yet. The shift-mode hold misses are the lanes'
core-to-adc crossings and the converter captures: in shift, ``scan_clk`` reaches each lane's ``core_clk`` pin
through the top's core branch about 280 ps after it reaches the lane's ``adc_clk`` pin through the converter clock
mux, which the lane's own run, with both pins driven alike, could not see. Only 4 of the 8 SRAM clocks lie within
20 ps of the planned offset at SS and 2 of 8 at FF (*Alzey-QRD offset schedule*).

These are estimates: the top's parasitics come from global routing and the SRAMs have a typical view only.

Detailed routing on eight threads ended its first iteration with 6,106 violations after about 20 minutes (``Number
of violations = 6106.``). It was stopped in its second iteration, about 35 minutes in, to end the session, so the
final report, the GDS and the top's sign-off were not reached. The next run restarts from this global-route
database.
