Run 15: always-on column region, macro clock trims and the BIST data tree
==========================================================================

Run 15 is a whole ``make signoff`` of commit 16b5e2a from a clean checkout
at 8 threads, the baseline of the closure work. Beside it, trials t1 to t4
ran on their own placements at 4 threads. The machine was restarted while
run 15 was in global routing (round 21 of 30, overflow still reported), so
run 15 has no routed figures. Its build folders were lost with the restart.

Run 15 up to global routing
---------------------------

- Placement (1,971 s): ``det_clk`` -1.00 ns, ``hclk`` +1.55 ns, with the
  placer stopped at 20% overflow.
- The tree and its repair ended. Global routing was still overflowing after
  20 rounds, as in run 13 (224 after 30 rounds).

Why the column overflows
------------------------

The always-on region's bounding box is the whole core (the column and the
north and south strips), and the global placer spread the region's cells
over it. The global placer's log gave the region an area of 5,062,491 um2.

Legalisation then pulled them back into the fence and packed the column's
cells at 80 to 136% of its rows between y = 450 and 800 um (cell area over
row area in bands of the column, read from run 13's placed database). Run
13's overflow lay there.

Fix: for global placement the region is rebuilt with the column's box
alone, and the cells on nets to north and south ports are left free. The
strips' boxes and the domain assignment are put back before legalisation.
The global placer's log then gave a region of 187,620 um2 at 24% of its
area, and the column's cells spread over y = 350 to 850 um at 40 to 70%.

.. list-table:: Trials, each on its own placement (slow corner, ``func``)
   :header-rows: 1

   * - trial
     - change
     - placement ``det_clk`` / ``hclk``
     - global route (ideal clocks)
   * - run 15
     - commit 16b5e2a, placer stop at 20%
     - -1.00 / +1.55 ns
     - run 13's placement: 129 overflow after 30 rounds, 11.6 min, ``det_clk`` -2.90 ns
   * - t1
     - column-only region, stop at 20%
     - -0.14 / +3.22 ns
     - 0 overflow after 7 rounds, 2 min, ``det_clk`` -3.43 ns, ``hclk`` +2.93 ns
   * - t2
     - as t1 with four sites of padding
     - not legal (two sequencer cells failed ``check_placement``)
     -
   * - t3
     - column-only region, stop at 10%
     - 0.00 / +3.01 ns
     -
   * - t4
     - as t3 with the BIST data tree
     - stopped by the restart
     -

Both global routes used the same layer adjustments (Metal2 0.4, Metal3 0.35,
Metal4 and Metal5 0.1). On t1 the layers were used at Metal2 27%, Metal3
48%, Metal4 5% and Metal5 33%. In t3 the placer still swings once near
iteration 450, and reverts to its best state (iteration 446, 15.5%
overflow) before it stops at 10%.

Clock tree of t1
----------------

The macro clock pins led their own launching and capturing registers by
0.942 to 1.314 ns after the tree (slow corner, target 0.8 ns plus 0.25 ns
for routing). Trim buffers (``sg13g2_buf_1``, 26 inserted) on the
earliest pins brought the range to 0.943 to 1.085 ns, with no delay cells.
After the tree's repair ``det_clk`` read -0.40 ns (27 endpoints), with 681
hold cells, 27 of them at macro pins (run 13: 1,010 and 153).

Global routing of t1 with the tree
----------------------------------

No overflow. ``det_clk`` read -6.64 ns on the global routes, hold -0.62 ns
slow and -0.59 ns fast. The worst paths ended at the macros' ``A_BIST_DIN``
pins: timing-driven global placement had repaired the BIST data net (one
net, 608 macro pins) as a chain of 28 buffers, about 10 ns long.

Repair on the global routes stayed at its first iteration for 30 minutes on
that chain and was stopped.

The other ``det_clk`` loss at global routing lies on ``u_bm_unit``'s
``term`` paths, whose nets cross the middle macro row (y = 589.7 to
726.6 um, macros ``ap0`` and ``bm0`` to ``bm3`` with channels of about
100 um). 488 nets cross that row, 169 of them from ``u_bm_unit`` and 58
from the pass control. A net such as ``_07591_`` has a half-perimeter of
170 um and about 986 um of global-route guides.

Fixes that followed
-------------------

- Commit fc4566c: the column-only region for global placement, placer stop
  back at 10%, and the macro trim buffers.
- The BIST data net is built as a buffer tree from its loads before global
  placement, in groups of at most eight by 300 um bands of y and then by x.
  On t4 this gave 89 buffers in 3 levels.
- Timing, hold and antennas are repaired on the global routes, with the
  changed nets routed again incrementally, before detailed routing. The
  clock tree's non-default rules stay on, since the overflow that made the
  router drop them is gone.

Not checked here: the 42-stage chain of ``sg13g2_buf_16`` delay buffers
that the tree builder put on ``det_clk`` (about 4.9 ns of insertion delay)
was seen in t1 and left as it is.
