Integration notes
=================

``falcon_siso`` is one flat hard block of 4,514.40 x 1,141.56 um in IHP
SG13G2. It sits between the demodulator front end on its north edge and the
LDPC decoder on its south edge, and it is controlled over AHB-Lite from the
west. It has two supplies of its own, ``VDD_AON`` and ``VDD_SW``, and a
shared ``VSS``, and it drives the enable of the board load switch that cuts
``VDD_SW``. These notes tell you what you need to place it on a chip. The
ports and registers are specified in the interface document, and the
arithmetic, the floorplan and the budgets in the specification.

The block is signed off: release 1.5, run 41, passed sign-off and the
project's own checks from a clean clone on run 40's build folder, which
run 40 had laid out from an empty one (``runs/r40_release_1_5.rst``).
Figures below name the run that made them.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - made from
     - what it adds
   * - 1.0
     - commit 61d50c7
     - the detector
   * - 1.1
     - commit 821dfdc, on release 1.0's RTL
     - spare cells for changes on the metal layers alone, clock-tree and
       other fixes
   * - 1.2
     - commit ce25f41, on release 1.1's final database, on the metal layers
       alone (run 28)
     - the ``EXT_CLIP`` field of ``CFG_DET``
   * - 1.3
     - commit d7a332d, laid out anew from its RTL (run 31)
     - ``EXT_CLIP`` in the RTL, and the mends of release 1.2's faults at
       resets, drops and port races (see the design review's Release 1.2
       faults)
   * - 1.4
     - commit 61f25cf, laid out anew from its RTL and signed off in run
       39, on an empty build folder
     - the mends of release 1.3's faults at a detector reset, after
       ``hresetn`` and with stray sample beats, and of the configuration
       reload after ``hresetn`` and ``det_rst_n`` (see the design review's
       Release 1.3 faults)
   * - 1.5
     - commit e83c287, on release 1.4's RTL, laid out anew (run 40) and
       signed off in run 41
     - the mends of release 1.4's layout faults against the kit's rules:
       n-well spacing between the domains, TopMetal2 spacing on the
       switched grid, and antenna ratios at memory inputs (see the design
       review's Release 1.4 layout faults)

Releases 1.0 to 1.4 stay signed off against sign-off's checks, and each
still builds from a checkout of its own commit; release 1.4's layout breaks
the kit rules that release 1.5 mends. Release 1.5 keeps the RTL, ports,
port budgets and outline of release 1.4. Its switched region starts
0.96 um further east, so the north and south pin regions, the macros and
the switched rows move 0.96 um east, and the ``VDD_SW`` taps move 3 um
north; the spare groups were placed anew. Release 1.4 keeps the ports, pins, port budgets, outline
and floorplan of release 1.3, and its behaviour at the ports changes only
where the interface says so: a command written during ``det_rst_n`` is
taken after the reload, status registers show the detector's state in the
first transfer after ``hresetn``, a data beat outside a block is no held
block, and both resets asserted at once drop a transfer not yet taken.
Release 1.3 keeps the ports, pins, port budgets, outline,
floorplan and spare groups of release 1.1, and its behaviour at the ports
changes only where the interface says so: ``ext_first`` marks a block's
first beat, the a-priori port discards beats after a reset until that beat
has moved, and ``det_rst_n`` acts on ``det_clk`` edges.

Hand-off views
--------------

``make handoff`` writes the views into ``build/falcon_siso/handoff/`` from
the final routed database. The project's own check,
``scripts/check_handoff.tcl``, reads them back as you would.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``falcon_siso.gds``
     - the final layout, the same file as the flow's ``6_final.gds``
   * - ``falcon_siso.lef``
     - the abstract: outline, signal pins, one supply pin square at each
       tap, and an obstruction over the core on every routing layer
   * - ``falcon_siso.v``
     - the netlist without physical cells (fill, decap, antenna diodes)
   * - ``falcon_siso_pg.v``
     - the netlist with supply connections and physical cells, for LVS and
       power-aware simulation
   * - ``falcon_siso.spef``
     - extracted parasitics of the final database, with the kit's nominal
       rules (``*C_UNIT 1 PF``); the block was timed with this capacitance
       times 1.12 at the slow corner and times 0.88 at the fast one, as
       sign-off extracts its corners, so edit the ``*C_UNIT`` line alike
       when you time the block flat
   * - ``falcon_siso.upf``
     - power intent: the two domains, the supply ports and the power states
   * - ``falcon_siso_func.sdc``, ``_off.sdc``, ``_shift.sdc``
     - the block's constraints in each mode, as the block was timed
   * - ``falcon_siso_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - late timing model of each corner
   * - ``falcon_siso_slow_min.lib``, ``_fast_min.lib``, ``_typ_min.lib``
     - early timing model of each corner

The IR maps are not in this folder. See IR maps below.

Spare cells
-----------

The block holds 80 groups of spare cells for a later change on the metal
layers alone, 1,440 logic cells and 480 tie cells in all (run 40's
placement, release 1.5). Each group has two
inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an XNOR2,
two MUX2, an AOI21, an OAI21, three scan flops with reset
(``sg13g2_sdfrbpq_1``) and six tie-low cells. Every input is tied low and
every output is open, and no spare is in a scan chain. A change must use
the spares of the domain whose logic it changes, because each group sits on
its own domain's rail. The specification gives the group's make-up and
what one change can draw on. Release 1.5 uses none of them.

The list gives each group's centre as placement set it in run 40, whose
placement release 1.5 (run 41) keeps, in um from the die's lower left
corner. The cells of a group lie within about 40 um of it.
``python3 scripts/spare_table.py`` prints the list from placement's
``spare_cells.txt`` in the build folder.

.. csv-table::
   :header: "cells", "domain", "placed for", "x", "y"

   ``u_aon.spare_g00_*``, always-on, column, 99.3, 602.0
   ``u_aon.spare_g01_*``, always-on, north strip, 837.7, 1126.4
   ``u_aon.spare_g02_*``, always-on, south strip, 548.1, 11.3
   ``u_core.spare_g03_*``, switched, u_core registers, 2114.5, 428.9
   ``u_core.spare_g04_*``, switched, u_bm_unit, 1162.7, 789.2
   ``u_core.spare_g05_*``, switched, u_bm_unit, 1357.3, 770.3
   ``u_core.spare_g06_*``, switched, u_bm_unit, 1536.2, 760.5
   ``u_core.spare_g07_*``, switched, u_bm_unit, 1692.1, 554.0
   ``u_core.spare_g08_*``, switched, u_bm_unit, 1867.3, 760.9
   ``u_core.spare_g09_*``, switched, u_bm_unit, 2039.2, 765.7
   ``u_core.spare_g10_*``, switched, u_bm_unit, 2197.6, 745.3
   ``u_core.spare_g11_*``, switched, u_bm_unit, 2389.1, 791.9
   ``u_core.spare_g12_*``, switched, u_bm_unit, 2672.6, 812.6
   ``u_core.spare_g13_*``, switched, u_bm_unit, 2877.2, 794.9
   ``u_core.spare_g14_*``, switched, u_bm_unit, 3050.2, 774.6
   ``u_core.spare_g15_*``, switched, u_bm_unit, 3232.7, 780.1
   ``u_core.spare_g16_*``, switched, u_bm_unit, 3497.8, 815.9
   ``u_core.spare_g17_*``, switched, u_bm_unit, 3773.6, 810.7
   ``u_core.spare_g18_*``, switched, u_bm_unit, 4020.5, 819.6
   ``u_core.spare_g19_*``, switched, u_bm_unit, 4287.8, 776.3
   ``u_core.spare_g20_*``, switched, u_bwd_array, 1031.7, 330.3
   ``u_core.spare_g21_*``, switched, u_bwd_array, 1246.1, 317.4
   ``u_core.spare_g22_*``, switched, u_bwd_array, 1423.6, 326.4
   ``u_core.spare_g23_*``, switched, u_bwd_array, 1609.5, 307.7
   ``u_core.spare_g24_*``, switched, u_bwd_array, 1806.3, 318.4
   ``u_core.spare_g25_*``, switched, u_bwd_array, 2025.0, 295.5
   ``u_core.spare_g26_*``, switched, u_cross_unit, 946.4, 479.1
   ``u_core.spare_g27_*``, switched, u_ext_unit, 2319.0, 321.7
   ``u_core.spare_g28_*``, switched, u_ext_unit, 2503.8, 362.8
   ``u_core.spare_g29_*``, switched, u_ext_unit, 2656.4, 344.9
   ``u_core.spare_g30_*``, switched, u_ext_unit, 2836.8, 348.1
   ``u_core.spare_g31_*``, switched, u_ext_unit, 3018.9, 333.4
   ``u_core.spare_g32_*``, switched, u_ext_unit, 3237.2, 335.2
   ``u_core.spare_g33_*``, switched, u_ext_unit, 3463.2, 278.7
   ``u_core.spare_g34_*``, switched, u_ext_unit, 3825.5, 266.6
   ``u_core.spare_g35_*``, switched, u_ext_unit, 4154.1, 263.5
   ``u_core.spare_g36_*``, switched, u_fwd_array, 3479.1, 450.2
   ``u_core.spare_g37_*``, switched, u_fwd_array, 3716.6, 447.9
   ``u_core.spare_g38_*``, switched, u_fwd_array, 3940.8, 453.0
   ``u_core.spare_g39_*``, switched, u_fwd_array, 4131.7, 457.5
   ``u_core.spare_g40_*``, switched, u_fwd_array, 4287.2, 497.0
   ``u_core.spare_g41_*``, switched, u_fwd_array, 4420.8, 496.3
   ``u_core.spare_g42_*``, switched, u_pass_ctrl, 742.5, 347.6
   ``u_core.spare_g43_*``, switched, reach of registers, 336.1, 914.2
   ``u_core.spare_g44_*``, switched, reach of registers, 284.0, 171.5
   ``u_core.spare_g45_*``, switched, reach of registers, 809.9, 887.9
   ``u_core.spare_g46_*``, switched, reach of registers, 1716.0, 1128.8
   ``u_core.spare_g47_*``, switched, reach of registers, 2194.6, 1128.7
   ``u_core.spare_g48_*``, switched, reach of registers, 464.3, 482.4
   ``u_core.spare_g49_*``, switched, reach of registers, 2537.8, 171.5
   ``u_core.spare_g50_*``, switched, reach of registers, 3316.2, 171.5
   ``u_core.spare_g51_*``, switched, reach of registers, 929.1, 171.5
   ``u_core.spare_g52_*``, switched, reach of registers, 1792.4, 22.7
   ``u_core.spare_g53_*``, switched, reach of registers, 524.4, 230.1
   ``u_core.spare_g54_*``, switched, reach of registers, 2728.6, 565.6
   ``u_core.spare_g55_*``, switched, reach of registers, 3142.0, 561.3
   ``u_core.spare_g56_*``, switched, reach of registers, 699.3, 549.6
   ``u_core.spare_g57_*``, switched, reach of registers, 572.1, 914.2
   ``u_core.spare_g58_*``, switched, reach of registers, 1174.1, 559.1
   ``u_core.spare_g59_*``, switched, reach of registers, 2363.6, 548.9
   ``u_core.spare_g60_*``, switched, reach of registers, 4362.5, 289.1
   ``u_core.spare_g61_*``, switched, reach of registers, 265.7, 404.3
   ``u_core.spare_g62_*``, switched, reach of registers, 431.4, 731.8
   ``u_core.spare_g63_*``, switched, reach of registers, 1920.9, 508.0
   ``u_core.spare_g64_*``, switched, reach of registers, 1501.7, 540.4
   ``u_core.spare_g65_*``, switched, reach of registers, 1701.6, 914.2
   ``u_core.spare_g66_*``, switched, reach of registers, 2936.6, 567.1
   ``u_core.spare_g67_*``, switched, reach of registers, 997.9, 914.2
   ``u_core.spare_g68_*``, switched, reach of registers, 2762.6, 171.5
   ``u_core.spare_g69_*``, switched, reach of registers, 2184.6, 186.9
   ``u_core.spare_g70_*``, switched, reach of registers, 3337.6, 577.8
   ``u_core.spare_g71_*``, switched, reach of registers, 1955.9, 1086.4
   ``u_core.spare_g72_*``, switched, reach of registers, 3638.6, 211.8
   ``u_core.spare_g73_*``, switched, reach of registers, 3128.3, 171.5
   ``u_core.spare_g74_*``, switched, reach of registers, 1133.1, 171.5
   ``u_core.spare_g75_*``, switched, reach of registers, 2545.1, 544.3
   ``u_core.spare_g76_*``, switched, reach of registers, 699.3, 171.5
   ``u_core.spare_g77_*``, switched, reach of registers, 3979.0, 171.5
   ``u_aon.spare_g78_*``, always-on, reach of registers, 60.0, 395.1
   ``u_aon.spare_g79_*``, always-on, reach of registers, 89.0, 821.2

Pins
----

Every signal pin lies on the die edge. The north and south groups sit over
macro channels, so that their wires reach the logic between the macro rows.
Coordinates are from the die's lower left corner. The floorplan script
computes the regions from the floorplan settings, and the abstract gives
every pin's exact place.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - region along the edge
     - ports
     - pins
   * - north
     - Metal2
     - x = 1,855.78 to 1,955.78 um, over the channel between SMP1 and SMP2
     - ``smp_valid``, ``smp_ready``, ``smp_head``, ``smp_data[31:0]``
     - 35
   * - south
     - Metal2
     - x = 1,692.19 to 1,792.19 um, over the gap between B1 and B2
     - ``apr_valid``, ``apr_ready``, ``apr_first``, ``apr_data[23:0]``,
       ``ext_valid``, ``ext_ready``, ``ext_first``, ``ext_last``,
       ``ext_data[11:0]``
     - 43
   * - west
     - Metal3
     - y = 70.78 to 1,070.78 um, the middle 1,000 um of the edge
     - ``det_clk``, ``det_rst_n``, ``hclk``, ``hresetn``, the AHB-Lite
       slave, ``irq``, ``pwr_en``, ``pwr_good``, ``test_mode``,
       ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 115
   * - east
     -
     -
     - none
     - 0

Pins are at least two routing tracks apart. Within a region the pin placer
packs the pins together. In the floorplan of runs 16 to 18, 104 of the 115 west pins lie
between y = 567 and 654 um, and the eleven that have no load when the pins
are placed (``scan_in[9:0]``, which the scan stitch connects later, and the
unread ``htrans[0]``) lie between y = 1,062 and 1,070 um.

Signals inside the block use
Metal1 to Metal5, and the supplies use Metal5, TopMetal1 and TopMetal2. The
abstract obstructs every routing layer over the core, so no wire of yours
may cross the block.

Supplies
--------

The block has three supply nets, each fed from four taps on TopMetal2. The
taps lie at the eighths of the die width, alternately in the north and south
halves. In the abstract each supply pin is a square at a tap, as wide as the
strap under it.

.. list-table::
   :header-rows: 1

   * - net
     - taps (x, y in um)
     - strap under the taps
     - pin square
   * - ``VDD_SW``
     - (564.3, 874.16), (1,692.9, 344.96), (2,821.5, 874.16),
       (3,950.1, 344.96)
     - switched TopMetal2 straps, 10 um wide
     - 10 x 10 um
   * - ``VSS``
     - (564.3, 859.16), (1,692.9, 329.96), (2,821.5, 859.16),
       (3,950.1, 329.96)
     - switched TopMetal2 straps, 10 um wide, 5 um south of ``VDD_SW``
     - 10 x 10 um
   * - ``VDD_AON``
     - (564.3, 1,131.22), (1,692.9, 12.34), (2,821.5, 1,131.22),
       (3,950.1, 12.34)
     - the TopMetal2 straps along the north and south always-on strips,
       2 um wide
     - 2 x 2 um

Your grid must join all twelve taps. The block's own straps fill TopMetal1
and TopMetal2 over the core, so your grid must not cross the block on any
layer, and each connection ends on its tap square.

- ``VSS`` is one net for both domains. Join all four of its taps to your
  ground.
- ``VDD_AON`` is the always-on supply, 1.2 V. It must be up whenever
  ``det_clk`` runs.
- ``VDD_SW`` comes from the board's load switch through pads of its own.
  Never join it to ``VDD_AON`` on the chip, or the switch cannot cut it.

The static IR-drop limit is 2% of the supply at 1.25 times the power of
back-to-back four-pass detection. Static drop is linear in current, so the
block is held to 1.6% (19.2 mV at 1.2 V) at the workload's power, with each
tap held at the supply voltage. Your grid's drop up to the taps adds to the
block's, so your grid must keep to its own share of the chip's budget at the
taps. Run 20b measured 0.82% on ``VDD_SW``, 0.80% on ``VSS`` and 0.84% on
``VDD_AON`` (an estimate, see Figures that are estimates), with 10 um
TopMetal2 straps on the switched grid. Run 13, with 2 um straps, had
measured 2.56% and 2.58% on the switched rail and ground.

Load switch and power sequence
------------------------------

Connect ``pwr_en`` to the enable of the load switch, active high, and the
switch's power-good output to ``pwr_good``. ``pwr_good`` is asynchronous and
is synchronised inside the block. ``pwr_en`` is a register output on
``det_clk``, timed with a 3.8 ns output budget, and it is low from
``det_rst_n`` until the first power-up.

Software powers the detector up and down with the ``CMD`` register. On
``PWR_UP`` the block:

#. raises ``pwr_en``;
#. waits until ``pwr_good`` has been high for ``GOOD_COUNT`` ``det_clk``
   cycles (``CFG_PWR[15:0]``, 64 after reset);
#. starts the switched clock with the switched reset held;
#. releases the switched reset on the fourth clock edge;
#. opens the clamps one cycle later, and enables the ports one cycle after
   that, which sets ``PWR_STATE`` to on and raises the ``PWR_ON`` event.

Set ``GOOD_COUNT`` so that the rail has settled after your switch raises
power-good. At 120 MHz the largest count, 65,535, waits 546 us.

On ``PWR_DOWN`` the block stops taking blocks, lets the running pass end at
its next slot boundary or when ``DRAIN_COUNT`` cycles (``CFG_PWR[31:16]``,
1,024 after reset) have passed since the command, whichever comes first, and
then closes the clamps, stops the switched clock, asserts the switched reset and
drops ``pwr_en``. A block in progress is dropped and gets no ``ext_last``.
If ``pwr_good`` falls while the domain is on, the block takes the last step
at once. While the domain is off the clamps hold every output of the
switched domain at 0, so ``smp_ready``, ``apr_ready``, ``ext_valid``,
``ext_first``, ``ext_last``, ``ext_data`` and ``scan_out[7:0]`` read 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - notes
   * - ``det_clk``
     - 120 MHz (8.333 ns), 25 MHz in scan shift
     - the detector, the streaming ports, the sequencer and ``pwr_en``
   * - ``hclk``
     - 75 MHz (13.333 ns), 25 MHz in scan shift
     - the AHB-Lite slave and ``irq``, asynchronous to ``det_clk``
   * - ``det_rst_n``
     - asynchronous
     - active low, asserted at any time, synchronised inside the block on
       assertion and release, so it acts on ``det_clk`` edges
   * - ``hresetn``
     - ``hclk``
     - active low, asserted at any time, released synchronously to ``hclk``

Every crossing between the two clocks is inside the block. ``hresetn`` must
be released synchronously to ``hclk``, as AHB-Lite requires, because the bus
logic uses it directly so that a transfer in the first cycle after the reset
is served. It is timed like the other bus inputs. At power-up, assert both
resets together and hold them while each clock runs for at least eight
edges, because the crossings' source sides, the bus side's status copy
and the reset synchroniser's last stages have no asynchronous reset and
settle on those edges.

The front end and the LDPC decoder must be clocked by ``det_clk`` from the
same tree as the block. The streaming port budgets (3.3 ns for samples,
4.2 ns in and 3.8 ns out for the decoder ports) are counted from the mean
clock arrival at the block's port registers, so the registers on your side
must see ``det_clk`` at that time. The timing model includes the block's
clock tree in its arcs, so timing the interfaces with the model checks this.

A reset of one domain leaves the other running:

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``det_rst_n`` alone
     - The sequencer returns to its reset state: switched domain off, clamps
       on, switched reset held, ``pwr_en`` low. A block in progress is lost,
       both block counters clear, and the detector's configuration copy is
       reloaded from the bus registers before a command is taken. A command
       that the sequencer had not taken is taken after the reload, and events
       raised before the reset still reach ``IRQ_STATUS``. The bus keeps running and reads
       ``PWR_STATE`` as off. You must send ``PWR_UP`` again.
   * - ``hresetn`` alone
     - The bus registers return to their defaults, and no command is sent.
       The detector, its sequencer and its configuration copy keep running,
       and the status registers show their real state. A configuration load
       or command whose crossing had started completes with the written
       value. ``hreadyout`` stays high. Write the configuration registers again, because they read
       their defaults while the detector still runs with the old values.

No port accepts a transfer while the logic behind it is in reset or off.
``smp_ready`` and ``apr_ready`` stay low, and ``ext_valid`` stays low, until
the ports are enabled after a power-up. After a detector reset or a
power-up the a-priori port takes and discards beats until the next block's
first extrinsic beat has been accepted, so the decoder may finish sending a
stale pass, and it must drop its partial block when ``ext_first`` comes (see
the interface's Extrinsics section). The streaming outputs change only on
``det_clk`` edges, also when ``det_rst_n`` is asserted.

Timing model
------------

Each corner has a late model and an early model, written from the routed
and extracted block.

.. list-table::
   :header-rows: 1

   * - corner
     - cells and macros
     - late model
     - early model
   * - slow
     - 1.08 V, 125 C
     - ``falcon_siso_slow.lib``
     - ``falcon_siso_slow_min.lib``
   * - fast
     - 1.32 V, -40 C (cells), -55 C (macros)
     - ``falcon_siso_fast.lib``
     - ``falcon_siso_fast_min.lib``
   * - typical
     - 1.2 V, 25 C
     - ``falcon_siso_typ.lib``
     - ``falcon_siso_typ_min.lib``

Read the late model with ``read_liberty -max`` and the early one with
``read_liberty -min`` at each corner. The early model's clock-to-output
tables follow the shortest path to each output and the late model's the
longest, so hold at your side is timed on the earliest change. A single
model would hide hold misses: in run 13 the earliest path to ``hrdata[20]``
was 6.2 ns shorter than the table that the tool wrote.

Each corner's models are written in an OpenROAD session of their own,
because with several corners loaded the fast model took the slow
clock-to-output delays. Both models of a corner carry:

- the setup and hold time of every clocked input against its clock port;
- the latest and the earliest clock-to-output of every output, set to the
  routed block's arrival at a 15 fF load plus the pin's own capacitance, the
  load of the specification's port budgets.

Both are written from the ``func`` constraints. They carry no port budget,
input driver, derate or clock uncertainty, so apply your own. The block was timed with 5% derate on cells and wires, 250 ps
setup uncertainty on ``det_clk``, 400 ps on ``hclk`` and 50 ps hold
uncertainty. ``det_rst_n`` and ``pwr_good`` are synchronised inside the
block, and ``test_mode`` and ``scan_en`` are static, so these four need no
clocked timing at the top.

The hand-off check times a test top with every block port wired to a top
port, once with the block's routed netlist and parasitics and once with the
abstract and the models, as a pair and each alone. It requires every port's
setup, hold and late and early clock-to-output to agree within 20 ps at the
slow, fast and typical corners, less than half the hold uncertainty. On run
13's and on run 20b's databases every figure agreed within 0.1 ps. At loads far from 15 fF
the models' tables keep the slope that the tool wrote, so treat them as an
estimate there.

The clip of ``EXT_CLIP`` sits ahead of the extrinsic port register, so it
leaves the clock-to-output of ``ext_data`` as it was. The bus reset reaches
one ``det_clk`` synchroniser, for the event flags, and that path has the
same 8 ns delay limit as the crossings.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

The SDC files give the block's own constraints in each mode, as the block
was timed. Read them with the block's netlist and parasitics when you time
the block flat inside the chip, with the parasitics' capacitance scaled for
the corner as above and the standard cells' Liberty from the flow platform's
``lib`` folder (revision 0.1.3), with which the block was timed. Their port budgets are referred to one
register clock pin inside the block, the one nearest the mean arrival
(``-reference_pin``), so they do not apply to the model.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - clocks
     - held constant
   * - ``func``
     - ``falcon_siso_func.sdc``
     - ``det_clk`` 8.333 ns, ``hclk`` 13.333 ns
     - ``test_mode`` and ``scan_en`` at 0
   * - ``off``
     - ``falcon_siso_off.sdc``
     - as ``func``
     - as ``func``, and the sequencer's clamp and switched clock enables at
       0, so only always-on paths are timed
   * - ``shift``
     - ``falcon_siso_shift.sdc``
     - both 40 ns
     - ``test_mode`` and ``scan_en`` at 1

In every mode the crossings between ``det_clk`` and ``hclk`` and the paths
from ``det_rst_n`` and ``pwr_good`` have an 8 ns delay limit in place of a
clocked check. In ``func`` and ``off`` the memory BIST data is timed over
two cycles into the macros, because the controller holds it for a whole
March element.

Front end
---------

Send each block as a header with the two channel estimates followed by 2,048
sample beats. The estimates must be on the scale of the specification's
signal model, in which ``r = (h1 s1 + h2 s2) / 32``. Set ``BM_SHIFT`` by the
channel magnitude. The setting 11 suits estimates of magnitude 57 to 80, and
each step down doubles the weight of the samples and suits magnitudes 1.4
times smaller (10 for 40 to 57, 9 for 28 to 40). At ``SM_W`` = 10 use one
step less. These ranges are estimates from the reference model's final-pass
bit error rate, without noise and at the nominal case's noise. The block
holds two blocks, so the front end can send the next block while the current
one is detected.

LDPC decoder
------------

The decoder takes 1,024 extrinsic beats a pass, the last marked by
``ext_last``, and sends 512 a-priori beats for each of passes 2 to 4,
marked by ``apr_first``, in the order of use (windows ascending, steps
descending). To keep 50 Mbit/s the decoder must send the first a-priori beat
within 38 cycles of taking the last extrinsic beat, and it must return its
LLRs at twice the scale of the extrinsics. From release 1.2 software can
set ``EXT_CLIP`` (``CFG_DET[4]``) to clip each extrinsic as the
specification's Extrinsics section gives, which can keep the decoder's
iterations from locking onto a wrong decision of large magnitude. The reset
value of 0 keeps release 1.1's extrinsics. A new setting applies from the
first block whose first pass begins after the configuration load (see the
interface's Configuration section). In the testbench's workload run, with
that turnaround, a pass took at most 1,181 cycles and a block 4,686
(at most 1,200 and 4,915 allowed).

``ext_first`` marks only the first beat of a block, and ``ext_last`` the
last beat of every pass. After a power-down or a detector reset the block
drops the block in progress, in a pass or between two passes. The decoder
must then discard its partial block when the next ``ext_first`` arrives
before the fourth ``ext_last``. Until that beat has moved, the block takes
and discards every a-priori beat, so the decoder may finish sending a stale
pass, and a beat that it holds on offer is not used. The decoder must offer
a block's a-priori beats only after it has taken the block's
``ext_first``.

Bus
---

The slave has a 4 KB window with nine registers. Every transfer completes
without wait states except a ``CMD`` write, which takes one. Unmapped
offsets, writes to read-only registers and non-word accesses get an ERROR
response. ``irq`` is a level, high while an enabled event is pending.

Scan test
---------

The block has ten scan chains. Each stays inside one domain and one clock.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - clock
     - flops a chain, run 20b (run 3)
   * - 0 to 7
     - switched (``u_core``)
     - ``det_clk``
     - 880 or 881 (878 to 881)
   * - 8
     - always-on (``u_aon``)
     - ``det_clk``
     - 202 (202)
   * - 9
     - always-on (``u_aon``)
     - ``hclk``
     - 143 (143)

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The switched chains
are equal slices of the switched flops, ordered by place, so their lengths
follow each synthesis. The placement stage writes the lengths of its own
run to ``build/falcon_siso/scan_chains.txt``, and the scan-shift check reads
them from there.

To test:

#. Power ``VDD_SW`` and hold ``test_mode`` at 1 for the whole test. It opens
   the clamps, bypasses the sequencer's switched clock gate and reset, passes
   ``det_rst_n`` to every ``det_clk`` register and holds ``pwr_en`` high, so
   that shifting cannot close the clamps or cut the rail.
#. Hold ``scan_en`` at 1 to shift. It also opens the unit clock gates of the
   switched domain.
#. Shift at 25 MHz at most. ``scan_in`` and ``scan_out`` each have 40% of the
   clock period outside the block, 16 ns in shift.
#. After the test, reset both domains and write the configuration again,
   because shifting replaces the bus registers.

The scan-shift check (``scripts/netlist_sim.sh scan``) shifts a pattern
through every chain of the final netlist from reset. It passed on run 20b's
netlist.

Memory BIST
-----------

A March C- controller tests all 15 macros in parallel through their BIST
ports. Start it with the ``MBIST`` command while the switched domain is on
and no block is held. It runs six March elements over 512 addresses with
ten operations an address, one a cycle, so it takes about 5,120 ``det_clk``
cycles (43 us). The streaming ports are disabled while it runs.

When it ends the block raises the ``MBIST_END`` event. Then read
``MBIST_RESULT``, with one fail bit per macro (SMP0 to SMP3, AP0, AP1, BM0
to BM3, B0 to B4), and ``STATUS.MBIST_FAIL``. The memory BIST check
(``scripts/netlist_sim.sh mbist``) passed on run 20b's final netlist and
fails with a stuck bit in a macro model.

IR maps
-------

``scripts/ir_map.py`` draws a map of the static drop on ``VDD_SW``,
``VDD_AON`` and ``VSS`` from sign-off's voltage files, into
``build/ir_maps/ir_VDD_SW.png``, ``ir_VDD_AON.png`` and ``ir_VSS.png``.
Each map names the workload run, mode, corner and power that gave it, and
the script prints each rail's worst drop at that power and at 1.25 times it.
``make signoff`` draws them after sign-off. Run 20b's maps are in
``runs/r20b_ir_VDD_SW.png``, ``runs/r20b_ir_VSS.png`` and
``runs/r20b_ir_VDD_AON.png``. Its worst drops were 9.81 mV on ``VDD_SW`` near
(2,511, 246) um, 9.64 mV on ``VSS`` near (2,918, 325) um and 10.11 mV on
``VDD_AON`` in the always-on column near (66, 638) um, at 191.2 mW from the
workload run at the typical corner.

Figures that are estimates
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - why it is an estimate
   * - power, 191.1 mW at the typical corner
     - 13
     - sign-off's per-instance power over the workload run, with activity
       from a simulation without cell delays
   * - static IR drop, 2.56% ``VDD_SW``, 2.58% ``VSS``, 0.81% ``VDD_AON``
     - 13
     - rests on that power; measured with the 2 um TopMetal2 straps that the
       grid no longer has
   * - drop with 10 um TopMetal2 straps, worst 25.1 to 16.6 mV
     - 14
     - OpenROAD's drop analysis of placed databases at a uniform activity of
       0.1 (118 mW on ``VDD_SW``), not sign-off's
   * - model clock-to-output at loads other than 15 fF
     -
     - the tables' slopes are the tool's, and the hand-off check compares
       only at 15 fF
   * - anything your tools measure on the abstract in place of the GDS
     -
     - the abstract obstructs the whole core on every layer and shows the
       supplies only at their taps

The kit has slow, fast and typical models of all three SRAM macros, so no
figure here rests on a typical-only macro model.
