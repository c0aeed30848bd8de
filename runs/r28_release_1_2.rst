Run 28: release 1.2 with the clip mutants closed
================================================

Run 28 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
ce25f41, with the Makefile's defaults (8 threads, ``ROUTE_ITERATIONS`` =
10), on a build folder that started empty. ce25f41 differs from run 27's
d405cbd only in ``eco/ext_clip.patch`` (the proof of the clip mutant
``shadow_reset_one``, its case files, and the patched copy's
``signoff/pending`` left empty) and in the Makefile's ``ci`` and
``prove-shadow-reset`` targets. It ran from 12:35 to 16:06, 3 h 31 min,
with continuous integration (4 threads, 3 jobs) beside it for the first
16 minutes.

Release 1.1 again
-----------------

.. code-block:: text

   SIGNOFF PASS falcon_siso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.096651 hold_slack_ns=0.10337 ... power_mw=192.04
   own checks (ir): none failed
   own checks (layout): none failed

The placement, tree, routing and final databases have the MD5 sums of run
27's (4_place 256e24372fe1..., 5_cts d1445ba320f1..., 6_route
d04c29d8b281..., 6_final b390ac49c4a3...), so release 1.1 is repeated byte
for byte. All ten own checks passed.

Release 1.2
-----------

The change file written afresh from run 28's release database equalled the
committed one. The metal-only stage took 548 s, and its final database
equals runs 26's and 27's byte for byte (MD5 b2028a1488d0...).

.. code-block:: text

   SIGNOFF PASS falcon_siso_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.096662 hold_slack_ns=0.10325 ... power_mw=192.1
   own checks (ir): none failed
   check clip_mutants: PASS in 475 s
   own checks (layout): none failed

All eleven own checks of release 1.2's copy passed: the ten of release 1.1
on release 1.2's database and netlist (the floorplan check on the placed
database that release 1.2 keeps), and ``clip_mutants``:

.. code-block:: text

   clip mutants: 9 caught, 1 survived and proved equivalent, 0 neither, in 475 s
   bad input core_reset_bypass: the miter fails, as it must
   bad input clip_reads_shadow: the fan-out check fails, as it must
   miter of the always-on unit: proved (Property proved.  Time =   173.22 sec)
   fan-out of the shadow bit in the gold design: one reader, the per-block copy, reset to 0 on core_rst_n
   fan-out of the shadow bit in the mutant design: one reader, the per-block copy, reset to 0 on core_rst_n
   PROVED

``shadow_reset_one`` still passes every bench run, as in runs 26 and 27.
It now counts as equivalent, not as caught: ``scripts/prove_shadow_reset.sh``
proves it equivalent at the ports in function mode (``test_mode`` 0). The
proof's two parts and their bad inputs are described in
``tests/cases/clip_mutants/README.rst`` of the patched copy. The proof does
not cover scan test, where the core's reset follows the detector reset and
the reset value can reach the chains. The path where a survivor has no
proof fails the check, as runs 26 and 27 showed, where the row in the
patched copy's ``signoff/pending`` kept it open.

The rows that ``--record`` wrote into ``runs/signoff.csv`` for both
configurations equal those already committed: the clone's file was
unchanged after the run. The figures, the spares used, the change's worst
path and the spares left in reach are run 26's (``runs/r26_release_1_2.rst``),
since the databases are the same.

Release runs
------------

From the main checkout at ce25f41, on run 28's own results (``build/``
linked to run 28's build folder), with the locked limits compared, each in
a folder of its own:

- ``signoff run signoff/falcon_siso.toml --release -j 7 --out
  build/release/falcon_siso``: ``SIGNOFF PASS falcon_siso: 30 passed``
  (``lock`` and ``record`` among them).
- ``signoff run signoff/falcon_siso_eco.toml --release -j 7 --out
  build/release/falcon_siso_eco``: ``SIGNOFF PASS falcon_siso_eco: 31
  passed`` (``lock``, ``record``, ``frozen``, ``equiv`` and ``crossings``
  among them).

Continuous integration
----------------------

``.ci/run`` on a clean clone of ce25f41, with an empty ``HOME`` (4 threads,
3 jobs, beside run 28), passed in 984 s; its last step, the proof, printed
``PROVED``.
