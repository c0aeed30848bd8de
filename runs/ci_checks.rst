CI gates, power-intent check and CI time
========================================

These trials were run on run 16's placed database (``4_place.odb``, copied
when placement ended), on netlists written from it, and on scratch copies
of the constraints. The bad inputs come from
``tests/cases/bad_inputs/make_bad_inputs.sh`` and lie in a scratch build
folder, never in the flow. The early sign-off runs were made in a scratch
clone, where sign-off found no locked limits to compare, so ``lock`` was
not applicable there.

What fails each class in CI
---------------------------

CI must fail on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply. Each class was tried
on a bad input against every gate that CI runs after placement.

.. list-table::
   :header-rows: 1

   * - class and bad input
     - caught by
     - what it printed
     - passed it
   * - unconstrained endpoint: no output delay on ``pwr_en``
     - ``flow/place.tcl`` (its ``check_setup`` lines on the placed
       database), ``signoff run --early`` (constrained)
     - ``Placement: unconstrained endpoints``, ``fail endpoints/func: 1
       endpoints are unconstrained: pwr_en``
     - nothing
   * - constraint that matches nothing: a hold false path to
       ``u_aon.u_no_such_sync`` cells in ``crossings.tcl``
     - ``signoff run --early`` (sdc), ``scripts/check_floorplan.tcl``
     - ``fail read/func: constraints/crossings.tcl:61: instance
       'u_aon.u_no_such_sync.sync_first_stage*' not found``
     - the flow's ``read_sdc`` (two warnings, exit 0)
   * - constraint that matches nothing, in ``flow.sdc`` only:
       ``set_max_delay 8.0 -from [get_ports test_clock]``
     - ``scripts/check_floorplan.tcl``
     - ``MISS: ...flow.sdc: [WARNING STA-0366] port 'test_clock' not found.``
     - the flow's ``read_sdc``; sign-off never reads ``flow.sdc``
   * - illegal macro: ``u_core.u_smp1.u_macro`` moved 1 nm east
     - ``scripts/check_floorplan.tcl``
     - ``MISS: u_core.u_smp1.u_macro at (1043.941, 926.1) um is off the
       0.005 um grid``
     - ``check_placement``, ``check_power_grid``, ``signoff run --early``
   * - illegal macro: the same macro moved 100 um onto ``u_core.u_smp0.u_macro``
     - ``scripts/check_floorplan.tcl``
     - ``MISS: u_core.u_smp1.u_macro overlaps u_core.u_smp0.u_macro``
     - ``check_placement``, ``check_power_grid``, ``signoff run --early``
   * - unconnected supply: the macro's ``VSS!`` and one switched flop's
       ``VDD`` taken off their nets
     - ``scripts/check_floorplan.tcl``
     - ``MISS: 2 supply pins off their domain's net``
     - ``check_placement``, ``check_power_grid``, ``signoff run --early``

Three of the classes were not caught before. The flow's ``read_sdc`` only
warns about an object that it cannot find (``STA-0349``, ``STA-0366``) and
drops the constraint, and sign-off reads the mode files, not ``flow.sdc``.
``check_placement`` passed a macro 100 um inside its neighbour, and
``check_power_grid`` judges the grid's shapes, not the cells' pins. The
early sign-off run judges no macro and no supply pin (``N/A placement: an
early run judges only taps, and this kit needs none``). The floorplan check
crashed on the open ``VDD`` pin (``invalid command name "NULL"``), which
failed CI only by accident, and passed the open ground pin.

The floorplan check now reads the flow's constraints on the placed database
and counts every timer warning as a miss. It holds each macro inside the
core, on the 5 nm grid and a row boundary, and clear of every other macro,
and every supply pin on its domain's net. On run 16's clean placed database
and in the CI trial below it reports 0 misses.

Power-intent check
------------------

OpenROAD rejects the UPF's supply commands, so ``scripts/check_upf.py``
holds ``flow/falcon_siso.upf`` to a netlist with supply pins and its
logical twin. The UPF declared no isolation, so the clamps' enables could
not be held to anything. It now names the clamps that ``u_aon`` already
instantiates as two strategies, ``iso_core`` on ``u_aon/isolate_n`` and
``iso_scan`` on ``test_mode`` for the scan chain outputs.

On run 16's placed netlist the check finds two faults of the layout flow,
which stay open:

.. code-block:: text

   MISS: 11382 cells of PD_AON are on VDD_SW, not on VDD_AON and VSS, such as ['fanout31427', 'fanout31428', 'fanout31429']
   UPF: 1 AND clamps from PD_SW into PD_AON, enabled by test_mode
   UPF: 39 AND clamps from PD_SW into PD_AON, enabled by u_aon.isolate_n
   MISS: 7 readers on VDD_AON of nets from VDD_SW are no clamps (state off), such as ['sg13g2_buf_8 wire31610', 'sg13g2_buf_8 wire31607', 'sg13g2_buf_8 max_cap31426', 'sg13g2_buf_8 wire31425']

