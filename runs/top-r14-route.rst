Top of release 1.4 routed
=========================

Runs top-r14b and top-r14c take the top of release 1.4 through detailed routing on the lanes of run lane-r14, after
the global-route runs of the record *Top of release 1.4 through global route, with the logic in the end columns*.
Neither is a sign-off: the sign-off runs below are partial (``signoff run --only`` with the layout, timing, clock,
power and DRC groups, without the bench, coverage and mutant checks that CI runs), made to find what is left.

Run top-r14b
------------

Run top-r14b took run top-r14-grt9's database (commit ed3ff36) through detailed routing at 8 threads: 7,328
violations after the first iteration, 0 after the fifth, 18.9 minutes. The flow's final report gave +14.8 ps at SS
and no TNS.

The ECO stage on the SRAM clock offsets then found every one of the 16 offsets outside the plan (100 ps early at SS
and 55 ps at FF, each within 20 ps): the SRAMs were clocked 131.0 to 168.3 ps ahead of the register mean at SS and
79.3 to 111.3 ps at FF, the western SRAMs, furthest from the clock mux, the earliest. One pass of Vt swaps moved
each branch by about 32 ps at SS and 10 ps at FF, and 10 of 16 stayed outside:

.. code-block:: text

   after pass 1
     SRAM clock pin           SS (ps)   FF (ps)  within plan
     u_history_ram0.u_ram/clk     135.9     101.6  neither
     u_history_ram2.u_ram/clk     113.9      83.1  SS
     u_history_ram3.u_ram/clk     101.1      71.7  SS and FF
   FAIL 10 of 16 offsets outside the plan, Vt swaps on the routed wires, no routing, 0 min

The clock tree step builds each SRAM branch ``TOP_MACRO_OFFSET`` plus ``TOP_MACRO_MARGIN`` ahead of the register
mean with placement parasitics, 125 ps in all, because in release 1.3's top routing made the register tree faster
against the branches. Here it made it slower: the register mean rose from 501.0 ps at the clock tree to 574.7 ps
at global route, and the SRAMs from about 376 ps to 419 ps. Commit 7ade0c2 sets the margin to -25 ps.

A partial sign-off of this routed top after its ECO stage (``--only`` as above, 4 cores) gave:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 13 pins over; worst _14017_/D 0.3681 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.027239 ns (at least 0), dec_ready to
                        u_arbiter.u_slice.dec_data[13]$_SDFFE_PN0P_/D; 37 of 6328 endpoints miss
                      fail hold/func/FF: -0.001078 ns (at least 0), u_config.cfg_valid[2]$_SDFF_PN0_/QN to
                        gen_column[1].u_kernel_ctrl.ctl_last$_SDFF_PN0_/SI; 1 of 6319 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.05855 ns (at most 0.05),
                        u_receiver.beat_data[58]$_DFFE_PP_/CLK at 0.4523, mean 0.5109; 12 of 159 port registers over
   PASS  placement, design, grid, crossings, parasitics, corners, power, constrained, exceptions, sdc, routing, lvs,
         macros, ir

The DRC and level checks had not finished when the database was replaced by run top-r14c's. What the three
failures show:

- ``dec_ready`` enters through three hold buffers (``hold8019``, ``hold8020``, ``hold8076``, about 110 ps at SS)
  ahead of the port slice's gate and its 51-load buffer, so the path spends 430 ps of its 470 ps after the input
  budget. The hold buffers answer the FF hold of the same input, which the port registers' early clocks make worse.
- The port registers' clocks spread by 58.6 ps at SS against 50: the receiver's sequencer-bus registers in the
  westmost column are clocked 59 ps ahead of the port register mean, since the register tree's root stands by the
  clock mux in the east.
- The slew misses are 13 signal pins, up to 368 ps, on nets that global route's repair left within its 20% margin.

Run top-r14c
------------

The same placement with the margin at -25 ps (commit 7ade0c2). The clock tree put each SRAM 71.0 to 74.8 ps ahead
of the register mean with 4 pads each, and global route's report gave the SRAMs 77 to 119 ps ahead at SS and 39 to
70 ps at FF, inside the plan, but setup and hold short:

.. code-block:: text

   group         setup_ss    tns_ss    fail  setup_ff   hold_ss    fail   hold_ff    fail
   core_clk         -12.2     -12.2       1     232.2      -0.9       1     -20.0       8
   -12.2   1472.8  u_event_former.round[1]$_SDFFE_PN0P_/QN -> u_readback.data[1]$_DFFE_PP_/D
   -20.0    327.6  u_readback.data[72]$_SDFFE_PP0P_/QN -> u_readback.data[76]$_SDFFE_PP0P_/SI     (hold at FF)

   clock      sinks             count    ss_min    ss_max   ss_mean    ff_min    ff_max   ff_mean
   core_clk   registers          2375     512.2     603.5     566.5     265.4     333.4     304.9
   core_clk   SRAMs                 8     447.8     489.4     466.7     234.7     266.0     248.7

