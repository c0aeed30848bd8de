Runs 32 and 32b: release 1.4
============================

Release 1.4 mends the three faults of the design review's Release 1.3
faults section in the RTL (fa41a03). Both runs below start from that RTL
with the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` = 10).

Run 32
------

Run 32 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
fa41a03 on an empty build folder, from 15:48. The RTL change moved the
placement, and the passes closed differently from run 31's:

.. list-table::
   :header-rows: 1

   * - stage
     - ``det_clk`` setup at slow (flow)
     - hold at fast (flow)
     - run 31
   * - after global routing
     - -0.690 ns, 65 endpoints
     - +0.040 ns
     - -0.980 ns, 70 endpoints
   * - after the first ECO pass
     - -0.260 ns, 12 endpoints
     - -0.020 ns, 1 endpoint
     - -0.300 ns, 17 endpoints
   * - after the second ECO pass
     - +0.110 ns
     - +0.100 ns
     - -0.030 ns, 1 endpoint

The last stage trimmed eight macro clock pins with 7 buffers, but left
three of ``u_b0``'s pins untrimmed: after its ``A_CLK`` took one trim, the
worst hold over all of ``u_b0``'s inputs was 0.103 ns, under the 0.05 ns
kept plus one trim's 0.07 ns. ``B_CLK``, ``A_BIST_CLK`` and
``B_BIST_CLK`` led by 1.070 to 1.090 ns (late arrivals), and the
clock-tree check read ``B_CLK`` at 1.016 ns against 0.8 +/- 0.2 ns. The
inputs that those pins clock held 0.273, 0.502 and 0.508 ns (a trial
script on run 32's second-pass database). The stage now bounds each pin by
its own inputs (a2d8f1b).

Run 32's sign-off found 70 unlisted crossings from ``hresetn`` into the
bus registers' reset pins (``crossings``: 11 of 13 items). Release 1.4's
``u_bus_reset_late_sync`` captures ``hresetn`` on ``hclk`` for the status
handshake's hold, so the crossing search takes ``hresetn`` as
asynchronous to ``hclk``, and release 1.3 had no such capture. The
sign-off configuration lists them with their reason (78ce265). Run 32 was
stopped in sign-off, after ``crossings``, ``equiv`` and ``antenna``.

Its own checks ran beside sign-off: ``clock_tree`` (the ``B_CLK`` lead and
one clock net), ``power_cycle``, ``reset_unknowns`` and ``clip_mutants``
failed; the others passed. The causes are under run 32b, which shares them,
except for ``clip_mutants``: the shadow reset proof stopped on the
always-on registers that release 1.4 leaves without a reset, which its list
did not name, and its bad input ``shadow_loads_on_offer`` no longer applied
to the new handshake (27adf9b mends both; the check then passed from the
main checkout, 9 of 10 caught and the tenth proved equivalent).

Run 32b
-------

Run 32b is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
a2d8f1b on a copy of run 32's build folder, from 18:55. The stages up to
the second ECO pass have the same inputs as run 32's and were reused; the
last stage, reroute, final database, extraction and hand-off views ran
again. Its first sign-off was stopped in ``crossings`` by mistake, and
sign-off ran again from the clone moved to 78ce265, which changes no flow
input, with ``-j 12``.

The last stage added 14 trims on eight pins in one round, and the leads
came out at 0.720 to 0.946 ns in the clock-tree check:

.. code-block:: text

   ECO: round 1, u_core.u_b0.u_macro B_CLK led by 1.070 ns, 2 trim buffers added, 0.273 ns of hold at its macro's inputs
   ECO: round 1, u_core.u_b0.u_macro B_BIST_CLK led by 1.090 ns, 2 trim buffers added, 0.508 ns of hold at its macro's inputs
   ECO: 14 macro clock trim buffers
   ECO: 0 registers resized, 62 cells moved, 83 nets to route again

It resized no register, because every ``det_clk`` path was at +0.11 ns on
its timing with the trim nets estimated. After the trims were routed the
path from ``u_bm_unit.imag_sum[0][1]`` to ``term[1][15]`` lost that
margin (flow: 0.00 ns; sign-off: -0.0015 ns), and the net of
``u_bm_unit._251820_`` (``sg13g2_xnor2_1``, 48 fF, 0.64 ns of slew) is its
largest step.

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL falcon_siso (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.001516 ns (at least 0), u_core.u_bm_unit.imag_sum[0][1]$_DFF_P_/Q
     to u_core.u_bm_unit.term[1][15]$_DFF_P_/D; 1 of 16392 endpoints miss, by 0.001516 ns in all
   figures: bench_pass_cycles=1181 bench_block_cycles=4686 synth_cells=72323 die_area_um2=5.1535e+06
     core_area_um2=5.0625e+06 cell_area_um2=1.4591e+06 wire_length_um=6.8437e+06 power_mw=195.5
     period_ns=8.333 setup_slack_ns=-0.001516 hold_slack_ns=0.034098 timed_endpoints=34772
     exceptions=20 excepted_endpoints=2698 max_delays_ns=8 multicycles=3

.. list-table::
   :header-rows: 1

   * - figure
     - run 32b
     - run 31 (release 1.3)
   * - ``det_clk`` setup at slow in ``func``
     - -0.001516 ns, ``u_bm_unit.imag_sum[0][1]`` to ``term[1][15]``
     - +0.048227 ns
   * - hold, every mode and corner
     - +0.034098 ns (fast, ``u_mbist_ctrl.bist_addr[5]`` to ``u_smp0``'s
       ``A_BIST_ADDR[5]``); +0.1897 ns at slow
     - +0.064638 ns (fast)
   * - port registers from their clock's mean, slow
     - 0.302 ns (sign-off, 206 registers; clock-tree check, 213)
     - 0.3335 ns; 0.449 ns
   * - clock slew at the sinks, typ
     - 113.4 ps
     - 106.1 ps
   * - static IR drop
     - 0.89% (``VDD_AON``), 0.87% (``VDD_SW``), 0.87% (``VSS``)
     - 0.87%, 0.83%, 0.81%
   * - power at typ, workload (estimate)
     - 195.5 mW
     - 193.7 mW
   * - cells
     - 1,459,100 um2; 71,170 logic cells with 1,458 spares in 81 groups
     - 1,455,140 um2; 71,088 with 1,404
   * - routing, antennas, DRC (main deck), LVS, crossings
     - clean (crossings 14 of 14 items)
     - clean

``runs/signoff.csv`` keeps release 1.3's figures: run 32b's ``--record``
wrote its own only in the clone, since release 1.4 is not signed off.

Own checks
~~~~~~~~~~

The layout group ran in the same command, at a2d8f1b:

.. code-block:: text

   check scan_shift: PASS       check floorplan: PASS
   check reset_unknowns: FAIL   check upf_final: PASS
   check power_cycle: FAIL      check upf_handoff: PASS
   check netlist_mbist: PASS    check handoff: PASS
   check clock_tree: FAIL       check fault_runs: PASS (nine runs)
   check clip_mutants: FAIL (the proof's register list; passes at 27adf9b)

- ``clock_tree``: one miss, ``clknet_3_2_0_macro_clk`` at 0.398 ns of
  transition (limit 0.30 ns). The last stage routed it again after the
  trims on its pins, and the router mended its antenna breaks with 16
  diodes (10 loads after the second pass, 26 after the last stage). Macro
  leads 0.720 to 0.946 ns, port registers within 0.302 ns of the mean.
- ``power_cycle``: right after the reset with the rail off, the 56 flops of
  ``u_aon.u_status_sync.dst_data`` are unknown, and ``scan_out[9]``, whose
  chain ends on one of them. The copy has no reset so that it survives
  ``hresetn``; the registers read it only through the mask that the
  detector reset clears.
- ``reset_unknowns``: ``scan_out[8]`` and ``scan_out[9]`` are unknown in
  the first cycles with both resets asserted. Chain 8 ends on
  ``u_command_sync``'s request synchroniser and chain 9 on the status copy.
  No control output is unknown.

These three stand in ``signoff/pending``. The status copy can be cleared
at power-up, when both resets are asserted, each always-on chain can end
on a register with a reset, and the last stage must keep a trimmed clock
net's diodes within the transition limit; each needs a new layout.

Functional checks on the main checkout
--------------------------------------

``signoff run --only lock,design,bench,mutants,coverage`` at cbaac32 (the
bench with the both-resets sweep in ``registers``): all passed, mutants 29
of 30 and 19 of 20 in control logic, survivors 17 (the clock gate's test
enable) and 90 (``ext_first`` in the a-priori ingress). At fa41a03 the same
run left survivor 0, ``bus_power_up`` stuck at 0, which the new sweep
catches (6 of 72 tries fail on that mutant). CI (``.ci/run`` with an empty
``HOME``) passed on a clean clone of 78ce265 in 2,427 s, beside run 32b's
sign-off.
