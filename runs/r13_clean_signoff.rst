Run 13: whole sign-off from a clean checkout, run 12's settings
===============================================================

This run rebuilt the design from a fresh clone with an empty build folder
and ran the whole sign-off, in every group, and the project's own checks
with one ``make signoff`` that ended. It has run 12's settings (west ports
over 1,000 um, slew repair after the tree builder, the macro delay-cell
choice) and the constraints of that commit. It ran at 8 threads:

.. code-block:: text

   git clone ... && ROUTE_ITERATIONS=6 make signoff NUM_THREADS=8 ROUTE_ITERATIONS=6 SIGNOFF_ARGS=--record   # at 402a535
   git pull                                                   # c91132c, during synthesis: only the sign-off configuration

The pull changed only ``signoff/falcon_siso.toml``, which no layout stage
reads: it leaves the kit's extra DRC rule sets out, as sign-off's release
run does for a block of over 10,000 cells, after two of them ran over
2 h 50 min flat on one thread in run 11. The clone lies outside the
project's folder, so sign-off's ``lock`` check read N/A.

Stage run times (s): synthesis 116, floorplan 14, power grid 16,
placement 1,050, tree 56, tree repair 1,111, global route 944, detailed
route 5,660, final 223, GDS 21, extraction 151, hand-off views 119 and 59.
Sign-off took 38 minutes, with its groups side by side at 8 threads and
the DRC ending last; the own checks took 10.

Flow figures
------------

Every figure up to the extracted timing equals run 12's (routed there at
10 threads outside ``make``), marker for marker.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 13
   * - ``det_clk`` setup after the tree, slow
     - -0.16 ns, 25 endpoints
     - -0.30 ns, 29 endpoints
   * - hold cells after the tree (at macro pins)
     - 1,050 (183)
     - 1,010 (153)
   * - macro clock lead, mean, slow
     - 0.600 ns
     - 0.658 ns, through one delay cell
   * - global route overflow after 30 rounds
     - 378
     - 224
   * - ``det_clk`` / ``hclk`` setup on the global routes
     - -3.53 / -3.70 ns
     - -3.44 / -1.84 ns
   * - router markers after seven rounds
     - 508
     - 305 (sign-off's routing check: 296)
   * - ``det_clk`` / ``hclk`` setup, extracted, slow (flow's report)
     - -3.25 / -5.78 ns
     - -3.71 / -2.57 ns
   * - hold, extracted, slow / fast (flow's report)
     - -0.50 / -0.20 ns
     - -0.35 / -0.24 ns

Router markers by round: 34,496, 11,188, 9,879, 737, 473, 369, 305.

Sign-off
--------

Sign-off's verdict by group (``build/signoff/falcon_siso`` of the run):

.. list-table::
   :header-rows: 1

   * - verdict
     - groups
   * - pass
     - design, size, structure, bench, equiv, crossings, coverage, mutants,
       gatesim (24 of 24), placement, grid, macros, power, corners,
       parasitics, constrained, exceptions, sdc, goals
   * - open (in ``signoff/pending``)
     - slack, electrical, clocks, ir, routing, antenna, rtl, lvs, drc
   * - fail
     - record: its pending row stood for a ``runs/signoff.csv`` that this
       run then wrote (15 figures), so the row is removed
   * - not applicable
     - lock (see above), frozen, rebuilt, levels, faults

Figures of the open groups:

- slack: ``func`` slow setup -4.65 ns (``u_aon.u_pwr_seq.count[1]`` to
  ``count[12]``, 316 of 16,292 endpoints), bus output setup -3.29 ns
  (``hrdata[9]``, 32 endpoints), recovery -0.06 ns (``hresetn`` to
  ``u_aon.u_command_sync.request``, 6 endpoints), hold -0.29 ns slow (27
  endpoints, the worst at ``u_core.u_b3`` ``A_DIN``), -0.13 ns fast (51)
  and -0.06 ns typical (9).
- electrical: 182 pins over the slew limit at slow (the worst
  ``u_core.u_bm0.u_macro/A_DIN[15]``, 1.66 ns against 0.60), 20 over
  capacitance (``u_core.u_bm_unit.output_word[65]``, 378 fF against 300),
  and 68 ports that meet logic with no buffer between.
- clocks: port skew 0.91 ns at slow on 4 of 203 port registers (the
  earliest ``u_aon.u_pwr_seq.blocks_dropped[0]``); clock slew 226 ps at
  typical on 2 pins. Run 11's port skew passed.
- ir: 2.58% on ``VSS`` and 2.56% on ``VDD_SW`` (at most 1.6%), worst 31 mV
  at (3,205, 167) um; 0.81% on ``VDD_AON``. Maps:
  ``r13_ir_VDD_SW.png`` and ``r13_ir_VDD_AON.png``.
- routing: 296 violations, 240 of them shorts: 214 in the always-on column
  (x < 200 um) and 82 shorts at the always-on strips' ``VDD_AON`` straps
  (y = 11.2 and 1,130 um), where north and south port wires cross them.
- antenna: 188 nets.
- drc (main deck, extra rule sets left out): 38 markers, M2.b 22, M3.b 9,
  M4.b 6, M5.b 1, all in the always-on column.
- lvs: 29 shorts, the router's; the other 11 items pass.
- rtl: 407 of 7,386 registers differ by name pairing, all in register
  arrays that synthesis widened (run 11's record).

Power: 191.1 mW at the typical corner, the sum of sign-off's per-instance
power over the workload run (an estimate: activity without cell delays).

Own checks
----------

Scan shift, four-state reset, power cycle, memory BIST on the final
netlist, the floorplan check and the IR maps pass. The clock-tree check
misses: each of the 24 macro clock pins leads its own capture registers by
0.27 to 0.54 ns at slow (about 0.8 wanted). It also printed, as a note, a
``det_clk`` port register 0.63 ns from the mean at slow and 0.78 ns at
fast (``u_aon.u_pwr_seq.blocks_dropped[0]``); the check now counts that as
a miss, as the bound of 0.5 ns intends, and fails on this database.

What the run decided
--------------------

- The whole chain from a clean checkout to a complete sign-off report runs
  in one session: 1 h 37 min to the GDS and views, 38 min of sign-off.
- The extracted figures repeat run 12 exactly, so run 12's findings stand:
  the worst paths and most violations lie in the always-on column, and
  placement's wire estimates miss the router's detours there by a factor
  of two to five on single-drive gates (``runs/r14_repair_trials.rst``).
