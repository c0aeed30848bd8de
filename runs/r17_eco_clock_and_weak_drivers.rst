Run 17: slew reserve on the global routes, and clock changes in the ECO
=======================================================================

Run 17 is a whole ``make signoff`` from a clean clone of main at 8 threads
(``ROUTE_ITERATIONS=6``, ``SIGNOFF_ARGS=--record``). Two fixes were pulled
into its clone before the stage that reads them ran. It was stopped after
the hand-off views, before sign-off, because its routed database had shown
the cause of the remaining setup misses and runs 18 and 19 carry the fix.

.. list-table::
   :header-rows: 1

   * - stages
     - commit
   * - synthesis to the tree
     - 6fe3fcf
   * - global route and detailed routing
     - bfdecc4
   * - ECO, final database, GDS, extraction, views
     - 862b626

Placement and the tree are run 16's (same netlist, same thread count): only
the order of scan chain 9 changed, which now ends on
``u_aon.u_cfg_sync.u_acknowledge_sync.sync_second_stage``
(``scan_chains.txt``). The layout picture of run 16, ``runs/r16_units.png``,
holds for run 17.

Slew reserve on the global routes
---------------------------------

Run 16's worst term path lost 2.3 ns on one net: an ``sg13g2_xor2_1``, which
has no stronger size, drove 0.173 pF across the middle macro row with
2.2 ns of slew, under the kit's 2.5 ns limit, so repair left it. Repair on
the global routes now keeps two fifths of the slew limit and a fifth of the
capacitance limit (bfdecc4), and the ECO three tenths and a tenth.

.. list-table::
   :header-rows: 1

   * - ``det_clk`` setup, slow corner
     - run 16
     - run 17
   * - after the tree
     - -0.61 ns, 22 endpoints
     - -0.61 ns, 22 endpoints
   * - global routes, before repair
     - -1.81 ns, 156 endpoints
     - -1.81 ns, 156 endpoints
   * - slew and capacitance repair on the global routes
     - not counted
     - 399 buffers on 342 nets (268 slew, 80 fanout violations)
   * - global routes, after repair
     - -1.34 / -44.1 ns, 81 endpoints
     - -0.78 / -21.4 ns, 70 endpoints
   * - extracted, before the ECO
     - -1.85 / -69.3 ns, 92 endpoints
     - -1.92 / -43.1 ns, 92 endpoints
   * - extracted, after the ECO
     - -1.92 / -58.0 ns, 76 endpoints
     - -1.89 / -28.2 ns, 45 endpoints

Detailed routing ended with 0 violations after six rounds (2,317 s).

ECO clock changes
-----------------

``flow/eco.tcl`` (862b626) now makes four changes before it repairs, each
counted from the extraction of the routed database (see the specification,
section Floorplan, Repair after routing). On run 17's routed database:

.. list-table::
   :header-rows: 1

   * - change
     - run 17
   * - repair-buffer chains taken out
     - 2 chains, 14 cells
   * - always-on branch
     - registers 0.636 to 0.677 ns after the mean arrival; 4 of 43 delay
       buffers of 0.105 ns taken out
   * - macro clock pins trimmed
     - 14 pins of ``u_ap1``, ``u_bm0``, ``u_bm1``, ``u_bm3`` and ``u_smp1``,
       ten that led by 1.07 to 1.17 ns and four by 0.97 to 0.99 ns
   * - clock sinks buffered
     - 7 leaf nets, one sink each, over 170 ps of slew at slow

The ECO then routed with 0 violations, and the two antenna rounds took the
antenna nets from 46 to 5 to 0. The clock-tree check on run 17's final
database (``scripts/check_clock_tree.tcl`` with its extraction, read outside
the run) found no miss:

.. list-table::
   :header-rows: 1

   * - clock-tree check
     - run 16
     - run 17
   * - port registers' largest offset from the mean, slow
     - 0.637 ns (``u_aon.u_pwr_seq.count[7]``)
     - 0.254 ns
   * - ``det_clk`` register skew, slow
     - 0.900 ns
     - 0.511 ns
   * - macro pin leads, slow
     - 0.645 to 1.072 ns, 4 pins over 1.0 ns
     - 0.677 to 0.993 ns
   * - misses
     - 2
     - 0

Hold after the ECO was -0.03 ns at slow (7 endpoints, all ``u_bm1``'s
``A_DIN`` behind its trimmed ``A_CLK``) and -0.02 ns at fast (1 endpoint,
the scan input of ``u_fwd_array.metric_reg[18]``). A trial of the same ECO
on run 16's routed database had shown the same at ``u_bm1``'s ``A_DIN``
(-0.06 ns at slow): the trims were timed on the estimate of their new nets,
and hold was repaired with only 0.05 ns of margin. The ECO now
repairs hold with 0.15 ns (a985c9a).

Weak drivers of long nets
-------------------------

Run 17's extracted worst path (-1.92 ns before the ECO, from
``u_core.u_bm_unit.imag_sum[0][0]`` to ``term[3][16]``) ran through two
``sg13g2_xor2_1`` cells that each drove a long net::

    u_core.u_bm_unit._250749_/X (sg13g2_xor2_1)  0.185 pF  2.367 ns slew  1.853 ns   (1432, 739) across u_bm0 to (1440, 561)
    u_core.u_bm_unit._253333_/X (sg13g2_xor2_1)  0.118 pF  1.513 ns slew  1.237 ns   (1418, 554) along the row to (1895, 550)

The operands of one term come from correlators up to 900 um apart in the
north band, and the term registers sit south of the middle macro row, so
the cone reaches across the row and along it. Repair on the global routes
had buffered these nets at their far ends, and sizing cannot help a cell
with no stronger size.

Fix (43c237b): the ECO puts an ``sg13g2_buf_8`` beside every single- or
double-drive cell on a failing path whose output slew is over 0.6 ns at
slow, in two rounds, before its repair. Nets whose pins the ECO changes are
left out of the extraction that it reads, so they are timed on the estimate
and their drivers no longer see the old wire. Trial on run 17's routed
database (4 threads, stopped after routing):

.. list-table::
   :header-rows: 1

   * - ECO on run 17's routed database
     - weak drivers buffered
     - ``det_clk`` WNS after repair (estimate)
     - routing
   * - without the rule (run 17)
     - 0
     - -1.89 / -43.7 ns, 37 endpoints
     - 0 violations
   * - with the rule (trial)
     - 52 and 7
     - -0.25 / -8.0 ns, 10 endpoints
     - 0 violations after four rounds

The trial was stopped after routing, so its extracted figures are left to
run 18.
