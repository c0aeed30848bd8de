Run 8: clock tree and the first global route
============================================

This run took the run 7 placement through the clock tree, timing repair at
both corners and global routing (8 threads; the stages were started by hand
from the committed scripts of this run, outside make).

Clock tree
----------

A first trial hung each macro on the main tree at a tap chosen by estimated
arrival. The estimates missed by up to 2 ns, and the leads came out between
-0.51 and 2.80 ns. The macros now get a tree of their own, ``macro_clk``,
built in a second session and fed through delay cells from the switched
clock. One delay cell gave a mean lead of 0.838 ns.

.. code-block:: text

   Clock tree: 0 delay cells, macros 3.982 ns, registers 5.826 ns, lead 1.844 ns
   Clock tree: 1 delay cells, macros 4.898 ns, registers 5.737 ns, lead 0.838 ns
   Clock tree: split clknet_1_0_0_hclk, 16 loads behind 2 buffers
   Clock tree: split clknet_1_1_0_hclk, 16 loads behind 2 buffers
   Hold repair: 1123 cells, 158 of them at macro pins
   Timing: det_clk setup slow WNS 0.040 ns TNS 0.000 ns, 0 failing
   Timing: det_clk hold slow WNS 0.050 ns TNS 0.000 ns, 0 failing
   Timing: hclk setup slow WNS 0.300 ns TNS 0.000 ns, 0 failing
   Timing: det_clk hold fast WNS 0.050 ns TNS 0.000 ns, 0 failing
   Timing: hclk hold fast WNS 0.090 ns TNS 0.000 ns, 0 failing

``scripts/check_clock_tree.tcl`` on the repaired database, with estimated
wires:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max
     - skew
     - port registers from mean
   * - ``det_clk``
     - slow
     - 5.978 / 6.169 / 6.453 ns
     - 0.475 ns
     - 0.284 ns
   * - ``det_clk``
     - fast
     - 2.753 / 3.238 / 3.447 ns
     - 0.694 ns
     - 0.475 ns
   * - ``hclk``
     - slow
     - 0.807 / 0.863 / 0.910 ns
     - 0.103 ns
     - 0.056 ns

The macro clock pins lead their capture registers by 0.64 to 0.79 ns at the
slow corner and 0.44 to 0.57 ns at the fast one. Before repair the worst
setup path was a macro BIST data input (-0.90 ns), which the earlier macro
clock shortens. The insertion delay is large because the gated BMU branch is
17 levels deep and the builder delays the other branches to match it.

Global route
------------

Two rounds of global routing with ``-allow_congestion`` left 17,770
overflow, 12,323 of it vertical:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          303657        130611           43.01%             1 / 10 / 2873
   Metal3          546965        319013           58.32%            11 /  1 / 2057
   Metal4          749356        128129           17.10%             1 / 22 / 9436
   Metal5          944149        451941           47.87%            10 /  1 / 3404

Binned in 250 x 100 um tiles, 60% of the overflow lay within 500 um of the
west edge, between y = 500 and 800 um. That is where the west ports, the
always-on column and the west end of the middle macro row (AP0, from x = 128
um) meet: the bus and control wires between the column and the core had to
cross over AP0, where the tiles have no capacity. The full routing with 100
congestion rounds was stopped after 19 rounds at about 40 s a round.

The fix, in the next run, starts the middle row 400 um in from the switched
region's west edge and draws the always-on column at 28% utilisation in
place of 35%, which widens it. The same run carries the scan output clamp
(see the netlist simulations in the README).
