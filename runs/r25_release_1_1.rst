Run 25: release 1.1
===================

Run 25 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
821dfdc, with the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` =
10), on a build folder that started empty. Its flow scripts, constraints
and RTL are 886e168's, run 23d's; the commits after 886e168 change records
and ``signoff/pending`` only. It ran from 00:08 to 03:19, 3 h 11 min,
with nothing else on the machine but the metal-only ECO trial below (4
threads).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks (layout): none failed
   own checks (ir): none failed

All ten own checks passed: ``scan_shift``, ``reset_unknowns``,
``power_cycle``, ``netlist_mbist``, ``clock_tree``, ``floorplan``,
``upf_final``, ``upf_handoff``, ``handoff`` and ``ir_maps``.

``runs/signoff.csv`` from run 25 was committed as 0bde216, and
``signoff run signoff/falcon_siso.toml --release -j 8`` then ran from the
main checkout at that commit on run 25's results, with the locked limits
compared; see `Release run`_.

The same databases as run 23d
-----------------------------

Run 25 repeats run 23d's databases byte for byte, though run 23d was put
together from run 23's stages through routing, run 23b's first ECO pass and
its own second pass. The MD5 sums of each stage's database agree:

.. list-table::
   :header-rows: 1

   * - stage
     - run 25 against
     - equal
   * - ``1_synth.v``, ``4_place.odb``, ``5_cts.odb``, ``6_groute.odb``, ``6_route.odb``
     - run 23
     - yes
   * - ``6_eco.odb`` (first ECO pass)
     - run 23b, as copied into run 23d
     - yes
   * - ``6_eco2.odb``, ``6_final.odb``
     - run 23d
     - yes

This confirms what run 23d's record could only read in the scripts: the
commits after 8308ec7 leave the first ECO pass as it was. The GDS and the
SPEF differ only in their time stamps (2,816 bytes of the GDS, the SPEF's
date line). So run 23d's figures, its own checks and the metal-only ECO
trial on its final database are also run 25's.

Figures
-------

From sign-off's ``report.json`` and the own checks' logs:

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (release 1.1)
     - release 1.0 (run 21)
   * - ``det_clk`` setup at slow in ``func``
     - +0.096651 ns
     - +0.033307 ns
   * - hold, every mode and corner
     - +0.103368 ns
     - +0.107521 ns
   * - worst port register from its clock's mean, slow
     - 0.264 ns
     - 0.322 ns
   * - clock slew at the sinks, typ
     - 130.4 ps
     - 95.0 ps
   * - worst clock net at slow (clock-tree check)
     - 0.278 ns (``clknet_1_0__leaf_core_clk``); ``hclk`` 0.273 ns
     - 1.665 ns (``core_clk``)
   * - macro clock leads at slow (clock-tree check)
     - 0.650 to 0.905 ns
     - 0.742 to 0.909 ns
   * - ``det_clk`` insertion at slow, min / mean / max
     - 2.966 / 3.422 / 3.706 ns over 7,248 registers
     - not recorded
   * - static IR drop
     - 0.85%
     - 0.84%
   * - power at typ, workload (estimate)
     - 192.04 mW: macros 58.76, sequential 50.06, clock tree 41.99, combinational 41.23
     - 191.21 mW
   * - cells, utilisation of cells and macros
     - 1,441,644 um2, 60.6%; 70,983 logic cells with 1,494 spares in 83 groups
     - 1,404,347 um2, 59.9%; 70,983 logic cells, no spares
   * - routing, antennas, DRC (main deck), LVS
     - clean
     - clean

Power is an estimate from the workload's activity without cell delays.

The layout picture ``runs/r25_units.png`` is run 25's
``6_final_units.png``, drawn by ``flow/unit_image.py`` from the final DEF:
cells by unit and domain, the 83 spare groups ringed, routing hidden.

How much of the margin the useful skew carries
----------------------------------------------

The second ECO pass delayed 50 capture clocks in five rounds (28, 18, 3, 1,
0) with 50 ``useful_skew`` buffers, leaving 0.10 ns of setup slack for their
new wires, and ended at +0.100 ns by the flow's own timing. Read on run 25's
final database and parasitics at slow (a script beside the run, not a
stage): the 50 buffers add 5.495 ns of delay in all, 0.110 ns on average.
Taking each delayed register's own buffer delay off its slack gives
-0.021 ns at worst (``u_bm_unit.term[2][16]``: +0.098 ns with its 0.119 ns
buffer). That estimate holds the launch side and the other registers as
they are: of the +0.097 ns at sign-off, about 0.12 ns rests on useful
skew. Release 1.0's +0.033 ns rested on about 0.14 ns, from 24 buffers.

Setup through the stages
------------------------

``det_clk`` at slow in ``func``, from the flow's logs; the figures equal
runs 23 and 23d, stage for stage:

- tree stage: -0.68 ns after 510 hold buffers;
- global routes: -1.04 ns after repair;
- routed and extracted: -1.78 / -56.91 ns;
- first ECO pass: -0.35 / -3.03 ns, 21 failing endpoints;
- second ECO pass: four macro pins trimmed (``u_bm2`` and ``u_bm3``, leads
  1.006 to 1.024 ns), ``u_smp3``'s two trims taken out (leads 0.569 and
  0.578 ns), 50 capture clocks delayed, 26 hold buffers; +0.100 ns;
- sign-off: +0.096651 ns.

Stage run times
---------------

In seconds: synthesis 50, floorplan 7, power grid 6, placement 421, tree 23,
tree stage repair 1,025, global routes 402, routing 1,860, first ECO pass
3,364, second 2,226, final 132, GDS 11, extraction 85, hand-off views 219.
Sign-off took 1,586 s (``drc`` last); the own checks beside it ended with
``power_cycle`` at 701 s.

Release run
-----------

``runs/signoff.csv`` from run 25 was committed as 0bde216, and
``signoff run signoff/falcon_siso.toml --release -j 8`` ran from the main
checkout at that commit on run 25's results (its build folder linked), with
its own output folder, and passed in about 1,320 s (``drc`` last):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS falcon_siso: 30 passed; not applicable: frozen, rebuilt, levels, faults

Metal-only ECO trial on release 1.1's database
----------------------------------------------

``eco/trial_inverter_pair.tcl`` (two spare inverters of group
``u_aon.spare_g00`` between ``u_ahb_regs.irq_enable[6]`` and its one gate
load, as on run 22) was run on run 23d's final database, which equals
run 25's byte for byte, with the Makefile's environment set by hand at 4
threads (``ECO_DIR`` beside run 23d's build folder; ``make metal-eco`` at 4
threads would renew the placement stage's hash of the shared build folder):

.. code-block:: text

   ECO: 3 cells rewired, 4 nets to route again
   ECO: 0 routing violations after detailed routing
   ECO: 0 nets break antenna rules
   ECO: done in 982 s

After the ECO's extraction and stream-out:

.. code-block:: text

   signoff run signoff/falcon_siso_eco.toml --only frozen
   PASS  frozen       11 of 11 items passed, 117 s

The same ECO database with ``u_aon.spare_g00_inv_0`` moved by 4.8 um (a
scratch script, run on a copy) fails, as it must:

.. code-block:: text

   FAIL  frozen       9 of 11 items passed, 166 s
           fail base_layers: 2 changes: u_aon.spare_g00_inv_0 (sg13g2_inv_1 gone from 72.48 597.24 R0), u_aon.spare_g00_inv_0 (sg13g2_inv_1 new at 77.28 597.24 R0)
           fail placement: 1 changes: u_aon.spare_g00_inv_0 (was 72.48 597.24 R0, is 77.28 597.24 R0)

Only ``frozen`` ran on the ECO; its timing, DRC and LVS were not run.
