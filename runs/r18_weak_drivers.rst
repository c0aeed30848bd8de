Run 18: weak drivers buffered in the ECO, and a second ECO pass
================================================================

Run 18 is a whole ``make signoff`` from a clean clone of main at 8 threads
(``ROUTE_ITERATIONS=6``, ``SIGNOFF_ARGS=--record``), with the sign-off and
the project's own checks. The ECO fix of run 17 was pulled into its clone
before the ECO stage ran. Run 18b restarts a copy of run 18's build folder
from the stage that the next fix added, a second ECO pass. The first pass's
script changed with it only in its report and cell names and in switches
that the first pass does not take, so the first pass's hash was renewed by
hand (``make build/falcon_siso/6_eco.inputs``, then ``touch`` on its
database) and the first pass was not run again. A first attempt of run 18b
stopped in the second pass on a cell name that the first pass had used
(ODB-0440), fixed in b528ceb.

.. list-table::
   :header-rows: 1

   * - run
     - stages
     - commit
   * - 18
     - synthesis to detailed routing
     - 862b626 (the same stages as run 17's from global routing)
   * - 18
     - ECO, final database, GDS, extraction, views, sign-off, own checks
     - a985c9a
   * - 18b
     - second ECO pass onward
     - b528ceb

Placement, the tree, the global routes and the routed database are the
same as run 17's, figure for figure (``det_clk`` -1.92 / -43.08 ns extracted
before the ECO). The layout picture of run 16, ``runs/r16_units.png``, holds
for both.

ECO with the weak drivers buffered
----------------------------------

The ECO buffered 52 and then 7 weak drivers on the failing paths, repaired
hold with 0.15 ns of margin (199 hold buffers) and routed 1,910 changed nets
to 0 violations. Its two antenna rounds took the antenna nets from 60 to 8
to 1.

.. list-table::
   :header-rows: 1

   * - ``det_clk``, slow corner
     - run 17 (ECO without the rule)
     - run 18
   * - setup after the ECO, extracted (flow)
     - -1.89 / -28.2 ns, 45 endpoints
     - -0.42 / -3.14 ns, 16 endpoints
   * - setup, sign-off (``func``, 5% derate)
     - not run
     - -0.47 ns, 31 of 16,292 endpoints, -5.18 ns in all
   * - hold after the ECO, extracted (flow)
     - -0.03 ns slow, -0.02 ns fast
     - -0.05 ns slow (6 ``u_bm1`` ``A_DIN``), -0.01 ns fast
   * - hold, sign-off
     - not run
     - +0.015 ns worst, every mode and corner

Sign-off's hold passes (+0.015 ns) where the flow's report on its own
extraction reads -0.05 ns at ``u_bm1``. The cause of the difference was not
looked into, and the verdict is sign-off's.

Run 18's sign-off
-----------------

``SIGNOFF FAIL``: 23 groups pass. ``crossings``, ``clocks`` and
``electrical`` fail only on their pending rows from run 16, which sign-off
asks to remove, because nothing fails under them any more: scan chain 9 ends
on the synchroniser's second stage, the worst clock slew is 88 ps at typical
(run 16: 191.7 ps), and no pin is over the slew or capacitance limits.
``antenna`` is open with one net (``u_core.smp_dout3[58]`` on Metal3,
209.65 against 200), and ``slack`` with the setup miss above.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 16
     - run 18
   * - setup, ``func`` slow
     - -2.19 ns, 99 endpoints
     - -0.47 ns, 31 endpoints
   * - hold, worst of every mode and corner
     - +0.049 ns
     - +0.015 ns
   * - clock slew, typical
     - 191.7 ps
     - 88.1 ps
   * - register clock skew
     - 0.715 ns
     - 0.528 ns
   * - port skew
     - 0.457 ns
     - 0.206 ns
   * - slew and capacitance pins over the limits
     - 26 and 14
     - 0 and 0
   * - antenna nets
     - 2
     - 1
   * - static IR drop, worst rail
     - 0.87%
     - 0.85%
   * - power at typical, workload
     - 190.8 mW
     - 191.4 mW
   * - cell area
     - 1,388,600 um2
     - 1,404,630 um2
   * - routing, DRC, LVS
     - clean
     - clean

Own checks
----------