The first is a naming fault. Placement adds its buffers at the top level
(``fanout*``, ``place*``, ``wire*``), which the UPF's ``-include_scope``
puts in ``PD_AON``, and 11,382 of them are placed in switched rows on
``VDD_SW``. The second is a power fault. Repair put buffers between the last
flop of scan chains 1 to 7 and their clamps, and ``assign_domains`` fenced
them always-on because they feed a clamp, so seven ``VDD_AON`` buffers read
switched nets that float while the domain is off. Only one of the eight
scan clamps is then fed straight from the switched domain.

Run 16's clock-tree database (``5_cts.odb`` of its second placement) gives
the same two faults, larger: 13,992 top-level cells on ``VDD_SW``, the clock
tree's buffers among them (``clkbuf_0_core_clk``), and 8 always-on buffers
on switched nets. There no scan clamp is fed straight from the switched
domain any more, so ``iso_scan`` finds no clamp of its own.

The bad inputs each add their own misses to these two:

.. list-table::
   :header-rows: 1

   * - bad input
     - misses added
   * - ``upf_wrong_enable.upf`` (``u_aon/isolate``)
     - ``39 AND clamps from PD_SW are enabled by u_aon.isolate_n, which no
       isolation strategy names``, ``isolation iso_core (u_aon.isolate,
       clamp 0) has no AND clamp in the netlist``
   * - ``upf_wrong_element.upf`` (``u_cores``)
     - ``1 elements of PD_SW name no cell of the netlist``, and 90,131 cells
       of ``PD_AON`` on ``VDD_SW``
   * - ``bad_placed_pg.v`` with ``bad_placed.v``
     - ``1 cells of PD_SW are on VDD_AON``, ``1 AND clamps from PD_SW are
       enabled by u_aon.sequencer_isolate_n, which no isolation strategy
       names``
   * - ``placed_pg.v`` with ``bad_placed.v``
     - ``1 instances differ in master or signal pins from the supplied
       netlist``

``scripts/own_checks.sh`` runs the check on ``6_final_pg.v`` with
``6_final.v`` and on the hand-off's UPF and netlists, and runs
``scripts/check_handoff.tcl``. In a scratch build without hand-off views
all three failed on the missing files. Neither has run on a final netlist
yet.

CI time
-------

The ``ci`` target now starts the functional checks in the background and
runs the flow through placement beside them. The floorplan check and the
early sign-off run then read the placed database side by side. The target
waits for every part and fails if any part fails. Placement settings are
unchanged.

The trial ran ``.ci/run`` in a fresh clone with ``CI_THREADS=4 CI_JOBS=2``,
6 threads in all, while run 16 and other jobs shared the machine:

.. list-table::
   :header-rows: 1

   * - part
     - run 16, flow at 8 threads
     - CI trial, 4 flow threads and 2 sign-off jobs
   * - synthesis
     - 67 s
     - 73 s
   * - floorplan and grid
     - 18 s
     - 19 s
   * - placement
     - 437 s
     - 662 s
   * - floorplan check and early sign-off, side by side
     - not run
     - 216 s (early sign-off 214 s)
   * - functional checks, beside the flow
     - not run
     - about 510 s (mutants 503 s)
   * - whole ``.ci/run``
     - not run
     - 974 s

The trial took 16 minutes 14 seconds against 27 minutes 28 seconds for the
last sequential CI. Run in sequence, the same parts would have taken about
1,500 s (an estimate, the sum of the parts above). With the runner's 8 flow
threads and 6 sign-off jobs, placement should take about as long as in run
16, which placed twice at 8 threads, in 437 s and in 636 s beside the CI
trial and other jobs. CI should then take 12 to 16 minutes (an estimate).

Two later clean-clone runs of ``.ci/run`` with an empty ``HOME`` passed: 792 s
at 4 flow threads and 2 sign-off jobs, and 848 s at the runner's own 8 flow
threads and 6 jobs (placement 737 s), both beside run 16 on the same
machine. A clean clone of ff149db passed in 911 s at 4 flow threads and 2
jobs with an empty ``HOME``, beside run 18b's ECO (placement 723 s). A
clean clone of 5c6457d, whose placement times with sign-off's cell Liberty
and corner scale, passed in 540 s at 4 flow threads and 3 jobs with an empty
``HOME``, beside run 20's second ECO pass. A clean clone of 16f550e, the
commit that records run 20b, passed in 679 s at the runner's own 8 flow
threads and 6 jobs with an empty ``HOME``, alone on the machine.

In a second trial on the same build the floorplan check read the
overlapping-macro database (``CHECK_DB``) while the other parts passed.
The target printed ``ci: floorplan check FAILED`` after 182 s, waited for the
functional checks, and ended after 468 s with status 1 (make's exit 2).

Not run
-------

- The check of the power intent and the hand-off read-back check on a
  final netlist and hand-off views: run 16 had not reached them.
- The bad-input trials through a whole placement: the unconstrained-endpoint
  case ran the ``check_setup`` lines of ``flow/place.tcl`` on the placed
  database with the bad constraints, not the whole stage.
