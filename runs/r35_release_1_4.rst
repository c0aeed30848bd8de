Runs 35 to 39: release 1.4 with the configuration reload mend
=============================================================

Release 1.4's sources gained the reload mend (each configuration load
carries the detector reset count, and only a load of the current count
validates the shadow), the macro delay chain spread between the root net's
driver and the macro root buffer, and port registers held to the mean of
all flip-flops with new leaves where no clock net is near enough. The runs
use the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` = 10).

Run 35
------

Run 35 is ``make flow`` from a clean clone of eaa5598 on an empty build
folder, from 04:47. A first start from f350aa3 was stopped in placement:
the new reset count's synchroniser on ``hclk`` had no crossing bound, and
repair timed it as a ``det_clk`` to ``hclk`` path at -2.65 ns (40ac791 adds
it to the detector-to-bus bounds).

The macro tree needed no delay cell: one cell, spread at the middle of the
858 um wire, took the smallest lead from 1.184 to 1.024 ns against the
stage's 1.05 ns, and came out again, as in runs 31 and 32. The tree stage
added 84 trims (leads 0.980 to 1.099 ns estimated).

.. list-table::
   :header-rows: 1

   * - stage
     - ``det_clk`` setup at slow (flow)
     - hold at fast (flow)
     - run 33
   * - after the tree
     - -1.310 ns, 23 endpoints
     - +0.050 ns
     - -1.460 ns, 99 endpoints
   * - after global routing
     - -1.420 ns, 51 endpoints
     - +0.010 ns
     - -1.310 ns, 109 endpoints
   * - after detailed routing
     - -2.400 ns, 91 endpoints
     - -0.030 ns
     - -2.310 ns, 184 endpoints
   * - after the first ECO pass
     - -1.550 ns, 13 endpoints
     - -0.040 ns
     - -0.720 ns, 35 endpoints
   * - after the second ECO pass
     - -0.520 ns, 2 endpoints
     - +0.070 ns
     - +0.020 ns
   * - final database, extracted
     - -0.470 ns, 2 endpoints
     - +0.070 ns
     - +0.030 ns (run 33b)

Both misses are ``u_bm_unit`` term paths (``term[1][14]`` and
``term[1][15]``), about 45 stages from ``imag_carry[0][0]``. In the first
pass's result an ``sg13g2_xnor2_1`` took 0.97 ns to reach its repair
buffer. The ECO passes buffer a weak driver only when the slew at its own
pin is over 0.6 ns, and the wire's resistance hid the slow edge there.

The port registers came within 0.283 ns of the mean of all ``det_clk``
flip-flops at the first pass, with no move, and the clock-tree check on the
final database had no miss:

.. code-block:: text

   det_clk  slow       7258   3.069   3.498   4.196   1.127       213       0.339
   clknet_3_6_0_macro_clk                   det_clk       0.275      2 sg13g2_buf_16
   macro leads at slow: 0.756 (u_bm1 A_CLK) to 0.962 ns
   Clock tree: 0 misses

Trials of the last stage
------------------------

Each trial is ``make final`` from a clean clone on a copy of run 35's build
folder, so only the last stage, reroute, final database and extraction ran
again. Trials 35f and 35g changed the last stage in the clone only.

.. list-table::
   :header-rows: 1

   * - trial
     - last stage
     - estimated after the stage
     - extracted
   * - 35 (eaa5598)
     - sizing at 0.20 ns, trims, x2 swaps
     - -0.410 ns
     - -0.470 ns
   * - 35c (1de0bc5)
     - weak drivers buffered where their loads see over 0.45 ns, four rounds (8 buffers)
     - -0.040 ns
     - -0.110 ns
   * - 35d (cd25d92)
     - as 35c, then a second sizing
     - 0.000 ns
     - -0.070 ns
   * - 35e (3891521)
     - loads over 0.35 ns on paths within 0.15 ns, five rounds (17 buffers), second sizing
     - +0.200 ns
     - 0.000 ns (a few ps short)
   * - 35f
     - as 35e, second sizing at 0.40 ns (100 gates)
     - +0.200 ns
     - -0.130 ns
   * - 35g
     - as 35f, buffers on paths within 0.25 ns (57 buffers)
     - +0.220 ns
     - -0.060 ns

A sign-off run of the layout groups on trial 35c read ``det_clk`` setup at
-0.1112 ns (the flow -0.11 ns), and passed placement, grid, routing,
antennas, electrical, parasitics, corners, equivalence, crossings and
every ``clocks`` item; its DRC and LVS found no GDS, since ``make final``
does not stream.

The new nets of the last stage are timed on the placement estimate, which
read 0.2 to 0.3 ns better than their extraction on the term paths, so more
buffers and sizing did not buy margin. A clock trim beside a capture
register is estimated well. On trial 35e's final database, read as
extracted, one or two ``sg13g2_buf_1`` trims on each switched capture
register within 0.35 ns of a miss (60 trims, each register's launched
paths and hold checked) took ``det_clk`` from 0.000 to +0.150 ns. a9d29c6
adds that step to the last stage, after the flop swaps, and 75839fc takes
the endpoints before the searches, since a later search frees the earlier
path ends (run 36's first start ended in a segmentation fault there).

Run 36
------

Run 36 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
75839fc on a copy of run 35's build folder, from 09:15. The stages up to
the second ECO pass have the same inputs and were reused; the last stage,
reroute, final database, extraction, GDS, hand-off views, own checks and
sign-off ran again.

.. code-block:: text

   ECO: 21 gates sized up on the paths within 0.20 ns of a miss
   ECO: 17 weak drivers of slow wires buffered
   ECO: 24 gates sized up in all
   ECO: 10 macro clock trim buffers
   ECO: 0 clock pins moved or leaves added to hold the macro leads and port registers
   ECO: u_core.u_bm_unit.term[1][15]$_DFF_P_ at 0.210 ns, 2 clock trims (launched 2.496 ns, hold 0.810 ns)
   ECO: 57 useful skew trims
   ECO: 104668 cells held in place while the new cells were legalised
   ECO: 0 routing violations after detailed routing
   Timing: det_clk setup slow WNS 0.080 ns TNS 0.000 ns, 0 failing   (flow, extraction)
   Timing: det_clk hold fast WNS 0.070 ns TNS 0.000 ns, 0 failing

The useful skew step gave 40 registers one or two trims and left five
with their clock, whose launched paths or hold had no room. Every own
check of the layout passed, among them the clock-tree check with no miss:
port registers within 0.327 ns of ``det_clk``'s mean at slow, macro leads
0.754 to 0.956 ns, every clock net at most 0.275 ns of transition.

Run 36's sign-off was stopped before its end, with no verdict; its design,
size, structure, antenna, crossings, placement, bench, equivalence,
coverage, grid, DRC, LVS, parasitics, electrical, slack, corners, RTL,
constraints, clocks, exceptions and ``sdc`` groups had passed, and
mutants, gate-level runs, power and IR drop were still running. A separate ``signoff run --only`` of the
layout and timing groups on the same database (placement, grid, macros,
routing, electrical, parasitics, corners, slack, clocks, constraints,
exceptions, ``sdc``) passed all twelve:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   figures: cell_area_um2=1.4517e+06 setup_slack_ns=0.07781 hold_slack_ns=0.072214 timed_endpoints=34844
     port_skew_ns=0.32676 clock_slew_ps=109.088

.. list-table::
   :header-rows: 1

   * - figure
     - run 36 (separate run of the timing groups)
     - run 33b
   * - ``det_clk`` setup at slow in ``func``
     - +0.077810 ns
     - +0.034935 ns
   * - hold, every mode and corner
     - +0.072214 ns (fast, ``shift``)
     - +0.046576 ns (fast)
   * - port registers from their clock's mean, slow
     - 0.327 ns
     - 0.571 ns
   * - clock slew at the sinks, typ
     - 109.1 ps
     - 95.9 ps
   * - cell area
     - 1,451,654 um2
     - 1,464,867 um2

Run 37
------

Run 37 is ``make signoff SIGNOFF_ARGS="--record -j 13"`` from a clean
clone of 5126eb8 on a copy of run 36's build folder with its sign-off
folder removed, from 12:43. Between 75839fc and 5126eb8 only documents and
records changed, so make found every stage's inputs unchanged and reused
run 36's database through extraction. GDS, images, hand-off views, the
whole sign-off and the thirteen own checks ran again; sign-off ended after
4,456 s and the own checks after it.

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1280 s
   PASS  slack        63 of 63 items passed, 3082 s
   PASS  clocks       24 of 24 items passed, 3682 s
   PASS  mutants      2 of 2 items passed, 3911 s
   PASS  power        4 of 4 items passed, 4256 s
   PASS  ir           3 of 3 items passed, 4411 s
   PASS  gatesim      24 of 24 items passed, 4456 s
   figures: synth_cells=72384 die_area_um2=5.1535e+06 cell_area_um2=1.4517e+06 power_mw=193.63
     setup_slack_ns=0.07781 hold_slack_ns=0.072214 timed_endpoints=34844
   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks (ir): none failed
   own checks (layout): none failed

The clock-tree check read the same figures as run 36's: port registers
within 0.327 ns of ``det_clk``'s mean at slow, macro leads 0.754 to
0.956 ns, every clock net at most 0.275 ns (``clknet_3_6_0_macro_clk``).
Sign-off's ``port_skew`` counts 206 port registers of ``det_clk``, none
over 0.5 ns; static IR drop 0.90%, power 193.6 mW at typ (an estimate
from activity without cell delays). Mutants: 29 of 30 caught and 19 of 20
in control logic, survivors 17 and 90. ``runs/signoff.csv`` holds run 37's
figures.

Run 37's bench build took most of its sign-off: the bench ran every run
from one process, which Verilator turned into a single coroutine of about
270,000 lines (``Vbench_falcon_siso_tb__0.cpp``, 17.6 MB), and each of
sign-off's builds of the bench (bench, mutants, coverage, gate-level)
spent up to an hour compiling it. 43c779a gives each run a process of its
own; the largest generated function is then about 4,700 lines. The 22
bench runs print the same logs as at 5126eb8, apart from wall times.

Run 38
------

Run 38 is ``make signoff SIGNOFF_ARGS="--record -j 13"`` from a clean
clone of 4d22acc on a copy of run 37's build folder without its sign-off
and own-check results, from 14:53. Its flow, constraints and RTL are
75839fc's, so make again reused run 36's database through extraction;
GDS, images, hand-off views, the whole sign-off and the thirteen own checks
ran again, in about 30 min.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 123 s
   PASS  coverage     4 of 4 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  slack        63 of 63 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 649 s
   PASS  clocks       24 of 24 items passed, 784 s
   PASS  lvs          12 of 12 items passed, 1259 s
   PASS  drc          3 of 3 items passed, 1281 s
   figures: synth_cells=72384 die_area_um2=5.1535e+06 cell_area_um2=1.4517e+06 power_mw=193.63
     setup_slack_ns=0.07781 hold_slack_ns=0.072214 timed_endpoints=34844
   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks (ir): none failed
   own checks (layout): none failed

Every sign-off figure and the clock-tree check's report equal run 37's;
``runs/signoff.csv`` was rewritten with the same values. Mutants: 29 of 30
caught and 19 of 20 in control logic, survivors 17 and 90. Clip mutants:
9 of 10 caught and ``shadow_reset_one`` proved equivalent. Release 1.4 is
run 38.

``signoff run signoff/falcon_siso.toml --release -j 5 --out
build/release/falcon_siso`` then ran in run 38's clone on its results,
beside a CI check of 4d22acc (``make ci`` from a clean clone with an empty
home, passed in 1,024 s):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1853 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS falcon_siso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Run 39
------

Run 39 is ``make signoff SIGNOFF_ARGS="--record -j 13"`` from a clean
clone of 61f25cf on an empty build folder, from 16:34 to 19:32 (2 h 58
min). Since 4d22acc its sources changed only in comments (the crossings'
account of both resets asserted at once), with the line count of each
file kept, so the netlist's source references are unchanged too. Since
run 35 (eaa5598) the RTL changed only in those comments, and since run 36
(75839fc) nothing that a stage reads changed but them.

Stage times in seconds (``build/falcon_siso/runtimes.txt``): synthesis 79,
floorplan 11, power grid 10, placement 480, clock tree 22 and 619, global
route 481, detailed route 1,498, ECO passes 2,774 and 2,187, last stage
887, reroute 87, final 136, GDS 10, extraction 84, hand-off views 219.
Sign-off and the own checks ran beside each other from 19:14.

The MD5 of every database from ``1_synth.v`` to ``6_final.odb`` equals that
of run 38's build folder, which holds run 35's stages up to the second ECO
pass and run 36's after it. ``6_final.spef`` differs only in its ``*DATE``
line, and ``6_final.gds`` only in the date stamps of its library and
structure headers (an MD5 over every record with those two record types
cut to their headers matched). The flow at 8 threads is repeatable from
an empty folder.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     4 of 4 items passed, 274 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  slack        63 of 63 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  clocks       24 of 24 items passed, 657 s
   PASS  lvs          12 of 12 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1111 s
   figures: synth_cells=72384 die_area_um2=5.1535e+06 cell_area_um2=1.4517e+06 power_mw=193.63
     setup_slack_ns=0.07781 hold_slack_ns=0.072214 timed_endpoints=34844
   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks (ir): none failed
   own checks (layout): none failed

Every sign-off figure equals run 38's, ``runs/signoff.csv`` was rewritten
unchanged, and every own check's log equals run 38's line for line
apart from wall times and the clone's path. Mutants: 29 of 30 caught and 19 of 20 in control
logic, survivors 17 and 90. Clip mutants: 9 of 10 caught and
``shadow_reset_one`` proved equivalent. Release 1.4 is run 39.

``signoff run signoff/falcon_siso.toml --release -j 8 --out
build/release/falcon_siso`` then ran in run 39's clone on its results:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 83 s
   PASS  drc          3 of 3 items passed, 991 s
   PASS  lvs          12 of 12 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1032 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS falcon_siso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took about 18 min, from 19:48, with nothing beside it. Its figures
equal the sign-off's above, and its ``record`` group matched all 18
figures of ``runs/signoff.csv``.
