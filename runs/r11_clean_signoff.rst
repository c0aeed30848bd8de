Run 11: whole sign-off from a clean checkout
============================================

This run rebuilt the design from a fresh clone with an empty build folder
and ran the whole sign-off and the project's own checks with one
``make signoff``. It has run 10's committed settings, and the flow
repairs no timing on the global routes (see the trial below). It ran at 8
threads:

.. code-block:: text

   git clone ... && make cts NUM_THREADS=8                    # at 9b34177
   git pull                                                   # 3127069: no stage input changed
   ROUTE_ITERATIONS=6 make signoff NUM_THREADS=8 ROUTE_ITERATIONS=6 SIGNOFF_ARGS=--record

``ROUTE_ITERATIONS=6`` stops the detailed router after seven rounds (0 to
6), which keeps the whole run within a working session. The clone lies
outside the project's folder, so sign-off's ``lock`` check found no lock
to compare and read N/A; the same commit passed ``lock`` in the project's
folder.

Stage run times (s): synthesis 117, floorplan 14, power grid 17,
placement 868, tree 48, tree repair 744, global route 605, detailed route
5,331, final 193, extraction 143, GDS 20.

Flow figures
------------

The stages up to global routing match run 10's figures exactly, as the
settings and thread count are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 11
   * - ``det_clk`` setup after the tree, slow
     - -0.08 ns
     - -0.16 ns, 25 endpoints
   * - hold cells after the tree (at macro pins)
     - 1,242 (144)
     - 1,050 (183)
   * - macro clock lead, mean, slow
     - 0.908 ns
     - 0.600 ns, through one delay cell
   * - global route overflow after 30 rounds
     - 334
     - 378
   * - ``det_clk`` setup on the global routes
     - -6.76 ns
     - -3.53 ns, 313 endpoints
   * - ``hclk`` setup on the global routes
     - -2.24 ns
     - -3.70 ns, 41 endpoints
   * - detailed-routing rounds
     - 4 (14 threads)
     - 7 (8 threads)
   * - router markers after the last round
     - 1,595 (1,151 shorts)
     - 508 (386 shorts, 122 spacing)
   * - nets over the antenna ratio (router's check)
     - 225
     - 217
   * - ``det_clk`` setup, extracted, slow (flow's report)
     - -8.16 ns
     - -3.25 ns, 224 endpoints
   * - ``hclk`` setup, extracted, slow (flow's report)
     -
     - -5.78 ns, 43 endpoints
   * - hold, extracted, slow / fast (flow's report)
     - -0.34 / -0.30 ns
     - -0.50 / -0.20 ns

Router markers by round: 35,150, 11,944, 10,605, 1,310, 972, 672, 508.
The first three rounds took 16 to 18 minutes each and the last four 6 to
12.

Where the misses lie
--------------------

- ``det_clk`` setup: the worst endpoints are now the power sequencer's
  counter in the always-on column (``u_aon.u_pwr_seq.count[14]``, -3.25 ns),
  then the BMU's term stage. ``hclk``: the bus read data outputs
  (``hrdata[30]``, -5.78 ns) and ``hreadyout``. Both lie in the always-on
  column, where the global route left its overflow and the router its
  shorts.
- Run 9's worst path (read from its final database with extracted
  parasitics, in an OpenROAD session not kept in the repository) had
  drive-1 cells on the BMU's nets driving 0.27 to 0.33 pF, with 2 to 4 ns
  of slew. Those nets join cells on both sides of the middle macro row
  (y = 570 and 748 um at x = 3,600 um). Placement's estimate crosses the
  row in a straight line; the routes can cross it only where the macros
  leave tracks free (the routes were not traced net by net).
- Slow-corner hold misses at macro data pins (``u_core.u_b3`` ``A_DIN``,
  -0.50 ns): the macro tree leads by 0.600 ns, 0.2 ns short of the
  target. The delay-cell loop stops once the lead is at most 0.1 ns above
  the target, and one cell moved it from above that band to below it.
- ``u_core.u_bmu_gate.enable`` drives six clock-gate enables across
  3.2 mm, one of them on the tree builder's clone of ``u_fwd_gate``: 908 fF
  in run 9. The tree repair stage repairs timing but not slew and
  capacitance after the tree builder's changes.

Trial: repair on the global routes
----------------------------------

On run 10's tree database (4 threads, build folder ``grt1``), the trial
added ``repair_design`` on the global-route parasitics, an incremental
global route, then ``repair_timing`` for setup and hold. ``repair_design``
inserted 265 buffers on 164 nets and fenced 142 of the new cells
always-on; the legaliser moved one cell 230 um. After the incremental
route the worst ``det_clk`` slack read -9.48 ns, against -3.71 ns before.
``repair_timing`` had not printed its first iteration after ten minutes,
and the trial was stopped. The flow has no repair on the global routes.

Trial: register names in synthesis
----------------------------------

Sign-off's ``rtl`` check pairs the final netlist's registers with the
RTL's by name. Synthesis folds some register arrays into fewer, wider
words: ``u_bm_unit.imag_carry``, eight 11-bit words in the RTL, became
flops ``imag_carry[0][0]`` to ``imag_carry[1][43]``. Mapping the arrays to
flops before ``synth`` (``memory_collect``, ``memory_map``) gave the RTL's
names and 70,863 logic cells against 71,695, but placement's timing repair
then started from -31.45 ns, against -0.47 ns. The trial was stopped
before the end of placement, and synthesis is unchanged.

Sign-off
--------

Sign-off's verdict by group (``build/signoff/falcon_siso`` of the run):

.. list-table::
   :header-rows: 1

   * - verdict
     - groups
   * - pass
     - design, size, structure, bench, equiv, crossings, coverage, mutants,
       gatesim (24 of 24, the scan run included), placement, grid, macros,
       power, corners, parasitics, constrained, exceptions, sdc
   * - open (in ``signoff/pending``)
     - slack, electrical, clocks, ir, routing, antenna, rtl, lvs
   * - not applicable
     - frozen, rebuilt, lock (see above)
   * - not finished at this record
     - drc (two deck parts still running after 2 h 50 min), then goals, levels, faults and record

Figures of the open groups:

- slack: ``func`` slow setup -5.68 ns (``hwdata[6]`` to ``hreadyout``, 263
  endpoints), output setup -6.92 ns (``hrdata[30]``), hold -0.46 ns slow (99
  endpoints, the worst at macro data pins) and -0.16 ns fast (44).
- electrical: 186 pins over the slew limit at slow, the worst the
  clock-gate enables of ``u_core.u_bmu_gate.enable`` (5.42 ns against
  2.51), and 16 over capacitance (its driver, 833 fF against 300).
- clocks: clock slew of 285 ps at typ (at most 150) on six pins; port skew
  passes.
- ir: 2.59% static drop on ``VDD_SW`` and on ``VSS`` (at most 1.6%), worst
  near (3,122, 170) um. The map that ``scripts/ir_map.py`` drew from
  sign-off's voltage files (``r11_ir_VDD_SW.png``, and
  ``r11_ir_VDD_AON.png`` for the always-on rail, 0.81%) shows 15 to 20 mV
  of drop even beside the taps, so most of it lies below the TopMetal
  straps: in the Metal1 rails between straps 75.6 um apart and their via
  stacks, more than along the straps.
- routing: 487 violations, 186 of them shorts. 398 lie in the always-on
  column (x < 200 um); 89 lie where port wires cross the ``VDD_AON``
  straps of the north and south always-on strips (y = 11.2 and 1,130 um).
- antenna: 217 nets.
- rtl: 226 registers differ and 250 are undecided. Every differing register
  lies in a register array whose flops synthesis named after widened words
  (see the trial above); the undecided ones include the cross-term unit's
  multiplier product. The bench passes on the same netlist, and ``equiv``
  passes.
- lvs: 31 shorts, in the always-on column and at the south strip; the other
  11 items pass.
- drc: the wells, front-end and back-end parts and four of the six parts
  of the full deck had finished; the latch-up part and the largest rule set
  were still running after 2 h 50 min, when the record was written.

Own checks
----------

The own checks ran beside sign-off on the same build folder (the run's
``make signoff`` runs them again after sign-off): scan shift, four-state
reset, power cycle and memory BIST on the final netlist, the floorplan
check and the IR maps pass; the clock-tree check misses, as below. Run
alone, the clock-tree and floorplan scripts first failed, because
``scripts/own_checks.sh`` did not pass ``BUILD_DIR`` to them outside
``make``; it now does.

On the routed and extracted database, ``scripts/check_clock_tree.tcl``
measured each macro clock pin against its own capture registers: all 24
lead by only 0.12 to 0.26 ns at slow, against about 0.8 ns. The tree stage
measures the lead as the mean over all macro pins against the mean over all
capture registers, which read 0.600 ns; that hides the local balance and
fits the hold misses at macro data pins.

Next
----

Run 12 takes up the first three of these; the rest stay open.

- Spread the west ports and the always-on logic over more of the edge's
  height, since the column's horizontal tracks are what overflow.
- ``repair_design`` after the tree builder, before timing repair.
- Correct the macro tree's delay-cell loop to the count nearest the target.
- Measure and set the macro lead per macro, against its own capture
  registers.
- Keep port wires clear of the always-on strips' ``VDD_AON`` straps.
- Keep the BMU's cones on one side of the middle macro row, or give the row
  wider channels where the BMU crosses it.
- Widen the switched grid's TopMetal straps for the drop.
- Name synthesised array registers after the RTL's words without mapping
  the arrays early.
