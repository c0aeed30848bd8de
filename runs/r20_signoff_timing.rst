Run 20: the flow times as sign-off does, and useful skew in the ECO
===================================================================

Run 20 is a whole ``make signoff`` from a clean clone of main at 8 threads
(``ROUTE_ITERATIONS=6``). Run 20b restarts a copy of run 20's build folder
from the second ECO pass, with ``SIGNOFF_ARGS=--record``, and is the run
that closes the block.

.. list-table::
   :header-rows: 1

   * - run
     - stages
     - commit
   * - 20
     - synthesis to the first ECO pass
     - 50d5eda (the first pass at 1826d9d, which mends the clock-sink
       buffer's position)
   * - 20
     - second ECO pass, final database, GDS, extraction
     - 5c6457d
   * - 20
     - hand-off views, sign-off
     - 5c6457d with the hand-off fix of 429d51c; sign-off without
       ``--record``; the own checks were not run
   * - 20b
     - second ECO pass onward: final database, GDS, extraction, views,
       sign-off with ``--record``, own checks
     - a669752 (the same flow scripts as 429d51c)

The first ECO pass's script changed after it ran only in code that the
first pass does not reach: the useful skew runs in the second pass alone,
and the diode step only where repair leaves an antenna net, and run 20's
first pass left none. Its hash was therefore renewed by hand in both build
folders (``make build/falcon_siso/6_eco.inputs``, then ``touch`` on its
database and the later results), and the first pass was not run again.
A first attempt to give run 20 its sign-off started the first pass again
on the stale hash and was stopped within a minute; it rewrote run 20's
``logs/6_eco.log``, whose copy in run 20b's folder is the original.

Cause: the flow timed another model than sign-off
-------------------------------------------------

Run 18b's flow read -0.16 ns on ``det_clk`` after the second ECO pass;
sign-off read -0.35 ns on the same database. Sign-off's parasitics folder
and scripts show two differences, both read from its run 18b output:

- its SPEF files carry ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88
  PF`` at the fast one, over the same nominal extraction as the flow's
  (the typical file is byte for byte the flow's size, and its corners note
  says so);
- it times the standard cells with the flow platform's Liberty (revision
  0.1.3, ``$FLOW_HOME/platforms/ihp-sg13g2/lib``), while the flow read the
  kit's ``libs.ref`` copy (revision 0.1.4), which differs in 7,066 lines of
  delay tables and pin capacitance. The macro views are the kit's in both.

Read with the platform's Liberty and the scaled SPEF, run 18b's final
database gave -0.3505 ns at ``u_core.u_bwd_array.metric_reg[48]`` and
-2.52 ns in all, digit for digit sign-off's path. With the scale alone it
gave -0.55 ns: the two differences pull in opposite directions, and the
flow's repair had aimed at neither. Commit 50d5eda makes every stage from
placement on time with the platform's Liberty, scales the wire estimates by
corner and reads every SPEF with sign-off's scale. Synthesis keeps mapping
against the kit's copy; run 20's netlist is run 18b's, byte for byte.

Cause: what was left was a few capture registers
------------------------------------------------

On run 18b's database read as sign-off reads it, each of the 25 failing
``det_clk`` endpoints was a register whose own launched paths had 0.25 to
5.6 ns of slack and whose inputs had at least 0.166 ns of hold slack at the
fast corner. Sizing had no stronger cell to offer on those paths (one ends
in an ``sg13g2_nand4_1``, which has no other size). Commit 5c6457d gives the
second ECO pass useful skew: an ``sg13g2_buf_1`` between such a register's
clock pin and its leaf net, a round at a time, while the register's slack
is under 0.05 ns and its launched paths keep 0.3 ns; port registers, macro
capture registers and the always-on domain keep their clock. On run 18b's
second-pass database alone, four rounds took -0.35 ns (25 endpoints) to
-0.03 ns (one) before hold repair.

Trial t8 ran both ECO passes of the new flow on run 18b's routed database,
at 4 threads, outside make:

