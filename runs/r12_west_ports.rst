Run 12: west ports spread, slew repair after the tree
=====================================================

Run 11 placed its worst paths, most of its routing violations and most of
the global route's overflow in the always-on column, beside the 115 west
ports, which gathered in 400 um at the middle of the edge. This run takes
three changes from run 11's record to global routing, from a copy of the
checkout at 4 threads (build folder ``trial12``):

- the west ports spread over 1,000 um of the edge's 1,126 um
  (``pins_west_span``), and the always-on logic with them;
- ``repair_design`` in the tree stage, after the tree builder's gate clones
  and before timing repair (run 11: ``u_core.u_bmu_gate.enable`` at
  833 fF, its clock-gate enables at 5.42 ns of slew);
- the macro tree's delay-cell loop takes the last cell out again when the
  lead before it was nearer the target. Here one cell moved the lead from
  1.189 to 0.658 ns, nearer 0.8 ns, so the cell stayed.

Stage run times (s): synthesis 101, floorplan 10, power grid 11,
placement 699, tree 39, tree repair 830, global route 686.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - ``det_clk`` setup after placement (ideal clocks)
     - -0.05 ns, 1 endpoint
     - -0.13 ns, 2 endpoints
   * - slew and capacitance repaired after the tree
     - not run
     - 29 slew and 3 capacitance violations, 31 buffers
   * - macro clock lead, mean, slow
     - 0.600 ns
     - 0.658 ns
   * - ``det_clk`` setup after the tree
     - -0.16 ns, 25 endpoints
     - -0.30 ns, 29 endpoints
   * - hold cells (at macro pins)
     - 1,050 (183)
     - 1,010 (153)
   * - global route overflow after 30 rounds
     - 378
     - 224
   * - congestion regions in the always-on column (x < 250 um)
     - 156
     - 88
   * - ``det_clk`` setup on the global routes
     - -3.53 ns, 313 endpoints
     - -3.44 ns, 335 endpoints
   * - ``hclk`` setup on the global routes
     - -3.70 ns, 41 endpoints
     - -1.84 ns, 22 endpoints
   * - hold on the global routes, slow / fast
     - -0.38 / -0.40 ns
     - -0.35 / -0.48 ns

The spread ports cut the overflow by two fifths and halve the bus clock's
miss on the global routes. The rest of the column's overflow sits at
y = 500 to 750 um, and the other regions lie at the north and south port
groups (x = 1,500 to 2,250 um). The worst ``det_clk`` endpoints are now the
BMU memories' BIST data inputs (``u_core.u_bm3`` ``A_BIST_DIN``, -3.44 ns),
which the BIST controller drives across the die. The flow's committed
settings are this run's.

On this run's placed database, ``scripts/check_floorplan.tcl`` found no
miss and ``signoff run --early`` passed its three checks.

Routed afterwards
-----------------

The global-route database was then routed in seven rounds as in run 11,
but at 10 threads by ``flow/route.tcl`` directly (not through ``make``),
and extracted by ``flow/final.tcl`` and ``flow/extract.tcl``. No sign-off
ran on it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - router markers after seven rounds
     - 508
     - 305 (245 shorts, 60 spacing)
   * - of them in the always-on column (x < 200 um)
     - 419
     - 223
   * - of them at the north and south always-on strips
     - 89
     - 82
   * - nets over the antenna ratio (router's check)
     - 217
     - 188
   * - ``det_clk`` setup, extracted (flow's report)
     - -3.25 ns, 224 endpoints
     - -3.71 ns, 261 endpoints
   * - ``hclk`` setup, extracted (flow's report)
     - -5.78 ns, 43 endpoints
     - -2.57 ns, 31 endpoints
   * - hold, extracted, slow / fast (flow's report)
     - -0.50 / -0.20 ns
     - -0.35 / -0.24 ns

The column's markers nearly halve, and the bus clock's miss more than
halves. The strips' markers stay, since the power grid is unchanged.
