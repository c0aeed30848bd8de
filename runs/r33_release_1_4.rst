Runs 33 and 33b: release 1.4 with the status copy cleared at power-up
=====================================================================

Release 1.4's RTL at 24f757c clears the bus side's status copy at power-up
(both resets asserted), the scan stage ends each always-on chain on a flop
with an asynchronous reset, and the last repair stage holds every cell that
it did not add or resize in place while it legalises, and sizes up the
gates of the paths within 0.20 ns of a miss. These answer run 32b's misses:
``power_cycle``, ``reset_unknowns``, one clock net and one setup endpoint.
Both runs use the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` =
10).

Trial on run 32b's database
---------------------------

Before run 33, the new last stage ran on a copy of run 32b's second-pass
database (6 threads, outside ``make``), followed by the reroute, final
and extraction stages and the clock-tree check. It added the same 14 trims,
sized 30 gates (estimated ``det_clk`` slack +0.110 to +0.140 ns), held
105,209 cells in place and moved 17. The flow's extraction read ``det_clk``
setup at +0.080 ns (run 32b: -0.0015 ns), and the clock-tree check had no
miss: ``clknet_3_2_0_macro_clk`` at 0.269 ns with 10 loads (run 32b: 0.398
ns with 26). A comparison of run 32b's second-pass and last-stage
databases had shown that the 62 cells that the last stage moved were all
trims and antenna diodes by the macro pins, that 188 nets had new routes,
and that the failing ``u_bm_unit`` path's nets kept their routes but lost
0.11 ns to the new routes beside them (``u_bm_unit._251820_``'s load rose
from 41.8 to 48.2 fF).

Run 33
------

Run 33 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of 24f757c on an empty build folder, from 21:58. The scan stage ended
chain 8 on ``u_pwr_seq.count[6]`` and chain 9 on
``u_ahb_regs.pwr_counts[30]``, both with a reset. The new placement closed
worse than run 32's:

.. list-table::
   :header-rows: 1

   * - stage
     - ``det_clk`` setup at slow (flow)
     - hold at fast (flow)
     - run 32
   * - after global routing
     - -1.310 ns, 109 endpoints
     - 0.000 ns
     - -0.690 ns, 65 endpoints
   * - after detailed routing
     - -2.310 ns, 184 endpoints
     - -0.180 ns
     - -1.480 ns, 105 endpoints
   * - after the first ECO pass
     - -0.720 ns, 35 endpoints
     - -0.030 ns, 1 endpoint
     - -0.260 ns, 12 endpoints
   * - after the second ECO pass
     - +0.020 ns
     - +0.090 ns
     - +0.110 ns

The last stage stopped in ``repair_timing`` on an inconsistent parasitics
state (``EST-0104``): it had moved 13 port registers' clock pins to other
leaves and estimated the changed nets first. A first mend (7e8118d), which
sized before the incremental global routing was loaded, crashed in the
router's callback on the first size change (run 33b's first attempt).
8eff6d9 sizes right after the incremental global routing is loaded and
before any other change.

Run 33b
-------

Run 33b is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
8eff6d9 on a copy of run 33's build folder, from 01:00. The stages up to
the second ECO pass have the same inputs and were reused; the last stage,
reroute, final database, extraction, hand-off views and sign-off ran
again.

.. code-block:: text

   ECO: 44 gates sized up on the paths within 0.20 ns of a miss
   ECO: 0 macro clock trim buffers
   ECO: no register to resize
   ECO: 105341 cells held in place while the new cells were legalised
   ECO: 44 cells resized, 24 cells moved, 115 nets to route again
   ECO: 0 routing violations and 0 antenna nets after the diodes
   Timing: det_clk setup slow WNS 0.030 ns TNS 0.000 ns, 0 failing   (flow, extraction)
   Timing: det_clk hold fast WNS 0.070 ns TNS 0.000 ns, 0 failing

The sizing took the estimated ``det_clk`` slack from +0.020 to +0.053 ns.
The last stage moved 13 port registers to nearer leaves; it found none in
reach for 64 others, among them the ``u_smp_ingress`` head and tail
registers at 0.50 to 0.65 ns (late arrivals) from ``det_clk``'s mean.

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL falcon_siso (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  slack        63 of 64 items passed
           fail pending/*: nothing fails under the pending row falcon_siso:slack: remove the row
   FAIL  clocks       23 of 24 items passed
           fail port_skew/func/slow_1p08V_125C/det_clk: 0.57103 ns (at most 0.5), u_core.u_smp_ingress.head_data[15]$_DFFE_PP_/CLK
             at 4.444, mean 3.873; 35 of 206 port registers over
   figures: bench_pass_cycles=1181 bench_block_cycles=4686 synth_cells=72390 die_area_um2=5.1535e+06
     core_area_um2=5.0625e+06 cell_area_um2=1.4649e+06 wire_length_um=6.8126e+06 power_mw=194.86
     period_ns=8.333 setup_slack_ns=0.034935 hold_slack_ns=0.046576 timed_endpoints=34772
     exceptions=20 excepted_endpoints=2698 max_delays_ns=8 multicycles=3

Every timing item passed: ``det_clk`` setup +0.034935 ns at slow, hold
+0.046576 ns (fast). ``slack`` failed only on the configuration: the
clone's ``signoff/pending`` still listed run 32b's setup miss, which no
longer fails, and sign-off asks for such a row to go (it is gone from
main). ``clocks`` failed on the port registers' skew, which is run 33's
clock tree, not this stage's: the ``u_smp_ingress`` head and tail
registers hang on ``core_clk_regs`` leaves that arrive 0.50 to 0.65 ns
after the mean of all ``det_clk`` flip-flops (run 32b: 0.302 ns). The ECO
passes hold the port registers to the mean of the port registers alone,
and the last stage, which measures from the mean of all flip-flops, found
no nearer leaf in reach for 64 of the 77 registers over its 0.42 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33b
     - run 32b
   * - ``det_clk`` setup at slow in ``func``
     - +0.034935 ns
     - -0.001516 ns
   * - hold, every mode and corner
     - +0.046576 ns (fast); +0.067476 ns at slow
     - +0.034098 ns (fast)
   * - port registers from their clock's mean, slow
     - 0.571 ns (sign-off, 206 registers, 35 over 0.5 ns; clock-tree check, 213)
     - 0.302 ns
   * - clock slew at the sinks, typ
     - 95.9 ps
     - 113.4 ps
   * - static IR drop
     - 0.90%
     - 0.89%
   * - power at typ, workload (estimate)
     - 194.9 mW
     - 195.5 mW
   * - cells
     - 1,464,900 um2; 71,243 logic cells
     - 1,459,100 um2; 71,170 logic cells
   * - routing, antennas, DRC (main deck), LVS, crossings, equivalence, gate-level runs, mutants
     - clean (crossings 14 of 14 items; mutants 29 of 30 and 19 of 20, survivors 17 and 90)
     - clean

``runs/signoff.csv`` keeps release 1.3's figures: run 33b's ``--record``
wrote its own only in the clone, since release 1.4 is not signed off.
``signoff run --release`` was not run.

Own checks
~~~~~~~~~~

The layout group ran in the same command, at 8eff6d9:

.. code-block:: text

   check scan_shift: PASS       check floorplan: PASS
   check reset_unknowns: PASS   check upf_final: PASS
   check power_cycle: PASS      check upf_handoff: PASS
   check netlist_mbist: PASS    check handoff: PASS
   check clock_tree: OPEN, listed in signoff/pending
   check clip_mutants: PASS     check fault_runs: PASS (nine runs)

``clock_tree`` has three misses, all in run 33's tree:

- ``macro_clock_delay_4_out`` at 0.481 ns of transition and
  ``clknet_3_2_0_macro_clk`` at 0.361 ns (limit 0.30 ns). The tree stage
  places the macro tree's delay chain at the root net's driver (x 1,240
  um), while ``clock_tree_synthesis`` put the macro tree's root buffer
  ``macro_clock_root`` at x 2,206 um, so the chain's last cell drives 960
  um of wire (0.25 pF). The tree stage's first delay cell already took
  the smallest pin lead from 2.020 to 1.675 ns, against about 0.13 ns for
  each later one.
- ``u_bm1``'s ``A_CLK`` leads its registers by 0.475 ns (0.8 +/- 0.2 ns);
  the macro leads are 0.475 to 0.770 ns, so no pin took a trim in the last
  stage.
- ``u_smp_ingress.head_data[15]`` at 0.571 ns from ``det_clk``'s mean
  (limit 0.5 ns), as in sign-off's ``clocks``.

``power_cycle`` and ``reset_unknowns``, run 32b's misses, pass: chains 8
and 9 end on registers with a reset, and the status copy is known after
power-up. The same two netlist checks had passed on run 33's clock-tree
database (``scan_out`` and always-on flops known in every phase) before
routing.

Next work: build the macro tree's delay chain beside its root buffer
(after ``clock_tree_synthesis`` has placed it), and hold the port
registers to the mean of all flip-flops in the tree or ECO stages, then
lay out again.

Functional checks and CI
------------------------

``signoff run --only lock,design,bench,mutants,coverage`` on the main
checkout at 24f757c: all passed, mutants 29 of 30 and 19 of 20 in control
logic, the same survivors. ``make bench-faults`` (nine runs) and ``make
prove-shadow-reset`` passed there. CI (``.ci/run`` with an empty ``HOME``,
4 flow threads and 3 sign-off jobs beside run 33) passed on a clean clone
of 067fdf5 in 3,468 s; the later commits change the last repair stage,
which CI does not run, documents, ``runs/`` and ``signoff/pending``.