.. list-table::
   :header-rows: 1

   * - ``det_clk``, slow, as sign-off reads it
     - run 18b's flow
     - trial t8
   * - routed database, before the ECO
     - not read so
     - -2.30 / -64.96 ns, 129 endpoints
   * - after the first pass, extracted
     - not read so
     - -0.50 / -3.76 ns, 15 endpoints
   * - after the second pass, extracted
     - -0.35 ns (sign-off)
     - +0.020 ns; hold +0.17 ns slow, +0.14 ns fast; 0 antenna nets

Run 20, stage by stage
----------------------

.. list-table::
   :header-rows: 1

   * - stage (slow corner, the platform's Liberty, sign-off's scale)
     - ``det_clk`` WNS / TNS
     - hold
   * - placement
     - -0.29 / -0.80 ns, 9 endpoints
     - repaired later
   * - tree and repair (359 hold buffers, 15 at macro pins)
     - -1.14 / -6.08 ns, 28 endpoints (-0.29 ns before hold repair)
     - +0.07 ns slow, +0.05 ns fast
   * - global routes before / after repair
     - -1.78 / -80.94 ns; -0.86 / -20.60 ns, 63 endpoints
     - +0.09 ns slow, +0.05 ns fast after repair
   * - routed and extracted, before the ECO
     - -1.72 / -60.99 ns, 110 endpoints
     - -0.81 ns slow, -0.51 ns fast
   * - first ECO pass (88 weak drivers buffered, 14 macro clock pins
       trimmed, 5 always-on delay buffers out, 111 hold buffers)
     - -0.21 / -1.89 ns, 22 endpoints
     - -0.05 ns slow, +0.03 ns fast
   * - second ECO pass (24 useful-skew buffers in three rounds, 10 hold
       buffers)
     - +0.030 ns, none failing
     - +0.23 ns slow, +0.11 ns fast
   * - sign-off, ``func`` slow
     - +0.033 ns
     - +0.233 ns slow

Global routing ended with no overflow; detailed routing left 4 markers,
which the first ECO pass's routing cleared. The tree stage's hold repair
cost setup: -0.29 ns after setup repair became -1.14 ns after 359 hold
buffers, on ``u_bm_unit`` term paths, which the global-route repair took
back. That is left as it is, noted here.

Run 20's sign-off (commit 5c6457d with 429d51c) ended ``SIGNOFF FAIL`` on
two groups only: ``antenna``, one net, and ``slack``, whose only failing
item was the pending row for setup, under which nothing failed any more.
Every other group passed, setup and hold in every mode and corner among
them.

The antenna net
---------------

The second ECO pass left ``smp_data[2]`` over the rule: the port's wire runs
245 um on Metal4 to the hold buffer ``hold36074`` (cumulative ratio 443
against 200). ``repair_antennas`` reported two diodes in each of its two
rounds, yet none joined that net. Commit c42bcfd puts an ``sg13g2_antennanp``
beside each gate that the check still names, legalises it with the other
cells locked, and routes the net again. Tried alone on run 20's second-pass
database: one diode, 0 routing violations, 0 antenna nets.

Run 20b
-------

