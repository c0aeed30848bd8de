Run 14: repair on extracted and global-route wires, grid and placement trials
==============================================================================

Trials on run 12's databases (the same as run 13's up to the extracted
timing), each in a build folder of its own, with the constraints of the
commit named. None of them went through sign-off.

Why repair after placement misses
---------------------------------

Run 12's extracted worst paths (``hrdata[9]``, ``hreadyout``,
``u_bm_unit.term[10][10]``) run through drive-1 gates on long nets. In an
OpenROAD session on its databases:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - pins
     - placement's estimate
     - extracted
     - routed length / half-perimeter
   * - ``_07631_`` (``u_bm_unit`` nand3_1)
     - 3
     - 0.03 pF
     - 0.15 pF
     - 744 / 174 um
   * - ``_07565_`` (``u_bm_unit`` nand3_1)
     - 3
     - 0.04 pF
     - 0.10 pF
     - 540 / 204 um
   * - ``net25653`` (buf_1)
     - 5
     - 0.05 pF
     - 0.11 pF
     - 657 / 275 um
   * - ``_00255_`` (``u_ahb_regs`` nand3_1)
     - 6
     - 0.07 pF
     - 0.21 pF
     - 1,125 / 384 um

Routed lengths are two and a half to four times the half-perimeter: the
router detours. 173 of the global route's 222 overflowing cells lie in the
always-on column between y = 400 and 800 um (``groute_congestion.rpt``).
The global route reports ``hrdata[9]`` at -1.20 ns where the tree stage had
+0.77 ns. Repair sized those gates on placement's estimates and never saw
the detours.

Trial A: repair on the extracted wires of the routed database
-------------------------------------------------------------

A stage after detailed routing (build folder ``ecotest``, 3 threads, with
the two-cycle BIST data constraint): extraction, ``repair_design``, setup
repair by sizing and pin swaps only, hold repair, legalisation, then the
nets of changed cells routed again.

- Extracted start: ``det_clk`` -3.71 ns (181 endpoints with the BIST
  constraint), ``hclk`` -2.57 ns, hold -0.39 ns.
- ``repair_design``: 217 buffers on 140 nets (56 slew, 89 fanout and 5
  capacitance violations). Setup sizing: 130 cells sized up, 102 pin swaps,
  -0.07 ns estimated (3 endpoints), on extracted wires with placement's
  estimate for the changed nets. Hold: 77 buffers, none left.
- Setup repair with buffering ran over six minutes without ending its first
  pass, and a first try without placement estimates stopped in the global
  router (``GRT-0703``, ``RSZ-0074``: the guides read back from the file
  miss some pins); without any global-route state, sizing crashed the
  router's callback (signal 11 in ``GlobalRouter::addDirtyNet``).
- Routing the changed nets again failed twice. The detailed router reads
  some routed wires back as diagonal segments and stops (``DRT-1010``). It
  first named nets with an extended end point at a bend (4,238 such nets in
  the database); with those nets' wires also removed (5,961 nets in all,
  3,443 for the extension alone), it stopped the same way after 14 minutes
  of its first round, on nets at the macros' pin row (y = 926 um), among
  them ``net9283``, which the stage had listed and whose wire it had
  removed. Why the router still found a diagonal segment there was not
  found. The stage is not in the flow.

Trial B: repair on the global routes
------------------------------------

The global-route stage repairs before the rows are filled (build folder
``grtest``, 8 threads, on run 12's tree database, with the two-cycle BIST
constraint). Every net is timed on its global route, written out as SPEF
and read back, and a net that repair changes is estimated from its pins'
places.

- With the incremental global route as the estimate for changed nets,
  ``repair_design`` had not ended its first pass after seven minutes.
- With placement's estimate for changed nets: from -3.18 ns, ``repair_design``
  put 202 buffers on 113 nets, setup sizing resized 203 cells and swapped
  pins on 205 for -0.27 ns (10 endpoints), and hold repair put in 52
  buffers for none left, all in about four minutes.
- ``global_route -end_incremental`` over the repaired cells had not ended
  after 17 minutes, with the overflow that the design leaves; a whole
  second global route takes 7 to 12 minutes.

