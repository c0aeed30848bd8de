Run 10: wider middle-row channels and a shallower tree
======================================================

Run 9's global route stretched the wires between band A and band B, which
can cross the middle macro row only in its channels, and its tree was deep.
This run widens the middle row's channels and spaces the tree's buffers
further apart, from the same RTL, and stops at global routing (4 threads,
build folder ``falcon_siso_c``). It ran beside run 9's detailed routing.

Changes from run 9:

- middle-row channels of 100, 100, 140 and 100 um in place of 40, 40, 60
  and 40 um, and the row 300 um in from the column in place of 400 um; the
  row now ends at x = 4,147 um;
- 400 um between the tree's buffers in place of 100 um
  (``-distance_between_buffers``);
- ``sg13g2_dlygate4sd1_1`` as the macro tree's delay cell, a finer step than
  ``sg13g2_dlygate4sd3_1``, which moved a trial of the tree alone from a
  1.28 ns lead to 0.22 ns in one step.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - ``det_clk`` setup after placement (ideal clocks)
     - +0.01 ns
     - -0.05 ns, 1 endpoint
   * - tree depth of the BMU's gated branch
     - 17 to 18
     - 6 to 7
   * - balancing delay buffers
     - 111
     - 72
   * - mean register insertion, slow (before repair)
     - 6.03 ns
     - 4.45 ns
   * - macro clock lead, mean, slow
     - 0.908 ns
     - 0.600 ns
   * - ``det_clk`` setup after the tree
     - -0.08 ns, 3 endpoints
     - -0.16 ns, 25 endpoints
   * - hold cells (at macro pins)
     - 1,242 (144)
     - 1,050 (183)
   * - global route overflow after 30 rounds
     - 334
     - 378
   * - ``det_clk`` setup on the global routes
     - -6.76 ns, 347 endpoints
     - -3.53 ns, 313 endpoints
   * - ``hclk`` setup on the global routes
     - -2.24 ns, 19 endpoints
     - -3.70 ns, 41 endpoints
   * - hold on the global routes, slow / fast
     - -0.67 / -0.62 ns
     - -0.38 / -0.40 ns

The shallower tree and the wider channels halve the worst ``det_clk`` miss
on the global routes, but neither run is close. The ``hclk`` misses lie in
the always-on column, on the bus read mux and ``hreadyout``, where gates of
drive 1 take 2.6 to 2.8 ns on nets that the router draws around the
column's remaining overflow (``sg13g2_nand3_1`` 2.80 ns,
``sg13g2_o21ai_1`` 2.64 ns on the ``hwdata[6]`` to ``hreadyout`` path).
Neither run repairs timing on the global routes yet.

The next steps follow from this: repair slew and timing on the global-route
parasitics before detailed routing, and give the always-on logic more room
or fewer wires through the column. The lead of 0.600 ns is 0.2 ns under
the target: the macro tree stops adding delay cells once the lead is within
0.1 ns above the target, but not below it.