Run 20b's second pass made the same changes as run 20's (24 useful-skew
buffers in three rounds, 10 hold buffers); its two antenna rounds left
``smp_data[2]``, and the diode step mended it: one diode, 0 routing
violations, 0 antenna nets. The pass took 2,484 s against run 20's 2,252 s.
Its timing reads of the partly re-estimated SPEF print STA-1651 warnings
("not connected to net") for pins that the pass moved between nets; the
extraction of the final database has none to report.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18b
     - run 20b
   * - setup, ``det_clk``, flow after the ECO (sign-off's model from run 20)
     - -0.16 ns, nominal model
     - +0.030 ns
   * - setup, sign-off, ``func`` slow
     - -0.35 ns, 25 of 16,292 endpoints
     - +0.033 ns; every mode and corner met (``off`` +1.43 ns, ``shift``
       +2.94 ns at slow)
   * - hold, sign-off, worst
     - +0.135 ns
     - +0.108 ns (fast corner, ``func`` and ``shift``)
   * - clock slew at typ / skew / port skew
     - 88.1 ps / 0.512 ns / 0.209 ns
     - 95.0 ps / 0.559 ns / 0.322 ns
   * - macro clock leads, slow (clock-tree check)
     - 0.671 to 0.965 ns
     - 0.742 to 0.909 ns
   * - port-register spread, slow (clock-tree check)
     - 0.251 ns
     - 0.322 ns
   * - static IR drop, worst rail
     - 0.85%
     - 0.84% (``VDD_AON``); ``VDD_SW`` 0.82%, ``VSS`` 0.80%
   * - cell area
     - 1,407,827 um2
     - 1,404,367 um2 (101,892 placed cells)
   * - power at typ, workload run
     - 191.5 mW
     - 191.2 mW
   * - antennas, routing, DRC, LVS
     - clean
     - clean
   * - hold cells (tree stage / at macro pins)
     - as run 18
     - 359 / 15, and 111 and 10 in the ECO passes

Sign-off (``make signoff`` with ``SIGNOFF_ARGS=--record``, at a669752):
``SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``. The clone has no locked limits beside
it, so ``lock`` had nothing to compare there, and ``record`` had no earlier
record of this run. The project's own checks after it: ``own checks: none
failed`` (scan_shift 57 s, reset_unknowns 12 s, power_cycle 586 s,
netlist_mbist 83 s, clock_tree, floorplan, ir_maps, upf_final, upf_handoff,
handoff 162 s). The hand-off check compared 301 to 356 port figures at each
corner; the worst difference was 0.0001 ns.

The clock-tree check notes one clock net over a fanout of 8,
``clknet_3_6_0_macro_clk`` with 10; sign-off's electrical group, which
holds clock nets to the limit of 8, passed, so the note stays a note.

Release run: ``runs/signoff.csv`` from run 20b was committed as 27fb68e,
and ``signoff run signoff/falcon_siso.toml --release -j 8`` ran from the
main checkout at that commit on run 20b's results (1,242 s):
``SIGNOFF PASS falcon_siso: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with ``lock`` (2 of 2) and ``record`` (18 of 18) passed.

The IR maps from run 20b's voltage files are ``runs/r20b_ir_VDD_SW.png``,
``runs/r20b_ir_VDD_AON.png`` and ``runs/r20b_ir_VSS.png``: worst drops
9.81 mV on ``VDD_SW`` near (2,511, 246) um, 10.11 mV on ``VDD_AON`` near
(66, 638) um in the always-on column and 9.64 mV on ``VSS`` near
(2,918, 325) um, at 191.2 mW from the workload run (three nominal blocks,
12 passes, 137.7 us) at the typical corner. The layout picture is
``runs/r20b_units.png``.

Run 21: the whole release run
-----------------------------

Run 21 is a whole ``make signoff`` from a clean clone of 61d50c7 at 8
threads (``ROUTE_ITERATIONS=6``, ``SIGNOFF_ARGS=--record``), started from
an empty build folder, every stage at that commit. Its databases equal run
20b's byte for byte: the global routes, the routed database, both ECO
passes, the final database, its DEF and netlist; its SPEF differs only in
the ``*DATE`` line and its GDS only in the library's and structures' date
records (compared record by record, dates left out). Stage times alone on
the machine: placement 431 s, tree 633 s, global route 494 s, routing
1,432 s.

Sign-off (``make signoff`` with ``--record``): ``SIGNOFF PASS falcon_siso:
28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``.
Its 103 figures equal run 20b's, all but the RTL simulation's run time, and
its ``runs/signoff.csv`` equals the committed one. The project's own checks
after it: ``own checks: none failed`` (scan_shift 69 s, reset_unknowns
11 s, power_cycle 599 s, netlist_mbist 113 s, clock_tree 65 s, floorplan,
ir_maps, upf_final, upf_handoff, handoff 154 s). ``signoff run
signoff/falcon_siso.toml --release -j 8`` was then started on run 21's
results from the main checkout at 100fc44 (61d50c7 and a text change to the
specification), and passed in 1,162 s: ``SIGNOFF PASS falcon_siso: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with ``lock``
compared.
