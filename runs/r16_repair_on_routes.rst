Run 16: BIST data tree, repair on the global routes and the ECO stage
======================================================================

Run 16 is a whole ``make signoff`` from a clean checkout at 8 threads
(clone of main, ``ROUTE_ITERATIONS=6``, ``SIGNOFF_ARGS=--record``). It was
stopped and restarted from the stage that a fix changed, six times, each
restart from the same build folder. The table gives each attempt with the
commit that it ran.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - reached
     - what stopped it
   * - a
     - 7c4da9a
     - repair on the global routes
     - ``A_BIST_DIN`` at -8.48 ns: the BIST data tree had been taken apart
   * - b
     - 2f381da
     - repair on the global routes
     - setup repair still in its first iteration after 12 minutes
   * - c
     - 02d2e81 to the tree, 7e4210c from global routing
     - routed, extracted, in the final stage
     - stopped for the chain removal below
   * - d
     - 492f97d
     - global routing
     - tool crash (signal 11) removing buffers after global routing
   * - e
     - e6a1905 to routing, 8828f55 for the ECO
     - ECO stage
     - one routing violation left after four ECO rounds (stage stops)
   * - f
     - a202a9a from the ECO on
     - sign-off
     -

BIST data tree
--------------

The tree that placement builds for the BIST data net (608 ``A_BIST_DIN``
pins, 89 buffers in three levels) did not survive global placement. Its
timing-driven passes remove buffers and repair fanout again, which left the
register driving a chain of 45 single buffers, each with seven macro pins::

    u_core.u_mbist_ctrl.bist_data$_DFF_PN0_/Q -> place30951 -> place30950 -> ... -> place30918 ...
    u_core.u_ap1.u_macro/A_BIST_DIN[31]   21.38   29.86   -8.48 (VIOLATED)

Fix (2f381da): the tree's buffers and nets are ``dont_touch`` through global
placement and free again after it. In attempt b the path from the register
runs through two wire buffers and the three tree levels.

Repair on the global routes
---------------------------

Attempt b's global route had no overflow (Metal2 28%, Metal3 48%, Metal4 6%,
Metal5 34%), and ``det_clk`` read -1.90 ns on it (156 endpoints), all at
``u_bm_unit``'s ``term`` registers. Setup repair with the default moves
stayed in its first iteration. On a copy of that database (6 threads):

.. list-table::
   :header-rows: 1

   * - repair on the global routes
     - ``det_clk`` WNS
     - time
   * - default moves
     - aborted (signal 6 in ``UnbufferMove::doMove``)
     -
   * - sizing and pin swaps
     - -1.90 to -1.45 ns
     - 354 s
   * - sizing, pin swaps and buffering
     - -1.90 to -1.32 ns by iteration 300, no change after
     - over 15 minutes, stopped

Fix (7e4210c): repair by sizing, pin swaps and buffering, stopped after 600
iterations.

Chains of repair buffers
------------------------

Attempt c's worst path on the global routes ran through a chain of 17 and
one of 14 single ``sg13g2_buf_1`` cells named ``rebuffer*``, each with one
load, about 3.7 ns in all. Placement left 74 such chained buffers, the
tree's repair 76 more and the global route's repair 71. With the 221 taken
out on a copy, ``det_clk`` went from -1.87 to -1.58 ns on the global routes,
and sizing took it to -1.36 ns.

Fix (492f97d, e6a1905): the chains are taken out before global routing. The
chains that buffering adds on the global routes stay, because
``remove_buffers`` crashed the tool (signal 11 in
``GlobalRouter::removeNet``) once routes existed, in or out of an incremental
route (attempt d).

Attempt c went on through detailed routing: 0 violations after six rounds
(27 minutes), 35 nets over the antenna ratio, and extracted ``det_clk``
-2.50 ns with hold -0.77 ns at slow and -0.33 ns at fast.

ECO stage
---------

``flow/eco.tcl`` extracts the routed database in a child session, so that the
repair session keeps the router's own wires (extraction re-encodes them, and
the router then read a turn into an extended end point as a diagonal
segment, ``DRT-1010``). It repairs slew and capacitance, setup by sizing and
pin swaps, and hold at both corners, legalises with unchanged cells locked,
destroys the wires of every changed net and routes them again.

On attempt c's routed database (4 threads): 567 cells changed and 858 nets
routed again to 0 violations in about 15 minutes, with no ``DRT-1010``;
hold went from -0.77 / -0.33 ns to +0.03 / +0.02 ns with 18 buffers, and
setup from -2.50 to -2.46 ns. Antenna repair on that result, with the fill
taken out for the diodes, took the antenna nets from 44 to 4 and routed
clean.

In attempt e the ECO left one routing violation after four rounds, and the
stage stopped as written. The ECO now routes up to ten rounds and repairs
antennas once.

Not addressed
-------------

- The remaining setup misses are ``u_bm_unit``'s ``term`` paths. Their long
  nets cross the middle macro row, which splits the unit, and some are
  driven by ``sg13g2_xor2_1`` cells, which have no stronger size: one such
  net read 0.143 pF and 1.44 ns on the global routes.
- The core clock gate ``u_aon.u_core_clock_gate`` (``sg13g2_slgcp_1``) sits in
  the south strip and drives 0.32 pF to the tree's root with 2.0 ns of slew
  and 1.4 ns of delay. A trial with a strong buffer beside the gate (tree
  stage only) still got 64 balancing delay buffers from the tree builder,
  and the macro clock pins then led their registers by 1.67 to 1.95 ns before
  trimming. It was left out.