Detailed routing took 19 minutes to 0 violations, and the flow's final report gave +3.6 ps at SS. The ECO stage
found 4 of 16 offsets outside the plan, the four western SRAMs at FF (79.4 to 81.0 ps against 55), swapped one pass
of cells to RVT on those four branches, and ended with all 16 within the plan:

.. code-block:: text

   after pass 1
     SRAM clock pin           SS (ps)   FF (ps)  within plan
     u_history_ram0.u_ram/clk      84.3      71.5  SS and FF
     u_history_ram3.u_ram/clk      89.3      57.4  SS and FF
     u_kernel_ram0.u_ram/clk       83.9      71.1  SS and FF
     u_kernel_ram2.u_ram/clk       95.4      63.1  SS and FF
   PASS 0 of 16 offsets outside the plan, Vt swaps on the routed wires, no routing, 0 min

The same partial sign-off on the routed top after that stage (6 cores) passed everything but slack; port skew, the
clock slew and the signal slews now pass:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.005314 ns (at least 0), dec_ready to
                        u_arbiter.u_slice.dec_data[13]$_SDFFE_PN0P_/D; 10 of 6328 endpoints miss, by 0.02759 ns in all
                      fail hold/func/FF: -0.015803 ns (at least 0), u_readback.data[72]$_SDFFE_PP0P_/QN to
                        u_readback.data[76]$_SDFFE_PP0P_/SI; 8 of 6319 endpoints miss, by 0.09364 ns in all
                      (the same hold misses at TT, -9.8 ps, and in shift mode)
   PASS  placement, design, grid, crossings, parasitics, electrical, corners, power, macros, constrained, clocks,
         exceptions, sdc, routing, lvs, ir

The hold misses are scan inputs of the readback buffer between neighbouring leaves, 81 ps apart at FF: the
capture leaf hangs behind a balance pad, and two hold buffers on the path give 26 ps. Global route's own report
already read -20.0 ps there at FF, while the flow's hold repair in that stage had ended at +15.0 ps: the scan
control repair that follows it (``grt_scan_controls.tcl``: 39 buffers in 38 nets, one cell resized, cells legalized
again) undid it.

Runs top-r14d and top-r14e
--------------------------

Run top-r14d (commit f83a8c8) repaired hold again between that step's repair and its incremental route. The repair
found only 3 endpoints, and global route's report still read -17.6 ps at FF on the same scan inputs, so the damage
comes from the legalization and the rerouting of the moved cells' nets, clock leaves among them. The run was stopped
before detailed routing. Run top-r14e (commit f542f2c) repairs hold after that route, on the new routes, and routes
the 34 added buffers the same way. Global route then ended with hold at +9.4 ps at FF and +41.2 ps at SS, and setup
as in run top-r14c (-12.2 ps at SS on one readback path, which sign-off passed there):

.. code-block:: text

   group         setup_ss    tns_ss    fail  setup_ff   hold_ss    fail   hold_ff    fail
   core_clk         -12.2     -12.2       1     232.2      41.2       0       9.4       0
     9.4    383.1  u_lane2/res_score[23] -> u_event_former.lane_scores[119]$_DFFE_PP_/D     (hold at FF)

``dec_ready`` still enters through two hold buffers and the port slice's 51-load buffer, and the path gave up
27 ps between global route (+22.1 ps in run top-r14-grt9) and sign-off.

Detailed routing of run top-r14e took 7 iterations to 0 violations, and the flow's final report read -0.03 ps at
SS. The ECO stage brought all 16 offsets within the plan in one pass of swaps (SS 83.3 to 97.0 ps, FF 56.7 to 72.5
ps). The partial sign-off (without DRC, 10 cores) then passed hold (+1.4 ps) and everything else but setup:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.030607 ns (at least 0), dec_ready to
                        u_arbiter.u_slice.dec_data[13]$_SDFFE_PN0P_/D; 39 of 6328 endpoints miss, by 0.6287 ns in all
   PASS  placement, design, grid, parasitics, electrical, corners, crossings, macros, power, clocks, constrained,
         exceptions, sdc, ir, lvs, routing, levels
   figures: cell_area_um2=2371.9 power_mw=91.19 setup_slack_ns=-0.030607 hold_slack_ns=0.001431

