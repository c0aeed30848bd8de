Runs 30 and 31: release 1.3 from an empty build folder
======================================================

Release 1.3 is run 31 on commit d7a332d. Both runs below are one
``make signoff SIGNOFF_ARGS=--record`` from a clean clone, with the
Makefile's defaults, on a build folder that started empty; they ran side
by side. Run 30 is described first, since run 31 differs from it only in
the last repair stage.

Run 30 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
949cbd5, with the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` =
10), on a build folder that started empty, from 07:31 to 10:32. It ran the
whole flow, sign-off and the own checks. 949cbd5 has release 1.3's RTL
and constraints; it differs from run 29c's commit (34c7a32) only in
the last repair stage (``flow/eco_resize.tcl``), which now trims the macro
clock pins and moves port registers to the clock-tree check's bounds
before it resizes registers, and in moving three procedures unchanged into
``flow/common.tcl``.

Up to the second ECO pass run 30 repeats run 29 (same sources, same thread
count): the last stage read the same leads and port-register offsets from
run 30's second-pass database as from run 29's.

Trial on run 29c's database
---------------------------

Before run 30, the new stage ran on a copy of run 29c's second-pass
database (7 threads), followed by the reroute, final and extraction stages:
the clock-tree check then gave 0 misses (leads 0.732 to 0.967 ns, port
spread 0.448 ns), and the flow's final timing read setup +0.050 ns and hold
+0.030 ns at slow, the hold at ``u_smp1``'s ``A_DIN[34]``. Two tries came
before it: the first estimated the changed nets with no wire capacitance
set (EST-0018), added 87 trims and was stopped; the second stopped because
the script was edited while it ran (OpenROAD reads a script line by line),
and was started again.

The last stage in run 30
------------------------

- 53 ``sg13g2_buf_1`` trims on 26 macro clock pins (``A_CLK``, ``B_CLK``
  and the BIST clock pins), in one round; the second round found no pin
  over 0.97 ns. ``u_ap1``'s ``A_CLK`` took five, from 1.299 ns of late
  lead (1.237 ns in the check's measure);
- three port registers moved to a nearer leaf: ``u_core.u_ap1.dout_q[19]``
  and ``dout_q[31]`` (0.631 ns of late arrival from the mean of all
  ``det_clk`` flip-flops) and ``u_core.u_b0.dout_q[25]`` (0.421 ns);
  ``u_core.u_smp3.dout_q[41]`` (0.422 ns) had no nearer leaf in reach;
- the two launching registers of run 29 swapped for x2 flops;
- 325 cells moved in legalisation, 410 nets routed again: no routing
  violation, two antenna nets, mended by the router's diodes.

The reroute stage moved the detached pins of the split spare tie net
``u_core.spare_g20_tie_0`` to ``spare_g20_tie_5``, as in run 29c, and left
no split net. Stage run times in seconds: synthesis 47, placement 617,
tree stage repair 596, global routes 372, routing 1,312, first ECO pass
1,963, second 1,583, last repair 1,486, reroute 709, final 171,
extraction 105. Run 31 ran beside it from 08:32.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_pass_cycles=1181 bench_block_cycles=4686 synth_cells=72249 die_area_um2=5.1535e+06
     core_area_um2=5.0625e+06 cell_area_um2=1.4553e+06 wire_length_um=6.7661e+06 power_mw=193.76
     period_ns=8.333 setup_slack_ns=0.053415 hold_slack_ns=0.027519 timed_endpoints=34970
     exceptions=20 excepted_endpoints=2614 max_delays_ns=8 multicycles=3

``lock`` is not applicable in the clone, which has no lock folder beside
it; the release run below compares it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 29c
   * - ``det_clk`` setup at slow in ``func``
     - +0.053415 ns, ``u_bm_unit.imag_carry[0][0]`` to ``term[3][16]``
     - +0.058077 ns
   * - hold, every mode and corner
     - +0.027519 ns (slow, ``shift``; +0.027567 ns in ``func``),
       ``u_smp_ingress.wr_data[34]`` to ``u_smp1`` ``A_DIN[34]``; fast
       +0.064482 ns
     - +0.064373 ns (fast)
   * - port registers from their clock's mean, slow
     - 0.333 ns (sign-off, 206 registers); 0.448 ns (clock-tree check, 215)
     - 0.404 ns; 0.601 ns
   * - clock slew at the sinks, typ
     - 106.1 ps
     - 106.1 ps
   * - worst clock net at slow (clock-tree check)
     - 0.274 ns (``hclk``), 0.275 ns (``det_clk``)
     - 0.274 ns, 0.267 ns
   * - macro clock leads at slow (clock-tree check)
     - 0.732 to 0.967 ns
     - 0.830 to 1.237 ns
   * - ``det_clk`` insertion at slow, min / mean / max
     - 2.963 / 3.408 / 4.011 ns over 7,253 registers
     - 2.962 / 3.406 / 4.008 ns
   * - static IR drop
     - 0.87% (``VDD_AON``), 0.84% (``VDD_SW``), 0.81% (``VSS``)
     - 0.87%
   * - power at typ, workload (estimate)
     - 193.8 mW, of which the clock tree 43.1 mW
     - 193.6 mW
   * - cells, utilisation of cells and macros
     - 1,455,258 um2, 60.9%; 71,088 logic cells with 1,404 spares
     - 1,454,862 um2, 60.9%
   * - routing, antennas, DRC (main deck), LVS
     - clean (LVS: 566,240 instances, 101,157 nets)
     - clean

Own checks (in the same command):

.. code-block:: text

   check ir_maps: PASS          check clock_tree: PASS (0 misses)
   check scan_shift: PASS       check floorplan: PASS
   check reset_unknowns: PASS   check upf_final: PASS
   check power_cycle: PASS      check upf_handoff: PASS
   check netlist_mbist: PASS    check handoff: PASS
   check clip_mutants: PASS     check fault_runs: PASS

The ``clock_tree`` row of ``signoff/pending`` was removed on this result.


Run 31
------

Run 31 is the same command from a clean clone of d7a332d, from 08:32 to
11:57, beside run 30 and, from 10:45 to 11:55, at low priority while run
30's release run and CI ran. d7a332d differs from 949cbd5 only in the last
stage: the trims aim at 0.90 ns in place of 0.88 ns, and a pin takes no
more trims than leave 0.05 ns of hold slack at its macro's inputs, counted
at 0.07 ns a trim. A trial of that bound at 0.10 ns on run 29c's
second-pass database left ``u_smp1``'s ``A_CLK`` untrimmed at 1.02 ns (0.161
ns of hold there), so the bound is 0.05 ns.

Its last stage added 37 trims on 26 pins in one round (``u_smp1``'s
``A_CLK`` one, at 0.161 ns of hold), moved the same three port registers as
run 30, swapped the same two flops, moved 283 cells and routed 360 nets
again, with no routing violation left. Stage run times in seconds: placement
604, tree stage repair 594, global routes 366, routing 1,597, first ECO pass
2,851, second 1,849, last repair 1,519, reroute 708, final 203, extraction
120 (slower than run 30's from routing on, while the two runs shared the
cores).

.. code-block:: text

   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_pass_cycles=1181 bench_block_cycles=4686 synth_cells=72249 die_area_um2=5.1535e+06
     core_area_um2=5.0625e+06 cell_area_um2=1.4551e+06 wire_length_um=6.7653e+06 power_mw=193.72
     period_ns=8.333 setup_slack_ns=0.048227 hold_slack_ns=0.064638 timed_endpoints=34970
     exceptions=20 excepted_endpoints=2614 max_delays_ns=8 multicycles=3

.. list-table::
   :header-rows: 1

   * - figure
     - run 31 (release 1.3)
     - run 30
   * - ``det_clk`` setup at slow in ``func``
     - +0.048227 ns, ``u_core.fwd_word[61]`` to
       ``u_fwd_array.branch_reg[326]``
     - +0.053415 ns
   * - hold, every mode and corner
     - +0.064638 ns (fast, ``u_bm_unit.output_word[100]`` to
       ``fwd_word[13]`` scan input); +0.14186 ns at slow, at ``u_smp1``'s
       ``A_DIN[34]``
     - +0.027519 ns (slow, ``u_smp1`` ``A_DIN[34]``)
   * - port registers from their clock's mean, slow
     - 0.3335 ns (sign-off, 206 registers); 0.449 ns (clock-tree check, 215)
     - 0.333 ns; 0.448 ns
   * - clock slew at the sinks, typ
     - 106.1 ps
     - 106.1 ps
   * - worst clock net at slow (clock-tree check)
     - 0.274 ns (``hclk``), 0.275 ns (``det_clk``)
     - the same
   * - macro clock leads at slow (clock-tree check)
     - 0.696 to 0.964 ns
     - 0.732 to 0.967 ns
   * - static IR drop
     - 0.87% (``VDD_AON``), 0.83% (``VDD_SW``), 0.81% (``VSS``)
     - 0.87%, 0.84%, 0.81%
   * - power at typ, workload (estimate)
     - 193.7 mW, of which the clock tree 43.1 mW
     - 193.8 mW
   * - cells
     - 1,455,140 um2; 71,088 logic cells with
       1,404 spares
     - 1,455,258 um2
   * - routing, antennas, DRC (main deck), LVS
     - clean (LVS: 566,253 instances, 101,141 nets)
     - clean

Own checks (in the same command): all twelve passed, ``clock_tree`` with 0
misses.

Release run
-----------

Run 30's release run: ``signoff run signoff/falcon_siso.toml --release -j 7
--out build/release/falcon_siso`` from the main checkout, with ``build``
linked to run 30's build folder and ``runs/signoff.csv`` from run 30
committed (main at fa122a7), from 10:44 to 11:10:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS falcon_siso: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI passed on eb475da (1,295 s), where main's flow was 949cbd5's. Main then
took d7a332d's last stage back (5da0f90) with run 31's
``runs/signoff.csv``, and the same release command ran on run 31's build
folder, from 12:03 to 12:31 (main at 5da0f90):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS falcon_siso: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI then passed on 5da0f90 (1,106 s).

Failed, weak or unchecked
-------------------------

- Setup margin +0.048 ns (release 1.1: +0.097 ns).
- The routed trims added about 0.1 ns more delay than the stage's estimate
  (the trim nets are estimated on placement), so the leads came out under
  the aim, down to 0.696 ns.
- The hold bound counts every trim at 0.07 ns, its slow-corner delay on
  run 29c's database, and reads the hold slack of all of a macro's inputs,
  not only those of the trimmed pin's port.
- Three clock nets drive more than eight loads (reported by the check;
  sign-off's fanout item passed).
- The six runs of ``tb/fault_runs.txt`` are outside sign-off's bench, so
  sign-off's mutants and gate-level runs do not use them.
- The hand-off views, the integration notes' figures that name older runs
  (chain lengths, scan shift, IR maps) and the interface's timing figures
  were not measured again beyond what the own checks and sign-off read.
