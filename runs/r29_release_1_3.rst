Run 29: release 1.3
===================

Release 1.3 mends the five faults of the design review's Release 1.2
faults section and carries ``EXT_CLIP`` in the RTL. Its RTL changes the
netlist, so it is laid out anew. The run has three parts:

- run 29, one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
  b9a32d5, with the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` =
  10), on a build folder that started empty, from 02:25 to 05:00;
- run 29b, a third pass of the ECO stage on run 29's second-pass database
  (083263a), which ended worse and was stopped after that pass;
- run 29c, ``make signoff SIGNOFF_ARGS=--record`` in a clone of fd5775d
  on a copy of run 29's build folder without its sign-off results. Every
  stage record up to the second ECO pass matched, so make ran only the new
  last stages, the final database, extraction, GDS, the hand-off views,
  sign-off and the own checks. The new resize stage ran at fd5775d, whose
  ``flow/eco_resize.tcl`` is the release's. The reroute stage stopped twice
  (below); the clone was brought forward with ``git pull`` to 9efe101 and
  then to 34c7a32, and make was started again each time, so every stage
  from the reroute on ran with 34c7a32's scripts.

Run 29
------

Placement, the tree stage and routing followed release 1.1's course:

.. list-table::
   :header-rows: 1

   * - stage, flow's timing
     - run 29
     - run 25 (release 1.1)
   * - placement (ideal clocks)
     - -0.540 ns, 17 endpoints
     - not recorded
   * - tree stage
     - -0.78 ns
     - -0.68 ns
   * - global routes
     - -0.98 ns
     - -1.04 ns
   * - routed and extracted
     - -2.81 ns
     - -1.78 ns
   * - first ECO pass
     - -0.30 ns, 17 endpoints
     - -0.35 ns, 21 endpoints
   * - second ECO pass
     - -0.030 ns, 1 endpoint
     - +0.100 ns

Sign-off on run 29's final database:

.. code-block:: text

   SIGNOFF FAIL falcon_siso (not signed off): 24 passed; failed: gatesim, rtl, parasitics, slack
   fail setup/func/slow_1p08V_125C: -0.033862 ns (at least 0), u_core.fwd_word[30]$_DFF_P_/Q to u_core.u_fwd_array.branch_reg[142]$_DFF_P_/D
   fail slow_1p08V_125C: 1 of 99175 loaded nets have no or partial parasitics (unrouted or open?): u_core.spare_g20_tie_0
   fail synth/test=workload: fails from ones: BENCH FAIL: extrinsic beat 0xfff with no block in the detector (cycle 1, 8834)
   fail registers: 113 of 7656 registers' next states differ from the RTL: u_aon.u_ahb_regs.cfg_sent, ...

Each had its own cause:

- slack: the launching register ``u_core.fwd_word[30]``, an x1 scan flop,
  took 1.43 ns to drive 257 fF of wire;
- parasitics: the router joined two wires of a spare group's tie net
  through a pin's shape. LVS passed (12 of 12), so the net is whole, but
  the extraction read it as two parts;
- gatesim: from all ones, the registers keep their power-up values until
  ``det_rst_n`` reaches them on its second ``det_clk`` edge, so the bench
  saw an extrinsic beat and BIST writes in the first two cycles. The random
  starts passed;
- rtl: synthesis maps the acknowledge synchronisers, whose RTL resets to 1
  with the reset tied off at the handshake's instance, onto reset-to-0
  flops with inverters at D and Q, so they hold the inverted value. The
  outputs were proved equal (53 of 53), and equiv passed.

Own checks on run 29 (b9a32d5's scripts): ``power_cycle`` and
``clip_mutants`` failed, because that commit still had the netlist bench
and the proof of release 1.2; both were brought up to release 1.3 in
f85855a and 2bad09f. ``clock_tree`` failed on five macro clock pins that
lead by over 1.0 ns and one port register 0.601 ns from the mean.

Run 29b
-------

A third pass of ``flow/eco.tcl`` on the second pass's database trimmed 19
macro clock pins again, moved two port registers and ended at -0.080 ns on
three endpoints (``u_fwd_array.branch_reg[326]``, ``[142]``, ``[174]``), so
that pass was taken out.

Run 29c
-------

The new stages:

- ``6_eco3`` (``flow/eco_resize.tcl``) found two registers launching paths
  under +0.05 ns, ``u_core.fwd_word[30]`` (-0.034 ns) and
  ``u_core.u_bm_unit.imag_carry[0][0]`` (+0.041 ns), swapped both to
  ``sg13g2_sdfrbpq_2`` (estimated ``det_clk`` slack +0.060 ns), moved five
  cells and routed 15 nets again, with one antenna net repaired;
- ``6_reroute`` (``flow/reroute.tcl``) found the net that sign-off had
  found, ``u_core.spare_g20_tie_0``. Routing it again gave the same wires,
  and the stage stopped on its own check. It then moved the five detached
  pins (``nand2_0`` A and B, ``buf_0``, ``inv_1``, ``nor2_0`` A) to
  ``u_core.spare_g20_tie_5`` (after a stop on ODB-0370, since the spares
  are dont_touch) and routed both nets again: no routing or antenna
  violation, and no split net in its extraction.

.. code-block:: text

   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  parasitics   3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 13 of 26843 compare points rest on 20000 random cycles (u_core.u_bm_unit.term[1][11], ...)
   PASS  mutants      2 of 2 items passed
           note: survivor 16 (all): rtl/iso_clamp.v:16: u_aon.u_core_clock_gate.test_enable stuck at 1 at pin B of u_aon.u_scan_clamp.g_bit[1].u_and
           note: survivor 90 (control): rtl/ext_port.v:39: u_core.u_ext_port.ext_first stuck at 1 in 'pop & ext_first', in the logic of u_core.u_apr_ingress.first_taken
   own checks (ir): none failed
   check clock_tree: OPEN, listed in signoff/pending in 90 s
   own checks (layout): none failed

Eleven own checks passed: ``scan_shift``, ``reset_unknowns``,
``power_cycle`` (621 s), ``netlist_mbist``, ``floorplan``, ``upf_final``,
``upf_handoff``, ``handoff``, ``ir_maps``, ``clip_mutants`` (9 caught, 1
proved equivalent, 441 s) and ``fault_runs`` (the six runs). The
clock-tree check is open, with the row in ``signoff/pending``.

Before run 29c, ``signoff run --only gatesim`` (24 of 24) and ``--only rtl``
(7 of 7, 257 s) passed on run 29's final database with the bench's
settling flag and the ``[[retimed]]`` entry, from a scratch copy of the
tree at those changes.

Survivor 90 cannot be caught at the ports: the ingress stops discarding on
the first extrinsic beat that moves after a reset, and that beat is always
a block's first, so ``pop & ext_first`` and ``pop`` are equal there.

``runs/signoff.csv`` from run 29c was committed as f3da349, and
``signoff run signoff/falcon_siso.toml --release -j 7`` ran from the main
checkout at that commit on run 29c's results, with the locked limits
compared, and the release run passed in about 1,460 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS falcon_siso: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 29c (release 1.3)
     - run 25 (release 1.1)
   * - ``det_clk`` setup at slow in ``func``
     - +0.058077 ns
     - +0.096651 ns
   * - hold, every mode and corner
     - +0.064373 ns (fast)
     - +0.103368 ns
   * - port registers from their clock's mean, slow
     - 0.404 ns (sign-off, 206 registers); 0.601 ns (clock-tree check, 215)
     - 0.264 ns
   * - clock slew at the sinks, typ
     - 106.1 ps
     - 130.4 ps
   * - worst clock net at slow (clock-tree check)
     - 0.274 ns (``hclk``), 0.267 ns (``det_clk``)
     - 0.278 ns
   * - macro clock leads at slow (clock-tree check)
     - 0.830 to 1.237 ns; five pins over 1.0 ns
     - 0.650 to 0.905 ns
   * - ``det_clk`` insertion at slow, min / mean / max
     - 2.962 / 3.406 / 4.008 ns over 7,253 registers
     - 2.966 / 3.422 / 3.706 ns
   * - static IR drop
     - 0.87%
     - 0.85%
   * - power at typ, workload (estimate)
     - 193.6 mW: macros 58.68, sequential 50.09, clock tree 42.97, combinational 41.90
     - 192.04 mW
   * - cells, utilisation of cells and macros
     - 1,454,862 um2, 60.9%; 71,088 logic cells with 1,404 spares in 78 groups
     - 1,441,644 um2, 60.6%; 70,983 logic cells with 1,494 spares in 83 groups
   * - routing, antennas, DRC (main deck), LVS
     - clean
     - clean

Stage run times in run 29, in seconds: synthesis 47, placement 627, tree
stage repair 547, global routes 317, routing 1,356, first ECO pass 2,090,
second 1,477. In run 29c: resize stage 1,356 (beside other runs), reroute
stage about 720 over its three starts, final 176, extraction 102.

Failed or unchecked
-------------------

- The clock-tree check's macro lead and port-register bounds (above),
  open in ``signoff/pending``. The second ECO pass set them on its own
  timing, and its routing moved them; the last two stages trim no clock pin.
- About 0.06 ns of setup margin, less than release 1.1's 0.097 ns; the
  second pass's useful skew delayed 22 capture clocks.
- Run 29c reused run 29's build folder; release 1.3 has not been built from
  an empty folder in one run. Every stage record up to the second ECO pass
  matched the commit's sources, and those stages ran from a clean clone of
  b9a32d5 in run 29.
- The six runs of ``tb/fault_runs.txt`` are outside sign-off's bench, so
  sign-off's mutants and gate-level runs do not use them. Each was seen to
  fail on release 1.2's RTL in a scratch copy (with the per-pass
  ``ext_first`` check relaxed there); that copy is not kept.
- The hand-off views, the integration notes' figures that name older runs
  (chain lengths, scan shift, IR maps) and the interface's timing figures
  were not measured again beyond what the own checks and sign-off read.