Attempt f: ECO, final database and sign-off
-------------------------------------------

The ECO on attempt e's routed database (extracted: ``det_clk`` -1.85 ns, hold
-0.78 ns slow and -0.33 ns fast) changed 503 cells (30 repair buffers, 89
cells sized up, 26 hold buffers) and routed 680 nets again to 0 violations.
Antenna repair then took the antenna nets from 43 to 2, routed clean. The
stage took 2,002 s at 8 threads.

.. list-table:: ``det_clk`` at the slow corner in ``func``, flow reports
   :header-rows: 1

   * - stage
     - setup WNS / TNS, endpoints
     - hold slow / fast
   * - placement
     - -0.37 / -1.5 ns, 12
     - (ideal clocks)
   * - after the tree
     - -0.61 / -5.1 ns, 22
     - +0.05 / +0.05 ns, 785 hold cells (24 at macro pins)
   * - global routes, before repair
     - -1.81 / -89.4 ns, 156
     - -0.26 / -0.25 ns
   * - global routes, after repair
     - -1.34 / -44.1 ns, 81
     - +0.10 / -0.10 ns, 961 hold cells
   * - routed, extracted
     - -1.85 / -69.3 ns, 92
     - -0.78 / -0.33 ns
   * - after the ECO, extracted
     - -1.92 / -58.0 ns, 76
     - +0.03 / +0.02 ns, 987 hold cells

Sign-off (``signoff run --record``) ended ``SIGNOFF FAIL``: 18 groups pass.
``rtl``, ``routing``, ``ir``, ``drc`` and ``lvs`` pass every item and failed
only because their pending rows from run 13 were still listed; those rows
are removed. The misses::

    FAIL  crossings  synchroniser/u_aon.u_command_sync.acknowledge: ... stage 1 of 2
                     (u_aon.u_cfg_sync.u_acknowledge_sync.sync_first_stage) must feed one
                     flip-flop of its own clock and nothing else, and feeds scan_out[9], ...
    OPEN  antenna    2 nets break an antenna rule: net31885 on Metal3 ... (ratio 221.50,
                     at most 200.00), net32898 on Metal2 ... (ratio 249.10, at most 200.00)
    OPEN  slack      setup/func/slow_1p08V_125C: -2.1942 ns (at least 0),
                     u_core.u_bm_unit.real_carry[2][0]$_DFF_P_/Q to
                     u_core.u_bm_unit.term[5][11]$_DFF_P_/D; 99 of 16292 endpoints miss
    OPEN  clocks     slew/func/typ_1p20V_25C: 191.73 ps (at most 150),
                     u_core.u_cross_unit.opposite_mixed_conjugate_term[5]$_DFFE_PP_/CLK
    OPEN  electrical slew/func/slow_1p08V_125C: 26 pins over; capacitance/func/slow: 14 pins over

Hold passes in every mode and corner (worst +0.049 ns), as do recovery, the
bus outputs, port-register skew and the macros' own checks. The scan chain
ended on a synchroniser's first stage because the stitching's check walked
back from the flop only through buffers, and this synchroniser resets to 1,
so a flop that resets to 0 sits between two inverters. ``flow/scan.tcl`` now
walks through inverters; the change is not yet through a run.

.. list-table:: Run 13 against run 16
   :header-rows: 1

   * - figure
     - run 13
     - run 16
   * - global route overflow
     - 224 after 30 rounds
     - 0
   * - routing violations (sign-off)
     - 296
     - 0
   * - antenna nets
     - 188
     - 2
   * - DRC markers, main deck
     - 38
     - 0
   * - LVS
     - 29 shorts
     - clean
   * - setup, func slow
     - -4.65 ns, 316 endpoints
     - -2.19 ns, 99 endpoints
   * - bus outputs (``hclk``)
     - -3.29 ns
     - pass
   * - hold, slow and fast
     - -0.29 / -0.13 ns
     - pass (worst +0.049 ns)
   * - static IR drop, ``VDD_SW`` / ``VSS`` / ``VDD_AON``
     - 2.56 / 2.58 / 0.81%
     - 0.80 / 0.81 / 0.87%
   * - clock slew at typ
     - 226 ps on 2 pins
     - 192 ps on 4 pins
   * - slew / capacitance pins at slow
     - 182 / 20
     - 26 / 14
   * - macro clock lead, routed, own check
     - 0.27 to 0.54 ns
     - 0.645 to 1.072 ns
   * - cell area
     - 1,384,840 um2
     - 1,388,600 um2
   * - power (typ, workload activity, estimate)
     - 191.1 mW
     - 190.8 mW

The IR figures are sign-off's static drop with the four taps of each rail
as sources, at the power of the workload run (three nominal blocks, 12
passes, 16,524 cycles, typical corner); at 1.25 times that power the drops
are 1.01, 1.01 and 1.09%. The maps are ``r16_ir_VDD_SW.png``,
``r16_ir_VSS.png`` and ``r16_ir_VDD_AON.png``.

The project's own checks on run 16's final netlist and database, run beside
sign-off with the same scripts: scan shift, four-state reset, power cycle
(all four passes after power-up, 674 s), memory BIST on the netlist,
floorplan, IR maps, the power-intent check on the final and hand-off
netlists, and the hand-off read-back (every port figure within 0.1 ps at
slow, fast and typical) pass. The clock-tree check misses, as listed in the
pending file.