.. image:: top-r14e.png

The routed top of run top-r14e by unit (``make top-pictures`` on the database after the ECO stage).

Whole sign-off of run top-r14e
------------------------------

``signoff run signoff/qrd_top.toml --record -j 12`` on the same database, every check included (lane from run
lane-r14 under build/signoff). Its verdict and failures, as the tool wrote them:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 39 s
           fail setup/func/SS: -0.030607 ns (at least 0), dec_ready to u_arbiter.u_slice.dec_data[13]$_SDFFE_PN0P_/D;
           39 of 6328 endpoints miss, by 0.6287 ns in all
   FAIL  gatesim      0 of 20 items passed, 72 s
           fail synth/test=workload: fails from seed1, seed3: %Error: qrd_classifier.sv:151: Assertion failed in
           qrd_tb.dut.u_u_lane0.u_classifier: two passes enter the shared multipliers: sum 011, bias 111
           (the same for all ten tests, on the synthesized and on the routed netlist)
   SIGNOFF FAIL qrd_top (not signed off): 27 passed; failed: gatesim, slack; not applicable: frozen, antenna,
   rebuilt, faults, record

Bench, coverage, mutants, DRC, LVS, equivalence, clocks, power and IR drop pass. The gate-level failure comes at
1 ns, the first clock edge: with a random power-up state (seeds 1 and 3) the top's reset synchronizer still reads
released when the lanes first sample it, and the classifier's pass registers hold random bits, so the assertion
added in release 1.4 fires before any reset has reached it. The RTL bench, the other seeds and the lane's own
gate-level runs (run lane-r14) pass. Both failures stand in signoff/pending, one row for each item, and the run
rewrote the qrd_top rows of runs/signoff.csv with its figures (release 1.3's top stays under qrd_top_eco).

Run top-r14f
------------

Run top-r14f is run top-r14e's routed top taken again through the ECO stage at commit b61cbf9, which adds a step of
Vt swaps for setup and hold after the offset step (``flow/top/eco_swaps.tcl``), and whose RTL arms the classifier's
pass check at the first reset in simulation; synthesis reads that check as before, and the lane's netlist came out
equal to run lane-r14's apart from the source paths in its attributes. The offset step passed as in run top-r14e. The
swap step's own extraction read setup at SS worse on the receiver's path to column 3's kernel address (-0.03 ps)
than on ``dec_ready``, and two passes took both to +22.3 ps:

.. code-block:: text

   setup pass 1: 20 endpoints under the setup target, worst -0.03 ps at
     gen_column[3].u_kernel_ctrl.sram_addr[1]$_SDFFE_PN0P_/D; 6 cells to LVT: _19497_, hold8264, hold8265,
     hold8837, input267, place4219
   setup pass 2: 6 endpoints under the setup target, worst -0.03 ps at
     gen_column[3].u_kernel_ctrl.sram_addr[1]$_SDFFE_PN0P_/D; 4 cells to LVT: _14868_, place4062, place5025, wire8777
   after setup pass 2
     setup  at SS, func  worst    22.31 ps, 0 endpoints under the target
     hold   at FF, func  worst     1.43 ps, 3 endpoints under the target
   hold pass 1: 3 endpoints under the hold target, and no cell of that Vt on their paths
   FAIL 10 cells to LVT and 0 to RVT; worst setup 22.31 ps at SS with 0 endpoints under the target, worst hold
     1.43 ps at FF with 3 under the target, 1 min

The step's FAIL is its own hold target of +5 ps: the three hold endpoints are write-data pins of
``u_kernel_ram1`` behind one RVT inverter each, where a Vt swap cannot add delay. ``signoff run
signoff/qrd_top.toml --record -j 8`` on the result:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 44 s
   PASS  gatesim      20 of 20 items passed, 225 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail qrd_lane: build/signoff/qrd_lane/report.json says PASS, but changed since: rtl/qrd_classifier.sv
   SIGNOFF FAIL qrd_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: cell_area_um2=2371.9 power_mw=91.19 setup_slack_ns=0.02231 hold_slack_ns=0.001431

Every check of the top passes, bench, coverage, mutants, DRC, LVS and the gate-level runs among them. The one
failure is the check of levels: the lane's sign-off in the working build (run lane-r14) is older than the change
to ``rtl/qrd_classifier.sv``, and the lane's sign-off was not run again here, since the release build from a clean
checkout runs both levels.

The flat core_clk skew of run top-r14f
--------------------------------------

``make signoff-scripts`` on run top-r14f in the working build passed every script but one: flat timing's clock
targets at SS (``make flat-timing``).

.. code-block:: text

   core_clk from its pin (port load at 27.3 ps)
     top registers            2375  min  461.0  mean  517.8  max  556.5
     u_lane0 registers        3875  min  447.0  mean  470.0  max  483.6
     u_lane1 registers        3875  min  431.1  mean  454.2  max  467.8
   PASS core_clk insertion 556.5 ps, limit 600 at SS
   FAIL core_clk skew 125.4 ps, limit 100 at SS
   (at FF: skew 57.7 ps; the eight SRAM offsets within the plan at both corners)

Two things make it. The top's registers alone spread 95.5 ps: the clock tree step balanced them to within a few ps
with placement parasitics, but the routed net from ``clkbuf_2_2_0_core_clock`` to the eastern level-4 nodes came
out at 3.24 kohm and 27.7 fF, against 1.14 kohm and 9.1 fF for its western twin, so the stage after it takes
108.8 ps against 40.9 ps and the event former, arbiter and slice in the eastmost column arrive last. And the lanes
lead: the tree step put each lane's pin TOP_LANE_INSERTION (240 ps) ahead of the register tree's mean as placement
parasitics gave it (501.0 ps), routing made that mean 44 ps later at SS while the lane branches stayed, so the lanes'
registers lead by 47.8 ps on average.

Two repairs were tried, and neither is kept (commit b1fa6af backs them out):

- A clock step ahead of the offset step in the ECO stage (commit 428e1be), on run top-r14f's routed top: the lanes'
  branch (19 cells) and the 11 leaves whose registers all led the mean by more than 45 ps swapped to RVT. Flat timing
  then gave 85.9 ps of skew at SS, but the stage's own timing read hold at FF on the lanes' scan inputs at -10.7 ps
  in shift mode and -5.3 ps in functional mode (``u_lane0/scan_in[0]``), paths of RVT hold buffers alone, where no
  swap adds delay.
- Run top-r14g, the same placement with TOP_LANE_INSERTION at 195 ps, so that the tree step builds the register tree
  45 ps later against the lanes and the flow's hold repair sees it. The tree step delayed the registers by 5 stages
  instead of 7 (mean 454.4 ps at SS), global route ended at -26.2 ps setup at SS and +15.1 ps hold at FF, and detailed
  route took 18 minutes to 0 violations. Routed, the register tree came out 82 ps later than built (mean 536.0 ps,
  466.9 to 573.2 ps), the lanes still led by 27.8 ps, and the clock step slowed them to 24 ps behind. The offset step
  then left 7 of 16 offsets outside the plan, and the swap step ended at +19.0 ps setup at SS and -0.9 ps hold at FF
  in shift mode on the converter bus (``u_lane0/adc_data[45]``). Not taken further. The ECO stage's own lines:

  .. code-block:: text

     before: 2375 registers 466.9 to 573.2, mean 536.0; lanes u_lane0 283.4, u_lane1 259.8, u_lane2 265.5,
       u_lane3 264.1, leading their place by 27.8 on average
     lanes' branch from clkbuf_lanes5722: 19 of 19 cells to RVT
     after: 2375 registers 477.7 to 572.8, mean 537.0; lanes u_lane0 335.5, u_lane1 308.9, u_lane2 318.5,
       u_lane3 316.9, leading their place by -22.9 on average
     FAIL 7 of 16 offsets outside the plan, Vt swaps on the routed wires, no routing, 0 min
     FAIL 36 cells to LVT and 0 to RVT; worst setup 19.03 ps at SS with 0 endpoints under the target, worst hold
       -0.9 ps at FF with 42 under the target, 1 min

A third trial, run top-r14-nodetour, took the same placement through the clock tree and global route only, at
commit b1fa6af's settings with the tree step's detour repair switched off (``TOP_DETOUR_GAIN`` = 100000, in a
scratch folder). Global route's report then read +17.0 ps setup at SS and +15.0 ps hold at FF, but the registers
spread further, 552.6 to 672.5 ps at SS against 512.2 to 603.5 ps with the detour repair (run top-rel14's global
route), so the repair is not what makes the spread.

Release 1.4 is therefore built from run top-r14f's design, and misses the skew target. What would close it is a tree
whose eastern branch routes as short as the western, and lanes placed against the routed register tree with the
hold repair after it; both need runs from the clock tree on, which this record leaves for later.

What is left
------------

- Hold at FF is +1.4 ps at sign-off on ``u_kernel_ram1``'s write data, short of the flow's +5 ps aim; the swap step
  cannot add delay there, and a hold buffer needs a routing ECO.
- The flat core_clk skew: 125.4 ps at SS against 100 (above).
