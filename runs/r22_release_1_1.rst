Run 22: spare cells and the new clock root
==========================================

Run 22 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
9fed1c5, with the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` =
10). It is the first whole run with the spare cell groups, the port buffers
at their pins, a ``sg13g2_buf_16`` at each clock port and beside each clock
gate, macro leaf clusters of at most four pins, the second setup repair in
the tree stage, and the ECO's split of slow clock nets. It ended with
``SIGNOFF FAIL``: setup misses by 0.040 ns and one port register's clock
arrival by 0.08 ps. Release 1.0 (run 21) stays the signed-off release.

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 655 s
           fail setup/func/slow_1p08V_125C: -0.039791 ns (at least 0), u_core.u_fwd_array.metric_reg[23]$_DFFE_PP_/Q to u_core.u_fwd_array.metric_reg[6]$_DFFE_PP_/D; 7 of 16292 endpoints miss, by 0.1297 ns in all
   FAIL  clocks       23 of 24 items passed, 1078 s
           fail port_skew/func/slow_1p08V_125C/det_clk: 0.50008 ns (at most 0.5), u_core.u_smp_ingress.tail_data[21]$_DFFE_PP_/CLK at 3.614, mean 3.114; 1 of 203 port registers over
   SIGNOFF FAIL falcon_siso (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other group passed: routing, antennas, DRC, LVS, IR drop, electrical,
crossings, equivalence, the bench on RTL and netlist, mutants and coverage.
``runs/signoff.csv`` keeps release 1.0's figures, because run 22 is not a
release.

Setup through the stages
------------------------

``det_clk`` at slow in ``func``, from the flow's logs, against run 20 (the
same flow without spares and the new root, databases equal to run 21's):

.. list-table::
   :header-rows: 1

   * - stage
     - run 22
     - run 20
   * - placement
     - -0.29 ns
     - -0.29 ns
   * - tree stage
     - -0.93 ns, 751 hold buffers
     - -1.14 ns, 359 hold buffers
   * - global routes, after repair
     - -0.86 / -28.65 ns, 91 hold buffers
     - -0.86 / -20.6 ns
   * - routed, extracted
     - -2.42 / -80.79 ns, 122 endpoints
     - -1.72 / -60.99 ns
   * - first ECO pass
     - -0.42 / -4.41 ns, 261 hold buffers
     - -0.21 / -1.89 ns
   * - second ECO pass
     - -0.040 / -0.13 ns, 12 capture clocks delayed, 149 hold buffers
     - +0.030 ns, 24 useful-skew buffers
   * - sign-off
     - -0.0398 ns, 7 endpoints
     - +0.033 ns

The seven failing endpoints are ``u_fwd_array.metric_reg[6]`` and six of
``u_bm_unit``'s term registers, the same paths that limited release 1.0.
The routed design starts 0.7 ns worse than run 20, and the first ECO pass
ends 0.21 ns worse. The second pass's useful skew stopped after three rounds
with no endpoint left that it could delay, so the last 0.04 ns rests on the
launch side.

Two causes are likely and neither was measured apart from the other in this
run. The tree stage inserted 751 hold buffers against 359, 58 of them at the
macros and many on ``u_pass_ctrl`` and ``u_bm_unit`` scan inputs (SCD),
which crowd the term paths' rows. The spare groups take 2.1% of the logic
cells in the same rows. The hold count's growth follows the new root: the
buffer beside the core clock gate moves the gated tree's latency, and the
always-on branch and macro trims follow it.

Clock tree
----------

The clock-tree check fails on run 22's final database with three misses:

.. code-block:: text

   MISS: det_clk port register u_core.u_smp_ingress.tail_data[21]$_DFFE_PP_ is 0.500 ns from the mean at the slow corner, over 0.500
   MISS: 2 macro clock pins off the 0.8 ns lead by over 0.2 ns, such as u_core.u_bm1.u_macro A_CLK leads by 0.584 ns
   MISS: 1 clock nets over a transition of 0.30 ns: core_clk from u_aon.u_core_clock_gate.u_gate_root/X (sg13g2_buf_16) at 0.559 ns

The buffer beside the core clock gate took the gate's 1.665 ns edge down,
but the long wire moved with it: the gate stands in the south strip, and
``core_clk`` still runs from there to the gated tree's root. The ECO's split
put two ``buf_16`` at the halves of its loads and left that wire, so the net
reads 0.559 ns with two loads. A root fit for production needs the wire cut
into repeated segments, or the gate and its buffer moved to the strip
position nearest the tree's root. Neither was tried.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 21
   * - balancing delay buffers in the tree stage
     - 43 (31 always-on branch, 12 ungated switched registers, 0 among the
       unit gates)
     - 66
   * - macro trim buffers
     - 162 in the tree stage, 21 more in the first ECO pass
     - 162
   * - macro clock pin leads before the ECO's trims
     - 1.010 to 1.148 ns against 1.050 ns
     - 0.742 to 0.909 ns at sign-off
   * - clock slew at the sinks, typ
     - 133.1 ps (``u_bm_unit.real_carry[5][8]``)
     - 95.0 ps
   * - worst port register from the mean arrival, slow
     - 0.50008 ns (``u_smp_ingress.tail_data[21]``)
     - 0.322 ns
   * - worst fanout
     - 8 (``clkbuf_leaf_0_det_clk_port_buffer_net_regs``)
     - 10 (``clknet_3_6_0_macro_clk``)

The first ECO pass split four clock nets over 0.28 ns at slow: ``core_clk``
(0.414 ns), ``clknet_4_11__leaf_core_clk_regs`` (0.307 ns),
``clknet_5_21_0_u_core.bmu_clk`` (0.314 ns) and ``clknet_3_6_0_macro_clk``
(0.401 ns).

The port register ``u_smp_ingress.tail_data[21]`` clocks 0.50 ns after the
mean of the 203 ``det_clk`` port registers. The flow holds no bound on port
skew after the tree stage, so nothing stopped it.

Spares and ports
----------------

83 spare groups with 1,494 logic cells (2.1% of 70,983), every register
within 200 um of at least 15 spare gates and 3 spare flops. The farthest
port buffer stands 41.5 um (Manhattan) from its pin. Antennas: 61 nets
after the first ECO pass's routing, 3 after the first diode round, 0 after
the second; 6 and then 0 in the second pass; sign-off found none.

Other figures
-------------

IR drop 0.86% (``VDD_SW``), power 191.9 mW at typ on the workload (an
estimate from activity without cell delays), 1,445,217 um2 of cells and
1,626,249 um2 of macros in 5,062,492 um2 of core (60.7%, without the
1,637,298 um2 of fill and decap, in sign-off's figures and the clock-tree
check alike), hold +0.115 ns at fast.

Stage run times, in seconds: synthesis 96, placement 864, tree 47, tree
stage repair 1,956, global routes 843, routing 3,208, first ECO pass 4,784,
second 2,964. They are about 1.7 times run 21's, on another machine of the
same kind.

What follows
------------

The next run must win back the 0.04 ns and the port register. The hold
buffers of the tree stage are the first thing to read: where they stand,
and whether the tree stage's hold repair on the fast corner with placement
estimates is needed at all when the global-route and ECO stages repair hold
again on better parasitics. The port registers need a skew bound in the
ECO's clock step.

Own checks
----------

Nine of the ten own checks passed (scan shift, reset unknowns, power cycle,
netlist memory self-test, floorplan, IR maps, both UPF checks, hand-off);
``clock_tree`` failed with the three misses above.

Not run
-------

``signoff run --release`` was not run, since sign-off failed.

Metal-only ECO trial
--------------------

``eco/trial_inverter_pair.tcl`` puts two spare inverters of group
``u_aon.spare_g00`` between ``u_ahb_regs.irq_enable[6]`` and its one gate
load, on run 22's final database. The stage ran at 4 threads in 2,287 s
(``ECO: 3 cells rewired, 4 nets to route again``, 0 routing violations,
0 antenna nets), then extraction and stream-out. The first try stopped at
``ODB-0369``, because the database refuses edits on the spares' dont_touch
mark; the stage now lifts the mark for its own edits alone.

.. code-block:: text

   signoff run signoff/falcon_siso_eco.toml --only frozen
   PASS  frozen       11 of 11 items passed, 288 s

The same ECO database with the spare inverter moved by 4.8 um fails, as it
must:

.. code-block:: text

   FAIL  frozen       9 of 11 items passed, 300 s
           fail base_layers: 2 changes: u_aon.spare_g00_inv_0 (sg13g2_inv_1 gone from 69.6 597.24 R0), u_aon.spare_g00_inv_0 (sg13g2_inv_1 new at 74.4 597.24 R0)
           fail placement: 1 changes: u_aon.spare_g00_inv_0 (was 69.6 597.24 R0, is 74.4 597.24 R0)

The stage was run with its environment set by hand from the Makefile's
exports (``make metal-eco`` at 4 threads would have renewed the placement
stage's hash in the shared build folder). Only ``frozen`` ran on the ECO.