``scripts/own_checks.sh`` after run 18's sign-off: all ten pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift``, ``reset_unknowns``, ``power_cycle``, ``netlist_mbist``
     - pass (``power_cycle`` 822 s)
   * - ``clock_tree``
     - pass: port registers within 0.254 ns of the mean at slow, macro pin
       leads 0.671 to 0.981 ns, ``det_clk`` skew 0.517 ns at slow
   * - ``floorplan``, ``upf_final``, ``upf_handoff``, ``handoff``
     - pass
   * - ``ir_maps``
     - pass: ``VDD_SW`` 9.67 mV (0.81%), ``VSS`` 9.76 mV (0.81%),
       ``VDD_AON`` 10.22 mV (0.85%) at 191.4 mW, maps in
       ``runs/r18_ir_*.png``

Second ECO pass
---------------

The first pass times its changes on placement's estimate, and routing then
moves them: the worst path after it read -0.25 ns in the pass and -0.42 ns
extracted, and ``u_bm1``'s ``A_DIN`` had 0.15 ns of hold in the pass and
-0.05 ns extracted. A second pass (57beb22) repeats the weak-driver rounds,
the repair and hold on the first pass's routed result and its own
extraction, and leaves the clock as the first pass set it: on run 18's
database it took out no buffer chain and no delay buffer (the always-on
registers lay 0.23 to 0.27 ns after the mean), and trimmed no macro pin.

.. list-table::
   :header-rows: 1

   * - run 18b, second pass
     - figure
   * - weak drivers buffered
     - 8, then 2
   * - setup after repair, in the pass (estimate)
     - +0.003 ns
   * - hold buffers
     - 160
   * - cells changed, nets routed again
     - 565, 429; 0 routing violations
   * - antenna nets
     - 3 after routing, 0 after one round
   * - ``det_clk`` setup, extracted (flow)
     - -0.16 / -0.78 ns, 10 endpoints (run 18: -0.42 / -3.14 ns, 16)
   * - ``det_clk`` hold, extracted (flow)
     - +0.15 ns slow, +0.14 ns fast (run 18: -0.05 / -0.01 ns)

Run 18b's sign-off
------------------

``SIGNOFF FAIL``: 26 groups pass. ``antenna`` passes and failed only on its
pending row from run 18, which sign-off asks to remove. ``slack`` is open.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 18
     - run 18b
   * - setup, ``func`` slow
     - -0.47 ns, 31 endpoints, -5.18 ns
     - -0.35 ns, 25 endpoints, -2.52 ns
   * - hold, worst of every mode and corner
     - +0.015 ns
     - +0.135 ns
   * - antenna nets
     - 1
     - 0
   * - clock slew at typical, register skew, port skew
     - 88.1 ps, 0.528 ns, 0.206 ns
     - 88.1 ps, 0.512 ns, 0.209 ns
   * - static IR drop, worst rail
     - 0.85%
     - 0.85%
   * - power at typical, workload
     - 191.4 mW
     - 191.5 mW
   * - cell area
     - 1,404,630 um2
     - 1,407,827 um2
   * - routing, DRC, LVS
     - clean
     - clean

The 25 endpoints that miss setup in run 18b are 16 ``u_bm_unit`` term
registers (worst -0.20 ns), 5 backward-array metric registers (worst
-0.35 ns, ``metric_reg[130]`` to ``metric_reg[48]``), 2 ``u_ext_unit``
``output_llr`` bits, one ``output_word`` bit and one BIST compare register.
The flow read -0.16 ns and 10 endpoints on its own extraction. Sign-off
notes that its maximum RC is the rule file's capacitance times 1.12, while
the flow extracts at nominal; that is the likely cause of the difference,
and it has not been tried as a repair margin.

Run 18b's layout picture is ``runs/r18b_units.png`` (``flow/unit_image.py``
on the final DEF, scaled to 1,100 pixels).

Run 18b's own checks
--------------------

All ten pass on run 18b's final netlist and database. The clock-tree check
finds the port registers within 0.251 ns of the mean at slow and the macro
pins leading by 0.671 to 0.965 ns. The IR maps give 9.68 mV (0.81%) on
``VDD_SW``, 9.76 mV (0.81%) on ``VSS`` and 10.23 mV (0.85%) on ``VDD_AON``
at 191.5 mW. ``power_cycle`` took 812 s.

Trial: a third pass
-------------------

The same ECO script run once more on run 18b's database (``ECO_INPUT=6_eco2
ECO_OUTPUT=6_eco3``, 4 threads, outside the flow) buffered 3 weak drivers,
changed 121 cells and routed them to 0 violations and 0 antenna nets. The
flow's ``det_clk`` setup went only from -0.16 to -0.13 ns (7 endpoints),
with hold at +0.16 ns slow and +0.15 ns fast. More passes of the same rule
gain little. The next step is to repair against what sign-off times: the
slow corner's wires with the capacitance that sign-off uses, 1.12 times
the rule file's, which the flow does not yet do.
