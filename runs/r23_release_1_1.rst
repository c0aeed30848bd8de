Runs 23 and 23b: repeated clock roots and clock bounds in the ECO
=================================================================

Run 23 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
625c849, with the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` =
10). Its clone was fast-forwarded to 2486dc8 while it was routing, before
its ECO stage recorded its inputs. The three commits between change only
``flow/eco.tcl`` and ``flow/eco_bounds.tcl``, which no earlier stage reads,
so its databases are those of a clean clone of 2486dc8. The machine was
faster than run 22's: placement took 455 s against 864 s.

Run 23b takes run 23's databases up to detailed routing (the same stage
inputs, byte for byte) and runs ``make signoff SIGNOFF_ARGS=--record`` from
a clone of 8308ec7, fast-forwarded to f93405e before its second ECO pass
recorded its inputs. The commits between change only the second pass's
behaviour and ``signoff/pending``; see `Run 23b`_.

What changed against run 22
---------------------------

- Every clock gate's buffer drives a chain of ``sg13g2_buf_16`` repeaters,
  at most 350 um apart, to the centre of the gate's sinks, built before the
  tree so that the builder balances their delay (``flow/cts.tcl``). Run 23:
  ``core_clk`` through 5 repeaters over 1,443 um, ``u_core.fwd_clk`` 4 over
  1,272 um, ``u_core.ext_clk`` 3 over 812 um and ``u_core.bwd_clk`` 2 over
  499 um.
- The ECO splits slow clock nets before it trims the macro pins, and times
  the splits first; each split buffer stands halfway between the driver and
  its half's centre.
- A new ECO step (``flow/eco_bounds.tcl``) takes out a trim buffer ahead of a
  macro pin that leads by less than 0.65 ns, and moves a port register that
  lies over 0.38 ns from its clock's mean arrival to a leaf of its own gated
  branch whose registers arrive nearer the mean.
- The project's own checks run side by side, beside sign-off, which cut the
  tail of a whole run from about 90 to about 40 minutes.

Before the run, the new step was tried on run 23's own tree-stage database
with estimates. The trial found three defects, and each was fixed before
the ECO stage started: the database escapes brackets in names, so the step
had found only 14 of ``det_clk``'s 208 port registers; with a trial bound of
0.10 ns it moved two registers onto leaves of other clock gates, which would
have clocked them on another enable; and the split read slews from the
timer's cache without timing first.

Sign-off
--------

.. code-block:: text

   FAIL  slack        63 of 64 items passed, 779 s
           fail pending/*: nothing fails under the pending row falcon_siso:slack: remove the row
   FAIL  clocks       24 of 25 items passed, 951 s
           fail pending/*: nothing fails under the pending row falcon_siso:clocks: remove the row
   SIGNOFF FAIL falcon_siso (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every timing item passed: setup +0.060053 ns at slow in ``func``, hold
+0.10238 ns, the worst port register 0.256 ns from its clock's mean. The two
groups failed only on run 22's pending rows, which nothing failed under any
more; the rows were taken out for run 23b. Every other group passed.

Of the ten own checks nine passed. The clock-tree check missed twice:

.. code-block:: text

   MISS: 1 macro clock pins off the 0.8 ns lead by over 0.2 ns, such as u_core.u_smp3.u_macro A_CLK leads by 0.599 ns
   MISS: 1 clock nets over a transition of 0.30 ns: eco_clock_split_5_0_net from u_core.eco_clock_split_5_0/X (sg13g2_buf_16) at 0.376 ns

- ``eco_clock_split_5_0_net`` is one half of ``clknet_5_21_0_u_core.bmu_clk``
  as the first ECO pass cut it: the four leaf buffers were sorted along x and
  cut two and two, which put leaf buffers 79 (3,703 um) and 78 (4,202 um) on
  one half. The cut now falls where the wider half is narrowest (one load
  alone, three within 123 um; 0.228 ns at the far load on the tree-stage
  trial), and the second pass splits too (8308ec7).
- ``u_smp3``'s A_CLK had three trims of the tree stage, then one of the
  first ECO pass. That pass's trim took the lead from 0.977 to 0.483 ns once
  routed, behind the split of ``clknet_3_6_0_macro_clk`` (0.285 ns in its
  buffer). The second pass took that trim out, which lifted the lead only to
  0.599 ns. The second pass now takes trims out one by one, each adding its
  own delay, until the lead reaches 0.65 ns (ad68085).

Setup through the stages
------------------------

``det_clk`` at slow in ``func``, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - run 23
     - run 22
   * - tree stage, after the two setup repairs
     - -0.295 ns, then -0.492 ns once legalised and repaired again
     - not logged apart
   * - tree stage, after hold repair
     - -0.68 ns, 510 hold buffers
     - -0.93 ns, 751 hold buffers
   * - global routes, after repair
     - -1.04 / -32.02 ns, 88 hold buffers
     - -0.86 / -28.65 ns, 91 hold buffers
   * - routed, extracted
     - -1.78 / -56.91 ns, 96 endpoints
     - -2.42 / -80.79 ns, 122 endpoints
   * - first ECO pass
     - -0.35 / -2.75 ns, 47 hold buffers
     - -0.42 / -4.41 ns, 261 hold buffers
   * - second ECO pass
     - +0.060 ns, 31 capture clocks delayed in three rounds, 28 hold buffers
     - -0.040 ns, 12 capture clocks delayed
   * - sign-off
     - +0.060053 ns
     - -0.0398 ns

How much of the margin the useful skew carries: the 31 buffers add 3.42 ns
of delay in all, 0.110 ns on average, at slow on run 23's final database.
Taking each delayed register's own buffer delay off its final slack gives
-0.020 ns at worst (``u_bm_unit.term[1][10]``, +0.090 ns with its buffer).
That is an estimate that holds the launch side and the other registers as
they are; the route to +0.060 ns rests on about 0.08 ns of useful skew.

Hold repair and setup in the tree stage
---------------------------------------

On run 23's tree-stage database (estimated wires), none of the 34 failing
setup endpoints has a hold cell on its worst path: every one is a
``u_bm_unit`` term register whose path runs through repair buffers and
single-drive gates. The 0.19 ns that the stage loses after hold repair is
the legaliser's: 510 hold buffers go into the same rows, and the cells of
the term paths move to make room. Hold repair itself changes no setup path,
as run 21's trial found.

Clock tree after the ECO
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 22
   * - ``core_clk`` at slow
     - under 0.238 ns (not among the ten worst nets)
     - 0.559 ns
   * - worst clock net at slow
     - 0.376 ns (``eco_clock_split_5_0_net``)
     - 0.559 ns (``core_clk``)
   * - worst port register from its clock's mean, slow
     - 0.256 ns
     - 0.50008 ns
   * - clock slew at the sinks, typ
     - 130.9 ps
     - 133.1 ps
   * - ``det_clk`` insertion delay at slow, min / mean / max
     - 2.964 / 3.424 / 3.704 ns
     - not recorded
   * - worst fanout
     - 8 (``eco_clock_split_6_1_net``)
     - 8
   * - macro trims, tree stage and first ECO pass
     - 114 and 32
     - 162 and 21

Other figures
-------------

IR drop 0.86%, power 192.05 mW at typ on the workload (an estimate from
activity without cell delays: clock tree 42.0 mW, macros 58.8 mW), cells
1,441,519 um2 and macros 1,626,249 um2 in 5,062,492 um2 of core (60.6%),
83 spare groups with 1,494 logic cells, the farthest port buffer 41.5 um from
its pin, antennas: 66 nets after the first pass's routing, 7 and 5 after the
two diode rounds, none at sign-off.

Stage run times, in seconds: synthesis 50, placement 455, tree 24, tree
stage repair 1,187, global routes 437, routing 1,559, first ECO pass 3,041,
second 1,674, final 131, extraction 81, hand-off views 220. Sign-off took
26 min (``drc`` last, at 1,563 s); the own checks beside it ended with
``power_cycle`` at 904 s.

Run 23b
-------

Run 23b copied run 23's build folder through ``6_route.odb`` with each
stage's recorded inputs, so that ``make`` resumed at the first ECO pass, and
ran that pass with 8308ec7's scripts: the narrowest split cut and splits in
both passes. Its clone was fast-forwarded to f93405e before the second pass
recorded its inputs; ad68085 takes trims out one by one in the second pass
only, and f93405e changes ``signoff/pending`` only.

After the first pass, read by the clock-tree check on the pass's own
extraction (a trial beside the run, not a stage of it): every clock net at
most 0.278 ns (``clknet_1_0__leaf_core_clk``), port registers within
0.258 ns, and two macro leads out of bounds, ``u_ap1`` A_CLK at 1.006 ns and
``u_smp3`` A_CLK at 0.542 ns. The first ECO pass ended at -0.35 / -3.03 ns.
The second pass took ``u_smp3``'s trim out (one sufficed) and delayed 30
capture clocks, and ended at +0.020 ns by the flow's own timing, under
release 1.0's +0.033 ns. Run 23b was stopped during sign-off to free the
cores for run 23d; it has no sign-off result.

Runs 23c and 23d
----------------

Both copy run 23b's build folder through its first ECO pass and run the
second pass and everything after it. The first pass's recorded inputs were
set by hand to the new commit's hash, with the file's date kept, because
the commits after 8308ec7 change the first pass in no step: each change is
guarded by the pass (ad68085, 121d9fd, bc74c3d) or lies in a step that only
the second pass runs (886e168). This was read in the scripts, not measured
by a repeat of the first pass.

- Run 23c (121d9fd): the second pass also trims macro pins that lead by
  over 0.98 ns. It trimmed seven pins (``u_ap1``, ``u_bm2`` and ``u_bm3``,
  leads 1.006 to 1.056 ns on its timing), took ``u_smp3``'s trim out,
  delayed 30 capture clocks and added 26 hold buffers, and ended at
  +0.010 ns by the flow's timing. A first try of 121d9fd's predecessor
  bc74c3d stopped at its first trim, whose name the first pass had already
  used.
- Run 23d (886e168): as 23c, and the useful skew leaves 0.10 ns for the new
  wires. It delayed 50 capture clocks in five rounds, added 26 hold
  buffers, and ended at +0.100 ns by the flow's timing, hold +0.10 ns at
  fast.

Sign-off of runs 23c and 23d:

.. code-block:: text

   run 23c: SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   run 23d: SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 23c
     - run 23d
   * - setup at slow in ``func``
     - +0.006715 ns
     - +0.096651 ns
   * - hold
     - +0.117534 ns
     - +0.103368 ns
   * - worst port register from its clock's mean
     - 0.262 ns
     - 0.264 ns
   * - clock slew at the sinks, typ
     - 130.4 ps
     - 130.4 ps
   * - worst clock net at slow (clock-tree check)
     - 0.278 ns
     - 0.278 ns (``clknet_1_0__leaf_core_clk``)
   * - macro clock leads at slow
     - 0.648 to 0.906 ns
     - 0.650 to 0.905 ns
   * - IR drop, power at typ (estimate)
     - 0.85%, 192.0 mW
     - 0.85%, 192.0 mW
   * - cells, utilisation
     - 1,441,385 um2, 60.6%
     - 1,441,644 um2, 60.6%
   * - own checks
     - ten of ten pass
     - ten of ten pass

Run 23d was release 1.1's candidate. It is not a whole run from a clean
clone; run 25 is, and repeats its databases byte for byte
(``runs/r25_release_1_1.rst``).
