Runs 40 and 41: release 1.5, the kit rules beyond sign-off's deck
===================================================================

Release 1.4's GDS broke three rules of the kit that its sign-off did not
show (the design review's Release 1.4 layout faults): NW.b1 down the
always-on column's east edge, TM2.bR on the switched TopMetal2 pairs, and
the antenna rule at a memory input, once the memory's own wire and gates
count. Release 1.5 keeps release 1.4's RTL and changes the layout:

- six sites (2.88 um) without rows between the always-on column and the
  switched rows, in place of four (``domain_gap`` in ``flow/common.tcl``);
- the switched TopMetal2 straps of a pair 5 um apart, in place of 2 um;
- copies of the memory views, written by the flow into the build folder,
  whose input gate areas are scaled by (200 - the input's own cumulative
  ratio) / 200, so that the router's antenna check and repair count the
  memory's own wire; a gate that repair leaves gets its diode beside the
  pin that the check names, not at the instance's origin.

Sign-off's configuration adds the own deck
``signoff/rules/topmetal2_wide_space.drc``, and ``scripts/own_checks.sh``
the check ``kit_rules`` (``scripts/check_kit_rules.py``). Both use the
Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` = 10).

Run 40
------

Run 40 is ``make signoff SIGNOFF_ARGS="--record -j 13"`` from a clean clone
of 402ba0d (the three layout changes) on an empty build folder, started at
12:34. It reached the GDS at 15:35, in 3 h 01 min, and was stopped during
extraction, because run 41 carries the same databases with the new checks.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - ``det_clk`` setup at slow (flow)
     - hold at fast (flow)
   * - synthesis, floorplan, power grid
     - 66, 8, 8
     -
     -
   * - placement
     - 553
     -
     -
   * - clock tree and its repair
     - 24, 718
     - -0.460 ns, 12 endpoints
     - +0.050 ns
   * - global routing and repair
     - 705
     - -1.100 / -26.53 ns, 66 endpoints
     - +0.050 ns
   * - detailed routing
     - 1,946
     - -1.360 / -40.60 ns, 95 endpoints (extracted, ahead of the first ECO pass)
     - -0.030 ns
   * - first ECO pass
     - 3,076
     - -0.640 / -5.58 ns, 15 endpoints
     - -0.010 ns
   * - second ECO pass
     - 1,980
     - +0.060 ns
     - +0.090 ns
   * - last repair stage, reroute, final
     - 1,522, 97, 158
     - +0.170 ns (reroute's extraction)
     - +0.090 ns

The floorplan log puts the always-on column at x = 10.08 to 203.04 um
(402 sites, 34,227 um2 of always-on cells at 16%) and the switched rows from
x = 205.92 um. The power grid's ``VSS`` and ``VDD_SW`` TopMetal2 straps lie
at y = 22.56 to 32.56 and 37.56 to 47.56 um in the first pair, 75.6 um
apart after that, which puts the ``VDD_SW`` taps at y = 344.96 and
874.16 um. Placement set 80 spare groups. The global-route stage put 4,780
diodes beside memory pins, and the router's check found no antenna net
after its repair. Detailed routing left 28 antenna nets, which the first
ECO pass repaired: 45 after its routing, 2 and 1 after two rounds of diode
repair, and none after a diode beside ``hold36591/A``. The final database
has 4,969 ``sg13g2_antennanp``.

Checks on run 40's intermediate databases, run by hand with
``scripts/check_kit_rules.py`` on GDS streamed from them with
``flow/stream.py``:

- the placed database with fill (``4_place.odb``): the sixteen windows of
  ``scripts/kit_rules_windows.txt`` had no marker away from their edges
  (30 to 160 s a window), and the strict antenna deck found no marker on
  the whole GDS (686 s);
- the detailed-routed database ahead of the ECO (``6_route.odb``): the
  strict antenna deck found 316 markers (Ant.b on Metal2 to TopMetal2,
  ratios 222 to 411, and 45 more at 220 or less) on 72 gate shapes; every
  one lies in a cell with an input on one of the 28 nets that the router's
  check named, and none is a memory input (1,631 s);
- the final GDS of run 40: the strict antenna deck found no marker (1,780 s).

Run 41
------

Run 41 is ``make signoff SIGNOFF_ARGS="--record -j 13"`` from a clean clone
of e83c287 on a copy of run 40's build folder, started at 15:36. Every
stage database through ``6_final.odb`` was reused by its content hash; the
GDS, the extraction (98 s), the images and the hand-off views were made
again, since their rules follow file dates. Then sign-off and the own
checks ran side by side.

Sign-off ended ``SIGNOFF PASS falcon_siso: 28 passed`` (not applicable:
lock, which is compared in the project's checkout, frozen, rebuilt,
levels, faults and record, whose figures were written):

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - release 1.4 (run 39)
   * - ``det_clk`` setup, slow, ``func``
     - +0.2249 ns
     - +0.0778 ns
   * - hold, worst mode and corner
     - +0.0822 ns (fast, ``shift`` and ``func``)
     - +0.0722 ns (fast, ``shift``)
   * - port registers, slow
     - 0.243 ns from the mean, 0 of 206 over 0.5 ns
     - 0.327 ns
   * - clock slew at the sinks, typ
     - 130.5 ps
     - 109.1 ps
   * - logic cells, utilisation
     - 71,242, 60.9%
     - 71,242, 60.8%
   * - cell area
     - 1,456,804 um2
     - 1,451,654 um2
   * - wire length, vias
     - 6,807,591 um, 668,716
     - 6,765,790 um
   * - static IR drop
     - 0.90% (10.76 mV)
     - 0.90%
   * - power (workload, typ; an estimate from activity)
     - 193.5 mW
     - 193.6 mW
   * - DRC (main deck and the own TopMetal2 deck), LVS, antennas, routing
     - clean, clean, none, none
     - clean, clean, none, none
   * - mutants
     - 29 of 30, 19 of 20 in control logic; survivors 17 and 90
     - the same

Sign-off's ``drc`` group ran the kit's main deck (590 rules) and the own
deck ``own/topmetal2_wide_space`` on the whole GDS, with no marker. It
notes that the kit's extra rules and density were not run, and that the
memories are black boxes.

The own checks of the layout all passed, the clock-tree check with no
miss: macro clock leads 0.661 to 0.933 ns at slow, port registers within
0.243 ns of their clock's mean (212 port registers), every clock net at
most 0.274 ns of transition (``clock_split_0_2_net34891`` on ``hclk``,
0.273 ns on ``det_clk``). ``kit_rules`` ran the kit's ``run_drc.py``
(main deck and extra rules, density left out) on the sixteen windows,
33 to 172 s each, with no marker more than 1 um inside a window's edge,
and the strict antenna deck on the whole GDS, with no marker (2,058 s);
the check took 3,529 s in all, and ``make signoff`` ended with it at
16:41, 1 h 05 min after the start. ``signoff run --release`` then ran on
run 41's results from its clone (see below).

Release run
-----------

``signoff run signoff/falcon_siso.toml --release -j 8 --out
build/release/falcon_siso`` on run 41's results, from run 41's clone, with
CI's check of 1750154 running beside it: ``SIGNOFF PASS falcon_siso: 29
passed`` in about 26 min, its ``record`` group matching all 18 figures
that run 41 wrote to ``runs/signoff.csv``, ``drc`` clean with the own
TopMetal2 deck.
