Design review
=============

The plan was reviewed against the requirements before design work, and again
later from the plan alone. Each finding below was worked through as a
concrete case. The table gives the case, its severity, the fix, and the test
or run that covers it. Bench runs are named by their ``+test=`` argument
(see the testbench in ``tb/``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slow-corner macro input hold is 1.05 ns on ``DIN`` and ``BM`` and
       0.85 ns on ``ADDR``. With a 0.35 ns clock advance about 800 pins miss
       hold by 0.25 to 0.4 ns.
     - high
     - Macro clock pins about 0.8 ns ahead of their registers at the slow
       corner, delay cells at the macro pins for the rest (up to 1,600).
     - Clock tree runs 8 to 13: the macros get their own tree behind delay
       cells, and the tree stage puts the mean macro clock pin 0.60 to
       0.91 ns ahead of the mean capture register at the slow corner.
       Measured per macro against its own capture registers on run 13's
       routed database (``scripts/check_clock_tree.tcl``), the lead was only
       0.27 to 0.54 ns, and run 13's sign-off missed hold at 27 endpoints
       at slow, by up to 0.29 ns at macro data pins. Since then each macro
       clock pin is trimmed to its own registers. Run 16 closes the row:
       routed leads of 0.645 to 1.072 ns, 24 hold cells at macro pins, and
       sign-off's hold passes in every mode at slow, fast and typical
       (worst +0.049 ns). Since run 17 the ECO trims each routed pin that
       leads by more than 0.95 ns; in run 18 the leads are 0.671 to
       0.981 ns, the clock-tree check finds no miss, and sign-off's hold
       passes in every mode and corner (worst +0.015 ns; +0.135 ns in run
       18b after the second ECO pass). In run 20b, the closing run, the
       leads are 0.742 to 0.909 ns at slow with 15 hold cells at macro
       pins, the clock-tree check finds no miss, and sign-off's hold passes
       in every mode and corner (worst +0.108 ns). In run 31 (release 1.3)
       the last repair stage also trims each pin that still leads by over
       0.97 ns, keeping 0.05 ns of hold at the macro's inputs: leads 0.696
       to 0.964 ns, no clock-tree miss, and sign-off's hold passes in every
       mode and corner (worst +0.0646 ns at fast; +0.142 ns at slow at
       ``u_smp1``'s ``A_DIN[34]``, which had +0.0275 ns in run 30 without
       that bound).
   * - 2
     - Output skid buffer behind the stall clock gate: ``ext_ready`` low for
       four cycles sends one beat twice and shifts every later LLR.
     - high
     - Extrinsic port register and skid buffer on the ungated clock with the
       raw ``ext_ready``. Only the upstream units are held by the stall.
     - ``backpressure``: random ``ext_ready`` in mid-window, every beat's
       count, order and value checked.
   * - 3
     - A stall loses a macro read: the capture register is held while the
       macro is clocked, so one word is lost per stall.
     - high
     - ``MEN`` of every streaming macro gated by the registered stall.
     - ``backpressure`` and ``interrupted``.
   * - 4
     - Configuration crossing not static while busy: a write in the last few
       cycles before a block start is taken, or ``hresetn`` alone resets the
       configuration under a running pass.
     - high
     - ``det_clk`` configuration copy loaded at block boundaries through a
       handshake and reset only by ``det_rst_n``; commands as handshakes.
       Each handshake holds its data on the source side, which no reset
       reaches, so a transfer in flight completes with the written value
       through a source reset. No reset reaches the request or the
       acknowledge either, and the destination takes nothing while it is in
       reset, so a request is taken exactly once whichever one side is
       reset (row G1).
     - ``config`` and ``bus_reset``; ``handshake_resets_bus`` and
       ``handshake_resets_det`` assert each reset at a few hundred phases
       across each handshake, with the clocks off their nominal ratio.
   * - 5
     - Scan unloads through closed clamps, and a 1 shifted through the
       sequencer can close the clamps or drop ``pwr_en``.
     - high
     - Clamp enable = isolation and not ``test_mode``; ``pwr_en`` high in
       ``test_mode``; ``shift`` mode holds ``test_mode`` and ``scan_en`` at 1.
     - ``scan`` on the RTL and on the final netlist (sign-off's gate-level
       runs), and ``scripts/netlist_sim.sh scan`` on the netlist: each of
       the ten chains (143 to 881 flops) shifts a pattern from reset with no
       wrong or unknown bit. The gate-level ``scan`` run first failed on run
       9's netlist, because the bench pulsed only ``det_rst_n`` after a
       shift that had replaced the bus registers; it now resets both
       domains and loads the configuration again.
   * - 6
     - Modulo metric width not derived: saturated a-priori values on one
       branch break the spread bound at 8 bits and leave little room at 9.
     - high
     - The specification derives the bound for this trellis (every state is
       reached in three steps, so the spread is up to three branch-metric
       spreads) and sets the branch scaling: a-priori values at half weight
       and channel terms clamped to ``M`` = 5 at ``SM_W`` = 9 (15 at 10).
     - Reference model checks the spread on every step; ``saturated``
       compares the RTL bit-true on a block with saturated a-priori values
       on every bit.
   * - 7
     - Block throughput ignored the a-priori fill and the LDPC turnaround:
       4 x 1,200 + 3 x 64 cycles exceed 4,915.
     - high
     - A-priori values in the order of use, so a pass starts on its first
       beat; a 38-cycle turnaround allowance in the interface document.
     - ``workload``: ``FIGURE pass_cycles`` at most 1,200 and
       ``FIGURE block_cycles`` at most 4,915.
   * - 8
     - Power-down drain has no bound: a pass waiting for a-priori values or
       ``ext_ready`` never reaches idle.
     - medium
     - End the pass at its next slot boundary or after ``DRAIN_COUNT``
       cycles of stall, and flag the block as dropped.
     - ``powerdown``, and ``scripts/netlist_sim.sh power`` on the netlist:
       power-down, off with every switched net unknown, and power-up, with
       the first pass checked against the model.
   * - 9
     - A first pass could start before its samples: after a gap, block B's
       pass 1 reads stale samples.
     - medium
     - A block's first pass starts only when its last sample word is written.
     - ``slow_source``.
   * - 10
     - Cell and area estimate low, so the first core would start near 57%.
     - medium
     - Core sized from the synthesised netlist at 52%; middle-row centre
       channel at least 60 um, since widened to 100 and 140 um (run 10).
     - Runs 1 and 5 (71,151 cells at ``SM_W`` = 9 with the mixed mapping,
       far above both estimates, core sized at 52%). The outline is fixed in
       numbers under the specification's die-area goal (5,153,458 um2). The
       statement of work's 32,000 cells was an estimate, and run 1 corrected
       the planned size to the synthesised netlist with ``SM_W`` set within
       its range. Sign-off's size check passes: 70,983 logic cells against
       its ceiling of 96,000 (1.5 times the limits file's 64,000).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - After a power-down or detector reset the LDPC streams lose the start
       of a pass: the decoder still holds a-priori beat 301 of the dropped
       block, and its partial extrinsics run into the next block.
     - high
     - ``ext_first`` marks only a block's first beat, and ``ext_last`` every
       pass's last, so a decoder drops its partial block whenever
       ``ext_first`` comes before the fourth ``ext_last``, also after a drop
       between passes. After a reset or power-up the a-priori ingress takes
       and discards every beat until the next block's first extrinsic beat
       has been accepted, and then keeps the first beat with ``apr_first``.
     - ``det_reset`` and ``powerdown``; ``drop_realign`` drops a block after
       a pass's last extrinsic beat with the next a-priori beat held on
       offer, and between passes with the decoder slow, by ``PWR_DOWN`` and
       by ``det_rst_n``, and checks the next blocks bit-true.
   * - 12
     - During power-up the ingress takes a beat while the clamp still shows
       ready low, so the sender sends it again.
     - high
     - Ingress ready and valid are ignored until ``port_en``, which rises one
       cycle after the clamps open.
     - ``powerdown``, with ``smp_valid`` and ``apr_valid`` already high
       across power-up.
   * - 13
     - A reset of one domain leaves the bus registers and the configuration
       copy in disagreement.
     - medium
     - The copy is reloaded after ``det_rst_n`` before any command; it is
       never loaded because of ``hresetn``, and a load in flight completes
       with the written value; readback after each reset is specified in the
       interface document.
     - ``det_reset`` and ``bus_reset``; ``handshake_resets_bus`` asserts
       ``hresetn`` across a configuration load and a command at a few
       hundred phases.
   * - 14
     - A pass that starts before the previous one has drained can deadlock
       with the decoder, whose a-priori values need the last extrinsics.
     - high
     - Passes 2 to 4 start only after the previous pass's last extrinsic
       beat has been accepted.
     - ``interrupted`` (early, then interrupted a-priori beats with
       ``ext_ready`` low).

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - The plan's spread bound assumed every state is reached in two steps.
       In the joint trellis of the specification it takes three, so the
       state-metric spread can reach three branch-metric spreads and the
       plan's 9-bit margin does not hold.
     - high
     - Bound derived with three steps; channel terms clamped to
       ``M`` = 5 at ``SM_W`` = 9 (15 at 10).
     - Reference model: trellis reachability and spread checks on every
       step of every case.
   * - 16
     - The a-priori ingress took up to two beats of the next pass before
       the running pass's last extrinsic beat was accepted.
     - medium
     - The registered ready counts the ring and the skid buffer and opens
       only with the last extrinsic beat.
     - ``powerdown``, ``mbist`` and ``interrupted``.
   * - 17
     - At the first power-up the switched reset never changed, so a
       simulation left ``u_core`` unreset.
     - medium
     - The switched clock runs four edges with the reset held before the
       reset is released.
     - ``mbist`` and ``interrupted`` (first power-up from time zero).
   * - 18
     - A configuration write in the address phase behind another one in its
       data phase got OKAY while a load was pending.
     - low
     - The address phase counts a configuration write in its data phase as
       a pending load.
     - ``registers``.
   * - 19
     - A variable part-select on the left of an assignment meant different
       things to Yosys and Verilator, so the synthesised design lost
       boundary words.
     - high
     - Boundary words are written through a mask.
     - Mutant check: every run passes on the design as Yosys reads it.
   * - 20
     - ``STATUS.MBIST_DONE`` can be set one status round before
       ``MBIST_RESULT`` arrives.
     - low
     - The interface document tells software to read the result after
       ``MBIST_END``.
     - ``mbist``.

Release 1.0 records
-------------------

A read of release 1.0's records (run 21) found cases 21 to 29 below, and
release 1.1's runs found cases 30 and 31. Runs 22, 23, 23b, 23c, 23d and
25 are release 1.1's runs; their records are ``runs/r22_release_1_1.rst``,
``runs/r23_release_1_1.rst`` and ``runs/r25_release_1_1.rst``. Run 25, the
release run, repeats run 23d's databases byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The core clock gate (``sg13g2_slgcp_1``) drove the root wire of the
       whole switched tree: 0.26 pF and a 1.665 ns transition at slow. The
       ``det_clk`` port net reached 0.369 ns, and two branches of the tree
       0.313 and 0.304 ns.
     - medium
     - A ``sg13g2_buf_16`` beside every clock gate and at every clock port,
       and a chain of ``buf_16`` repeaters at most 350 um apart from each
       gate's buffer to the centre of its sinks, built before the tree (run
       23: five on ``core_clk`` over 1,443 um). The ECO splits any clock net
       whose loads see over 0.28 ns, in both passes, where the wider half is
       narrowest, with each new buffer halfway between the driver and its
       half's centre.
     - Clock-tree check, which holds every clock net to 0.30 ns at slow and
       fails on run 21's database. Run 22: ``core_clk`` 0.559 ns (miss).
       Run 23: ``core_clk`` under 0.24 ns, and one split half at 0.376 ns
       (miss), which the narrowest cut removed. Run 23b's first pass: worst
       clock net 0.278 ns. Runs 23c, 23d and 25 (release 1.1): the check passes,
       worst clock net 0.278 ns.
   * - 22
     - The tree builder spent 66 ``buf_16`` on latency balancing: 46 in a
       chain from the ``det_clk`` port to the 202 ungated always-on
       registers, 11 ahead of the ungated switched registers and 9 among
       the unit gates. The macro tree's feed was not balanced by the builder.
     - low
     - The always-on branch is needed: 298 switched endpoints are reached
       from always-on ``det_clk`` registers, and none the other way, so the
       always-on registers must not clock early. The chain follows the
       gated tree's latency, which the gate's buffer shortens.
     - Run 22's tree stage: 43 delay buffers (31 on the always-on branch,
       12 ahead of the ungated switched registers, none among the unit
       gates).
   * - 23
     - ``clknet_3_6_0_macro_clk`` drove ten loads against the kit's fanout of
       eight: six macro pins and trims and four antenna diodes on a leaf
       that spanned most of a macro row.
     - low
     - Macro leaf clusters of at most four pins within 300 um.
     - Clock-tree check on run 22: worst clock fanout 8, at the kit's limit, in sign-off's electrical group.
   * - 24
     - Release 1.0 closed setup at +0.033 ns, after 24 useful-skew buffers
       that carried about 0.14 ns (-0.103 ns estimated before them in the
       second ECO pass).
     - medium
     - No constraint, margin or bar eased. The repeated clock roots left
       the routed design 0.64 ns better than run 22's (-1.78 against
       -2.42 ns before the ECO).
     - Run 22: -0.0398 ns at sign-off (miss). Run 23: +0.060053 ns at
       sign-off, with 31 useful-skew buffers that carry about 0.08 ns
       (estimate in the run record). Runs 23d and 25 (release 1.1): +0.096651 ns at
       sign-off, with 50 useful-skew buffers that leave 0.10 ns for their
       wires and carry about 0.12 ns (estimate in run 25's record).
   * - 25
     - In the tree stage setup fell from -0.29 to -1.14 ns on
       ``u_bm_unit``'s term paths, which looked like the cost of hold
       repair.
     - medium
     - Setup repair stacks chains of up to 23 repair buffers on one site
       and times them without wire. Legalisation spreads them, and the
       slack falls at the next estimate. Hold repair changed no setup path.
       The tree stage repairs setup once more on the legal placement.
     - Trial from run 21's tree database: -0.66 ns after the stage, hold
       unchanged. Run 22: -0.93 ns after the stage against run 21's
       -1.14 ns. Run 23's tree database: none of the 34 failing endpoints
       has a hold cell on its worst path; the stage goes from -0.49 to
       -0.68 ns when the legaliser makes room for 510 hold buffers in the
       term paths' rows.
   * - 26
     - The port buffer of ``smp_data[2]`` stood 256 um from its pin, and its
       long Metal4 port wire broke the antenna rule until the diode step
       mended it. 164 of 193 ports had their first cell over 20 um away.
     - medium
     - Port buffers are placed at their pins in the always-on fence, and the
       port nets are kept out of repair. ``repair_antennas`` had put its
       diodes on ``smp_data[13]``, ``[21]`` and ``[30]``: it judges the
       global-route guides, where those nets broke the rule, while only the
       routed wires of ``smp_data[2]`` did.
     - Run 22's placement: farthest port buffer 41.5 um (Manhattan) from
       its pin. Sign-off on runs 22 and 25 (release 1.1): no antenna net.
   * - 27
     - The README called run 21 a whole ``make signoff``, but it ran with
       ``ROUTE_ITERATIONS=6``.
     - low
     - The Makefile's defaults are the release's settings
       (``ROUTE_ITERATIONS`` = 10, 8 threads), and the README gives the
       command.
     - Run 22, ``make signoff SIGNOFF_ARGS=--record``; run 25, release
       1.1, the same command from a clean clone of 821dfdc.
   * - 28
     - The clock-tree check printed 93.0% utilisation, counting fill and
       decap.
     - low
     - The check reports cells and macros without physical-only cells
       (59.9% on run 21), and holds no bound on it.
     - Clock-tree check.
   * - 29
     - Release 1.0 had no spare cells, so no change could be made in metal
       alone.
     - high
     - 83 spare groups (1,494 logic cells) and a metal-only ECO stage.
     - Run 22's placement (15 gates and 3 flops within 200 um of every
       register); the ECO stage's trial (``eco/trial_inverter_pair.tcl``)
       on run 22 and on release 1.1's final database, with sign-off's
       ``frozen`` group passing on it and failing on a moved spare (run
       25's record).
   * - 30
     - Run 22's port register ``u_smp_ingress.tail_data[21]`` clocked
       0.50008 ns after the mean of ``det_clk``'s 203 port registers at
       slow, over sign-off's 0.5 ns: no stage after the tree bounded it.
     - medium
     - The ECO's clock bounds step moves a port register over 0.38 ns from
       its clock's mean to a leaf of its own gated branch, within 200 um
       (else 400 um), whose registers arrive nearer the mean.
     - Run 23: worst port register 0.256 ns at sign-off; run 25
       (release 1.1): 0.264 ns. Tried on run 23's
       tree database with a 0.10 ns bound, where it first found only 14 of
       208 port registers and moved two across clock gates, both mended.
   * - 31
     - Run 22's ``u_bm1`` A_CLK led its registers by 0.584 ns, under the
       0.6 ns that the lead keeps: the first ECO pass trimmed it on timing
       read before its own split of the macro tree.
     - low
     - The ECO times its splits before it trims; a trim whose pin ends
       under 0.65 ns comes out, one a pin in the first pass and one by one
       in the second. The first pass trims leads over 0.95 ns, the second
       over 0.98 ns, where every clock net is routed.
     - Clock-tree check. Run 23: ``u_smp3`` A_CLK 0.599 ns (miss). Run
       23b's first pass: ``u_ap1`` A_CLK 1.006 ns and ``u_smp3`` 0.542 ns.
       Runs 23d and 25 (release 1.1): leads 0.650 to 0.905 ns, the check
       passes.

Release 1.2 review
------------------

The plan of release 1.2, the ``EXT_CLIP`` field made on the metal layers
alone, was reviewed before its change file was written. It first scaled the
extrinsics by 1 - 2^-s. Cases R1 to R5 below are that review's, and the
release 1.2 run record is ``runs/r26_release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ``CFG_DET`` write during block N's fourth pass: the grant needs
       only a closed block and an idle branch-metric unit, so the shadow
       loads near cycle 1,041 while window 7's 128 beats still leave
       (cycles 1,050 to 1,178). With the clip read from the shadow those
       beats would leave at the new setting.
     - high
     - The pass controller keeps a copy of ``EXT_CLIP`` for the extrinsic
       path. It takes the shadow's bit when a pass's first beat enters the
       last stage before the push, and the shadow cannot load from a
       block's first pass to the end of its fourth pass's issue, so every
       beat of a block carries the setting of the block's first pass.
     - Bench ``config``: a write in each of the four passes of successive
       blocks, with ``ext_ready`` held low for 300 cycles across each block
       boundary, every beat checked bit-true. Own check ``clip_mutants``:
       ``copy_every_beat`` (the copy taken at every beat) is caught by
       ``config``, ``bus_reset`` and ``saturated``.
   * - R2
     - The scale's rounding was biased by sign: ``Le - floor(Le / 2^s)``
       maps -1 to 0 and +1 to 1, and -9 to -7 and +9 to 8 at 7/8.
     - high
     - The scale was dropped (R3, R4). The clip that replaced it,
       ``clamp(Le, -8, 7)``, follows the convention of the existing
       ``clamp(.., -32, 31)``.
     - The model's ``check_model.py`` against its brute-force
       implementation at both settings; bench runs bit-true against the
       model's ``ext.hex`` and ``ext_clip.hex`` (``saturated`` alternates
       the setting block by block, ``slow_source`` and ``registers`` run
       with it set); ``clip_low_bound`` and ``clip_high_bound`` caught.
   * - R3
     - The spares in reach could not carry the scale: about 57 switched
       gates for two LLRs, 22 of them XOR or XNOR, against one of each a
       group; the 12 groups nearest the extrinsic unit reach 575 um, those
       nearest the port 826 um; a select fan-out of 17 against the kit's 8.
     - high
     - The change was cut to the clip, about ten gates an LLR and three
       levels. Its cells were counted by type against the free spares
       before the change file was written: 28 gates and 3 flops. Ten of
       the eleven switched multiplexers fill the five groups along the
       extrinsic wires, and the always-on part fits in the group beside
       the bus registers. No net gains more than eight loads.
     - Run 26's record: the spares used by group and type, the longest new
       wire, and the spares left within 200 um of each new register.
   * - R4
     - The scale could not meet timing on x1 spares: about 7.65 ns of
       gates and 500 um hops before the existing 1.7 mm wire from the
       extrinsic unit to the port register, against 8.08 ns less the
       derate.
     - high
     - Run 25's slack at slow was read at each candidate place first
       (``eco/read_ext_slack.tcl``): 0.149 to 1.103 ns into the extrinsic
       unit's output register, 4.755 to 5.575 ns along its wire to the
       port unit. The clip therefore taps the end of that wire, three gates
       deep, in the groups that lie along it.
     - ECO sign-off timing at slow in every mode (run 26: setup +0.096662
       ns against release 1.1's +0.096651 ns, hold +0.103255 ns); the
       change's worst path, +1.400 ns from ``output_llr[3]`` to
       ``ext_data[2]`` on the flow's own extraction, in run 26's record.
   * - R5
     - The new field's spare flops keep their ``spare_*`` names, so the
       crossing constraints, which name ``u_aon.u_cfg_sync.dst_data*``, and
       the qualified crossing entry, which names ``bm_shift`` and
       ``pwr_counts``, would miss the new crossing: ``crossings`` fails, and
       the timer takes it as a 1.667 ns synchronous path.
     - high
     - The patched constraints add the shadow bit's spare flop to the
       detector-side captures of the crossing bounds, and the ECO's
       sign-off configuration has a qualified entry from the bus
       register's spare flop to it, with the reason.
     - ECO sign-off ``crossings`` (12 of 12 items) and ``slack`` (63 of
       63) in every mode, run 26.

Release 1.2 faults
------------------

Release 1.2 failed the cases below on legal input. Release 1.3 mends each
cause, and each case has a bench run that fails on release 1.2 and passes on
release 1.3. These runs are listed in ``tb/fault_runs.txt`` and run beside
sign-off's twelve (``make bench-faults``). Rows 4, 11 and 13 above cover the
crossings and the LDPC streams.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A reset of a handshake's source side withdrew a request that the
       destination's synchroniser already held. The destination took the
       reset values (``BM_SHIFT`` 11 after ``hresetn``, command 000), and
       its acknowledge then answered the source's next request, so events
       (``CMD_REJECTED`` after a one-cycle ``det_rst_n``) and commands were
       lost.
     - high
     - See rows 4 and 13: the source side holds its data and has no reset,
       and the event flags clear only while both resets are asserted.
       Release 1.3 also set the acknowledge on a destination reset, which
       row G1 replaces.
     - ``handshake_resets_bus`` and ``handshake_resets_det``, with
       ``det_clk`` at 8.236 ns and ``hclk`` at 13.544 ns.
   * - F2
     - After a drop, the a-priori ingress kept a stale beat with
       ``apr_first`` as beat 0 of the next block's pass 2, and a drop
       between two passes left the decoder counting the next block's first
       pass as the dropped block's next pass.
     - high
     - See row 11: ``ext_first`` marks only a block's first beat, and after
       a reset the ingress discards every beat until that beat has moved.
     - ``drop_realign``.
   * - F3
     - ``MBIST`` was accepted in the cycle after a block's last sample beat
       moved, or with a header taken as the ports closed, because
       ``core_busy`` was registered and left out the completing buffer and
       the skid buffer. The block's first pass then ran with the BIST.
     - high
     - ``core_busy`` is the current state and covers the completing buffer,
       both skid buffers and the extrinsic pipeline; ready falls with
       ``port_en``.
     - ``mbist_race``: the command 3.6 to 6.3 cycles before the last sample
       beat, and a second ``MBIST`` waiting while a header is on offer.
   * - F4
     - A beat taken as the ports closed for ``PWR_DOWN`` was lost without
       ``FRAME_ERR`` or a drop, and a block whose last extrinsic beat moved
       as the rail failed counted as done and dropped, or as dropped alone.
     - high
     - The drain lasts at least two cycles; the always-on domain sees the
       block's last beat move at the port, and a block counts as dropped
       only while it is held and that beat has not moved.
     - ``shutdown_edges``: 40 timings of ``PWR_DOWN`` against the ports
       opening, and ``ext_ready`` rising 0 to 3 cycles after ``pwr_good``
       falls.
   * - F5
     - ``det_rst_n`` cleared the sequencer and the clamps at once, so the
       streaming outputs changed inside the neighbours' setup and hold
       window.
     - high
     - The reset synchroniser carries the assertion to the ``det_clk``
       registers on an edge.
     - ``reset_edges``: ``det_rst_n`` 0.15 to 7.6 ns before an edge with
       beats moving on every port; a monitor fails on any change of a
       streaming output away from a rising ``det_clk`` edge.

Release 1.3 faults
------------------

Release 1.3 failed cases G1 to G3 below on legal input. Release 1.4 mends
each cause, and each case has a bench run in ``tb/fault_runs.txt`` that fails
on release 1.3 and passes on release 1.4. Case G4 came with the mend of G1
and was mended before release 1.4 was laid out. Release 1.3 passes it, and
its run fails on the sources with G1 to G3 mended alone (commit dd62183).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A ``PWR_UP`` written in the first cycles of ``det_rst_n`` was never
       taken or rejected, and ``CMD_PENDING`` cleared. A destination reset
       set the acknowledge at once, and a request that the source raised
       before it saw that acknowledge ended as if taken. Any handshake and
       either reset could lose a request this way.
     - high
     - No reset reaches the request, the acknowledge or their
       synchronisers. The destination takes nothing while it is in reset,
       so a request raised before or during the reset is taken after the
       release, and one taken before it is not taken again. The
       acknowledges are set only while both resets are asserted at once,
       as at power-up.
     - ``det_reset_writes``: 128 ``PWR_UP`` writes ending 0.25 to 44.7 ns
       after ``det_rst_n`` falls, held 30 to 600 ns, and 24 ``CFG_PWR``
       writes; ``handshake_resets_det`` and ``handshake_resets_bus``.
   * - G2
     - ``STATUS``, ``BLOCK_COUNT`` and ``MBIST_RESULT`` read 0 after
       ``hresetn`` alone, until the next status transfer, while the
       detector stayed on.
     - medium
     - The bus side's status copy, its mask and the level synchronisers
       have no ``hresetn`` reset. The mask clears on ``det_rst_n``, seen on
       ``hclk`` through a synchroniser, and the copy clears at power-up,
       with both resets asserted, so that no always-on flop is unknown
       after it (the netlist check ``power_cycle``).
     - ``bus_reset_status``: 16 two-cycle ``hresetn`` pulses at varied
       phases, before and after a BIST run with an injected memory fault,
       each read back in the first transfers after the release.
   * - G3
     - A data beat outside a block, on its way to be discarded with
       ``FRAME_ERR``, counted as a held block, so a rail loss counted a
       drop and set ``BLOCK_DROPPED``, and ``STATUS.BUSY`` read 1.
     - medium
     - ``core_busy`` counts a beat in the sample skid buffer only if it is
       a header or the ingress is inside a block.
     - ``stray_beats``: data beats in every cycle, ``pwr_good`` falling at
       four phases in eight tries.
   * - G4
     - After ``hresetn`` and then ``det_rst_n``, a configuration load
       written before ``hresetn`` and still waiting for the block boundary
       was taken after the detector reset as the reload. The shadow kept
       the old value (``BM_SHIFT`` 10) while ``CFG_DET`` read its default
       (0x0B), ``CFG_PENDING`` read 0, and every later block ran with it.
     - high
     - Each load carries the detector reset count that the bus side saw
       when it started the load, two bits of Gray code synchronised to
       ``hclk``. Only a load of the current count validates the shadow, so
       the bus side loads the registers again after a load from before the
       reset.
     - ``cfg_reload_resets``: seven tries, a ``CFG_DET`` or ``CFG_PWR``
       write in a block's second pass, ``hresetn`` 20 to 200 cycles later,
       and ``det_rst_n`` in the same pass, 2 to 8 cycles after the
       ``hresetn`` release, or late in the fourth pass; the next block must
       open after the default ``GOOD_COUNT`` and run with ``BM_SHIFT`` 11.

Release 1.4 layout faults
-------------------------

Release 1.4's GDS breaks three rules of the kit that its sign-off did not
show: sign-off runs the kit's main deck on the whole GDS, leaves the extra
rules out on a block of this size, and judges antennas by the router's
check, which sees of a memory only what its view states. Release 1.5 mends
each (see the specification's Rules beyond sign-off's deck). Run 41 is the
record of each row's check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - NW.b1: 1.32 to 1.44 um of p-well between the n-wells of the always-on
       column and of the switched rows, down the column's east edge at
       x = 204 um, where the rule wants 1.8 um between n-wells of different
       nets. The kit's cells draw their n-well 0.24 to 0.30 um past their
       sides, and the rows stood 1.92 um apart.
     - high
     - Six sites (2.88 um) without rows between the column and the
       switched rows, which leaves at least 2.28 um of p-well.
     - Own check ``kit_rules``: the kit's ``run_drc.py`` (main deck and
       extra rules) on six windows down the column's edge and ten more;
       no marker in run 41. The check fails the bad layout of
       ``tests/cases/kit_rules`` on NW.b1 (CI).
   * - L2
     - TM2.bR: the switched grid's 10 um TopMetal2 straps stood 2 um apart
       in each of the 15 pairs, over the core's whole width, where the
       rule wants 5 um beside a line over 5 um wide on a run over 50 um.
       The kit's main deck passes such a pair.
     - medium
     - The straps of a pair stand 5 um apart; the ``VDD_SW`` taps move
       3 um north with their straps.
     - Sign-off's own deck ``signoff/rules/topmetal2_wide_space.drc``,
       which measures the rule as the kit states it: no marker in run 41,
       and a marker on the bad layout (CI).
   * - L3
     - Antenna on ``u_core.u_b0.u_macro/B_BIST_ADDR[7]``: cumulative
       ratio 252 on Metal2 against 200, counting the memory's own wire
       and gates. The memory's view gives that input a ratio of 81.1 of
       its own, which the router's check did not add, and a diode counts
       only from the metal that joins it.
     - high
     - The flow reads copies of the memory views whose input gate areas
       are scaled by (200 - the input's own ratio) / 200, so that the
       router's check and repair count the memory's wire; the diodes
       beside every memory input and every gate that a memory drives
       stay, and a gate that repair leaves gets a diode beside its pin.
     - Own check ``kit_rules``: a copy of the kit's antenna deck in which
       a diode counts only from the metal that joins it, on the whole GDS
       with the memories' own wire and gates: no marker in run 41. On run
       40's database before its ECO stage, every gate that the same deck
       marked lay on one of the 28 nets that the router's check named, and
       none was a memory input. The check fails the bad layout's gate on a
       Metal2 plate (CI).