- A second whole global route over the repaired cells (5 minutes at 8
  threads) gave, on the new global routes: ``det_clk`` setup -3.28 ns
  (192 endpoints, TNS -175 ns) against -3.44 ns (335, -428 ns) before;
  ``hclk`` -0.80 ns (7) against -1.84 ns (22); hold -1.45 ns slow and
  -1.46 ns fast (135 and 269 endpoints) against -0.35 and -0.48 ns. The
  changed nets detour again once routed, so the sizing that placement's
  estimate had judged enough falls short, and the second route moved the
  clock nets, which broke hold.

The repair is not in the flow. What the trials point to is fewer detours:
less crowding in the always-on column and around the macro rows, before
any repair on routed wires.

Trial C: global-route layer adjustments
---------------------------------------

The global route's demand lies mostly on the horizontal layers: on run 12's
tree database Metal3 carried 52% of its capacity and Metal5 36%, against
30% on Metal2 and 8% on Metal4, and the guides of the detoured nets above
already span more than their pins (``_07631_``: 202 x 266 um of guides for
pins within 174 um). A global route of the same database (build folder
``grexp``, 6 threads, with the two-cycle BIST constraint) with the
adjustments moved from the horizontal to the vertical layers (Metal2 0.5,
Metal3 0.2, Metal4 0.15, Metal5 0.05, against 0.4, 0.35, 0.1 and 0.1) gave
185 overflowing cells against 224, 8.57 against 8.62 m of wire, ``det_clk``
-3.23 ns (215 endpoints), ``hclk`` -1.00 ns (21) and hold -0.22 / -0.24 ns,
all on the global routes. Whether the detailed router closes with less
Metal3 in reserve was not tried, and the flow keeps its adjustments.

Grid: TopMetal2 straps 10 um wide
---------------------------------

Run 11's sign-off current file put 23 mA in one 2 um TopMetal2 strap
segment beside a tap, and 18 mV of drop lay between the taps and the cells
beside them. The committed grid widens the switched TopMetal2 straps to
10 um (no signal uses TopMetal2), which gives each TopMetal1 crossing five
times the TopVia2 cuts. Measured with OpenROAD's drop analysis on placed
databases (run 13's and a placement with the new grid), with the sign-off
configuration's four taps and layer resistances and a uniform activity of
0.1 (118 mW on ``VDD_SW``, an estimate, not sign-off's workload power):

.. list-table::
   :header-rows: 1

   * - ``VDD_SW``
     - 2 um straps
     - 10 um straps
   * - mean drop
     - 16.2 mV
     - 4.4 mV
   * - worst drop
     - 25.1 mV (2.09%)
     - 16.6 mV (1.38%)

The worst 16.6 mV lies in one row near (900, 450) um; elsewhere the new
grid stays within 6 mV. The same commit takes the Metal5 strap off the
always-on strips, under which run 13's 82 strip shorts lay.

Placement: the global placer's swing
------------------------------------

Two placements of the commits after run 13 did not converge: the first at
6 threads with the always-on cells padded four sites a side, the second at
7 threads with the usual two. Once the always-on region had finished near
iteration 440, the rest swung from 0.19 to 0.29 overflow, the wire length
grew sevenfold, and the overflow held at 0.28 past 2,700 and 3,200
iterations, when they were stopped. Run 13's placer had caught the same
swing at iteration 450 and gone back to 0.150. The flow now stops the
global placer at 20% overflow. A placement
with that setting at 4 threads finished at iteration 442 with ``det_clk``
-1.00 ns after its timing repair, against -0.13 ns for run 13's placement,
so the earlier stop costs placement quality.

Memory BIST data over two cycles
--------------------------------

The BIST controller's data register drives 608 macro pins; run 12's worst
``det_clk`` endpoints on the global routes were those pins (-3.44 ns). It
holds a March element's value for the whole element, and each write comes
at least two cycles after the value changes, so the constraints now time
it over two cycles (``constraints/bist.tcl``). Each macro model checks at
every BIST write that the data pins held the same value one edge before,
and the ``mbist`` bench run passes. With ``bist_data <= element[0] ^
addr[0]`` in the controller (a value that changes at every address) the
same run failed with ``BIST write with data that changed at the edge
before`` from every macro model.
