Runs
====

Every run that decided something, in order. Timing is at the slow corner in
``func`` with 5% derate and the SDC's uncertainty, with ideal clocks up to
run 7 and the built tree from run 8, on estimated wires unless the record
says otherwise. Runs that stopped before routing have no DRC figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - ``det_clk`` WNS / TNS
     - ``hclk`` WNS / TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - synthesis, ``SM_W`` 9 and 10
     -
     -
     -
     -
     -
     - 92,666 / 97,812 logic cells
     - r01_width_trial.rst
   * - 2
     - placement, ``repair_design`` only
     - -2.57 / -84.6 ns
     - -0.32 / -0.32 ns
     - not run
     - not routed
     - not routed
     - 57% of a 4,597 x 1,157 um core
     - r02_first_placement.rst
   * - 3
     - placement with ``repair_timing``
     - +0.03 / 0 ns
     - +0.03 / 0 ns
     - not run
     - not routed
     - not routed
     - 57% of a 4,597 x 1,157 um core
     - r03_placement.rst
   * - 4
     - placement, area mapping, stopped in repair
     - -3.91 ns after ``repair_design``
     -
     - not run
     - not routed
     - not routed
     - 62,277 logic cells
     - r04_area_mapping.rst
   * - 5
     - placement, mixed mapping
     - -0.39 / -4.72 ns
     - +0.04 / 0 ns
     - not run
     - not routed
     - not routed
     - 71,151 logic cells, 57% of a 4,492 x 1,126 um core
     - r05_mixed_mapping.rst
   * - 6
     - placement, capture registers held at their macros (trial)
     - -0.55 / -6.30 ns
     - +0.19 / 0 ns
     - not run
     - not routed
     - not routed
     - as run 5
     - r06_capture_registers.rst
   * - 7
     - placement, capture registers at macros, cross-term unit mapped for delay
     - +0.02 / 0 ns
     - +0.04 / 0 ns
     - not run
     - not routed
     - not routed
     - 71,695 logic cells, 57% of a 4,494 x 1,126 um core
     - r07_closed_placement.rst
   * - 8
     - clock tree and timing repair at both corners; global route stopped
     - +0.04 / 0 ns after the tree, hold +0.05 ns (slow and fast)
     - +0.30 / 0 ns
     - 1,123 hold cells, 158 at macro pins
     - 17,770 after two rounds
     - not routed
     - 59% of a 4,494 x 1,126 um core
     - r08_clock_tree.rst
   * - 9
     - routed (three detailed-routing rounds), GDS and sign-off
     - -0.08 ns after the tree; -6.76 ns on the global routes
     - +0.48 ns after the tree; -2.24 ns on the global routes
     - 1,242 hold cells, 144 at macro pins
     - 334 after 30 rounds
     - see the record
     - 59% of a 4,494 x 1,126 um core
     - r09_first_routing.rst
   * - 10
     - global route, wider middle-row channels and a shallower tree
     - -0.16 ns after the tree; -3.53 ns on the global routes
     - +0.05 ns after the tree; -3.70 ns on the global routes
     - 1,050 hold cells, 183 at macro pins
     - 378 after 30 rounds
     - not routed
     - as run 9
     - r10_channels_and_tree.rst
   * - 11
     - clean checkout, ``make signoff``: routed (seven rounds), GDS, hand-off views, whole sign-off
     - -0.16 ns after the tree; -3.53 ns on the global routes; -3.25 / -242.6 ns extracted
     - +0.05 ns after the tree; -3.70 ns on the global routes; -5.78 / -131.5 ns extracted
     - 1,050 hold cells, 183 at macro pins; extracted -0.50 ns slow, -0.20 ns fast
     - 378 after 30 rounds
     - 508 router markers (386 shorts); sign-off in the record
     - as run 9
     - r11_clean_signoff.rst
   * - 12
     - west ports over 1,000 um, slew repair after the tree, macro delay-cell choice; routed (seven rounds), no sign-off
     - -0.30 ns after the tree; -3.44 ns on the global routes; -3.71 / -285.0 ns extracted
     - +0.27 ns after the tree; -1.84 ns on the global routes; -2.57 / -38.5 ns extracted
     - 1,010 hold cells, 153 at macro pins; extracted -0.35 ns slow, -0.24 ns fast
     - 224 after 30 rounds
     - 305 router markers (245 shorts)
     - as run 9
     - r12_west_ports.rst
   * - 13
     - clean checkout, ``make signoff`` to its end with ``--record``: routed (seven rounds), GDS, views, whole sign-off
     - -0.30 ns after the tree; -3.44 ns on the global routes; -3.71 / -285.0 ns extracted; sign-off -4.65 ns
     - +0.27 ns after the tree; -1.84 ns on the global routes; -2.57 / -38.5 ns extracted; sign-off output -3.29 ns
     - 1,010 hold cells, 153 at macro pins; sign-off -0.29 ns slow, -0.13 ns fast
     - 224 after 30 rounds
     - 305 router markers; sign-off: 296 routing violations, 38 DRC markers, 29 LVS shorts
     - as run 9
     - r13_clean_signoff.rst
   * - 14
     - trials on run 12's databases: repair on extracted wires (not routed: DRT-1010), repair on global routes, grid drop estimate, placement swing
     - repair on global routes: -3.44 to -3.28 ns on a second global route (-0.27 ns estimated before it)
     - -1.84 to -0.80 ns on the second global route
     - -0.35 / -0.48 ns before, -1.45 / -1.46 ns after the second global route
     - 224
     - not routed
     - as run 9
     - r14_repair_trials.rst
   * - 15
     - clean checkout, ``make signoff`` of commit 16b5e2a, stopped in global routing by a machine restart; trials t1 to t4 of the always-on column region, macro clock trims and the BIST data tree
     - placement -1.00 ns (run 15), -0.14 ns (t1), 0.00 ns (t3); t1 -0.40 ns after the tree, -6.64 ns on the global routes
     - placement +1.55 ns (run 15), +3.22 ns (t1)
     - t1: 681 hold cells, 27 at macro pins; -0.62 ns slow, -0.59 ns fast on the global routes
     - run 13's placement 129 after 30 rounds; t1 0 after 7 rounds
     - not routed
     - as run 9
     - r15_column_region.rst
   * - 16
     - clean checkout, ``make signoff`` with ``--record``, restarted from the changed stage six times: routed, ECO, GDS, views, whole sign-off
     - -0.61 ns after the tree; -1.34 ns on the global routes after repair; -1.85 ns extracted, -1.92 / -58.0 ns after the ECO; sign-off -2.19 ns (99 endpoints)
     - +3.15 ns extracted; sign-off passes
     - 987 hold cells (24 at macro pins at the global route); sign-off passes in every mode and corner (+0.049 ns)
     - 0
     - 0 router markers; sign-off: routing, DRC and LVS clean, 2 antenna nets
     - 1,388,600 um2 of cells, 58.8% of the core after the tree
     - r16_repair_on_routes.rst
   * - 17
     - clean clone, ``make signoff`` to the hand-off views, stopped before sign-off; slew reserve on the global routes, ECO clock changes
     - -0.61 ns after the tree; -0.78 / -21.4 ns on the global routes after repair; -1.92 ns extracted, -1.89 / -28.2 ns after the ECO
     - +3.15 ns extracted
     - -0.03 ns slow (7 endpoints at ``u_bm1``), -0.02 ns fast after the ECO
     - 0
     - 0 router markers, 0 antenna nets after the ECO
     - as run 16
     - r17_eco_clock_and_weak_drivers.rst
   * - 18
     - clean clone, ``make signoff`` with ``--record``: ECO with weak drivers buffered, GDS, views, whole sign-off, own checks
     - -1.92 ns routed; -0.42 / -3.14 ns after the ECO; sign-off -0.47 ns (31 endpoints, -5.18 ns)
     - +3.15 ns extracted; sign-off passes
     - sign-off passes in every mode and corner (+0.015 ns); 199 hold buffers in the ECO
     - 0
     - 0 router markers; sign-off: routing, DRC and LVS clean, 1 antenna net
     - 1,404,630 um2 of cells
     - r18_weak_drivers.rst
   * - 18b
     - run 18 restarted from the second ECO pass: final database, views, whole sign-off, own checks
     - -0.16 / -0.78 ns after the second pass; sign-off -0.35 ns (25 endpoints, -2.52 ns)
     - +3.15 ns extracted; sign-off passes
     - sign-off passes in every mode and corner (+0.135 ns); 160 more hold buffers in the second pass
     - 0
     - 0 router markers; sign-off: routing, DRC, LVS and antennas clean
     - 1,407,827 um2 of cells
     - r18_weak_drivers.rst
   * - 20
     - clean clone, ``make signoff``: the flow timed with sign-off's Liberty and corner scale, useful skew in the second ECO pass; sign-off without ``--record``, own checks not run
     - -0.29 ns at placement; -1.14 ns after the tree; -0.86 / -20.6 ns on the global routes after repair; -1.72 / -60.99 ns extracted; -0.21 / -1.89 ns after the first ECO pass; +0.030 ns after the second; sign-off +0.033 ns
     - +3.13 ns extracted; sign-off passes
     - sign-off passes in every mode and corner (+0.108 ns); 359 hold buffers after the tree, 111 and 10 in the ECO passes
     - 0
     - 0 router markers after the ECO; sign-off: routing, DRC and LVS clean, 1 antenna net
     - 1,404,362 um2 of cells
     - r20_signoff_timing.rst
   * - 20b
     - run 20 restarted from the second ECO pass with the diode step: final database, views, sign-off with ``--record``, own checks; then ``signoff run --release``
     - +0.030 ns after the second pass; sign-off +0.033 ns, every mode and corner met; ``SIGNOFF PASS``, release ``SIGNOFF PASS``
     - +3.13 ns extracted; sign-off passes
     - sign-off passes in every mode and corner (+0.108 ns); 10 hold buffers in the second pass
     - 0
     - 0 router markers; sign-off: routing, DRC, LVS and antennas clean
     - 1,404,367 um2 of cells
     - r20_signoff_timing.rst
   * - 21
     - clean clone of 61d50c7, whole ``make signoff`` with ``--record`` and own checks; then ``signoff run --release``: the release run
     - as run 20b, database for database (byte-identical); sign-off +0.033 ns
     - as run 20b
     - as run 20b (+0.108 ns)
     - 0
     - as run 20b
     - 1,404,367 um2 of cells
     - r20_signoff_timing.rst
   * - 22
     - clean clone of 9fed1c5, whole ``make signoff`` with ``--record`` (8 threads, 10 router rounds): spare groups, port buffers at their pins, clock root buffers; ``SIGNOFF FAIL`` on slack and clocks
     - -0.29 ns at placement; -0.93 ns after the tree; -0.86 / -28.65 ns on the global routes; -2.42 / -80.79 ns extracted; -0.42 ns after the first ECO pass, -0.040 ns after the second; sign-off -0.0398 ns (7 endpoints)
     - +3.07 ns after the ECO; sign-off passes
     - sign-off passes in every mode and corner (+0.115 ns); 751 hold buffers after the tree, 91 on the global routes, 261 and 149 in the ECO passes
     - 0
     - 0 router markers after the ECO; sign-off: routing, DRC, LVS and antennas clean
     - 1,445,217 um2 of cells
     - r22_release_1_1.rst
   * - 23
     - clean clone of 625c849, fast-forwarded to 2486dc8 before its ECO stage (later commits change only the ECO's scripts), whole ``make signoff`` with ``--record``: repeated clock roots, ECO clock bounds; ``SIGNOFF FAIL`` only on run 22's stale pending rows
     - -0.68 ns after the tree; -1.04 / -32.02 ns on the global routes; -1.78 / -56.91 ns extracted; -0.35 ns after the first ECO pass, +0.060 ns after the second; sign-off +0.060053 ns
     - +3.12 ns after the ECO; sign-off passes
     - sign-off passes in every mode and corner (+0.102 ns); 510 hold buffers after the tree, 88 on the global routes, 47 and 28 in the ECO passes
     - 0
     - 0 router markers after the ECO; sign-off: routing, DRC, LVS and antennas clean
     - 1,441,519 um2 of cells
     - r23_release_1_1.rst
   * - 23c
     - run 23b's build through the first ECO pass, second pass and the rest from 121d9fd (``make signoff`` with ``--record``): second-pass trims; ``SIGNOFF PASS``, ten own checks pass
     - +0.010 ns after the second ECO pass; sign-off +0.006715 ns
     - sign-off passes
     - sign-off passes (+0.118 ns); 26 hold buffers in the second pass
     - 0
     - sign-off: routing, DRC, LVS and antennas clean
     - 1,441,385 um2 of cells
     - r23_release_1_1.rst
   * - 23d
     - as run 23c, from 886e168: the useful skew leaves 0.10 ns for its wires; ``SIGNOFF PASS``, ten own checks pass; release 1.1's candidate
     - +0.100 ns after the second ECO pass; sign-off +0.096651 ns
     - sign-off passes
     - sign-off passes (+0.103 ns); 26 hold buffers in the second pass
     - 0
     - sign-off: routing, DRC, LVS and antennas clean
     - 1,441,644 um2 of cells
     - r23_release_1_1.rst
   * - 25
     - clean clone of 821dfdc (886e168's flow), whole ``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults; databases equal run 23d's byte for byte; ``SIGNOFF PASS``, ten own checks pass, ``--release`` passes (30 groups, ``lock`` and ``record`` among them); release 1.1
     - -0.68 ns after the tree; -1.04 ns on the global routes; -1.78 / -56.91 ns extracted; -0.35 ns after the first ECO pass, +0.100 ns after the second; sign-off +0.096651 ns
     - sign-off passes
     - sign-off passes (+0.103 ns); 510 hold buffers after the tree, 26 in the second ECO pass
     - 0
     - sign-off: routing, DRC, LVS and antennas clean
     - 1,441,644 um2 of cells
     - r25_release_1_1.rst
   * - 26
     - release 1.2 on run 25's final database: ``EXT_CLIP`` from 28 spare gates and 3 spare flops on the metal layers alone (four trials of the change file, the fourth clean); ECO sign-off passes all but ``record`` (no rows yet); own checks pass but ``clip_mutants`` (9 of 10, listed) and ``floorplan`` (given the final database, passes on the placed one)
     - sign-off +0.096662 ns; worst path through the change +1.400 ns (the flow's extraction)
     - sign-off passes
     - sign-off passes (+0.103 ns)
     - 0
     - 0 router markers; sign-off: routing, DRC, LVS and antennas clean
     - 1,441,644 um2 of cells, 0 added, moved or removed
     - r26_release_1_2.rst
   * - 27
     - clean clone of d405cbd, whole ``make signoff SIGNOFF_ARGS=--record``: release 1.1 again (databases equal run 25's) and release 1.2 on its final database (equal to run 26's); ``SIGNOFF PASS`` on both configurations, ten own checks pass on both; ``--release`` passes on both from the main checkout; release 1.2
     - sign-off +0.096651 ns (1.1), +0.096662 ns (1.2)
     - sign-off passes
     - sign-off passes (+0.103 ns)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean
     - 1,441,644 um2 of cells, 0 added, moved or removed by release 1.2
     - r27_release_1_2.rst
   * - 28
     - clean clone of ce25f41 (the proof of the clip mutant ``shadow_reset_one`` added to the patch), whole ``make signoff SIGNOFF_ARGS=--record``: databases equal run 27's; ``SIGNOFF PASS`` on both configurations, ten own checks pass on both and ``clip_mutants`` on release 1.2 (9 caught, 1 proved equivalent); ``--release`` passes on both on run 28's results; release 1.2
     - sign-off +0.096651 ns (1.1), +0.096662 ns (1.2)
     - sign-off passes
     - sign-off passes (+0.103 ns)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean
     - 1,441,644 um2 of cells, 0 added, moved or removed by release 1.2
     - r28_release_1_2.rst
   * - 29
     - clean clone of b9a32d5 (release 1.3's RTL), whole ``make signoff SIGNOFF_ARGS=--record``; sign-off fails setup (one endpoint), parasitics (one spare tie net that the extraction splits), gatesim from all ones and rtl (inverted synchroniser stages); 24 other groups pass
     - placement -0.540 / -4.720 ns; routed -2.81 ns; first ECO pass -0.30 ns; second -0.030 ns; sign-off -0.033862 ns
     - met
     - sign-off passes (+0.071 ns)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean
     - 1,454,853 um2 of cells
     - r29_release_1_3.rst
   * - 29b
     - run 29's second-pass database, a third pass of ``flow/eco.tcl``: 19 macro pins trimmed again, ends worse; stopped
     - -0.080 / -0.180 ns, 3 endpoints
     - met
     - met
     - 0
     - 0 router markers
     -
     - r29_release_1_3.rst
   * - 29c
     - clean clone of fd5775d (afe34a4 for sign-off) on a copy of run 29's build: x2 flops for the two launching registers, the split net routed again, final database, hand-off views, ``make signoff SIGNOFF_ARGS=--record``; release 1.3
     - flow +0.060 ns; sign-off +0.058077 ns
     - met
     - sign-off passes (+0.064 ns)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean; no split net
     - 1,454,862 um2 of cells
     - r29_release_1_3.rst
   * - 30
     - clean clone of 949cbd5 on an empty build folder: whole flow with the last stage's macro trims and port-register moves, ``make signoff SIGNOFF_ARGS=--record`` and the own checks; passed, superseded by run 31
     - flow +0.050 ns; sign-off +0.053415 ns
     - met
     - sign-off passes (+0.0275 ns at slow)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean; own checks all pass
     - 1,455,258 um2 of cells
     - r30_release_1_3.rst
   * - 31
     - clean clone of d7a332d on an empty build folder: as run 30, with the macro trims bounded by 0.05 ns of hold at the macro's inputs; release 1.3
     - flow +0.050 ns; sign-off +0.048227 ns
     - met
     - sign-off passes (+0.0646 ns at fast)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean; own checks all pass
     - 1,455,140 um2 of cells
     - r30_release_1_3.rst
   * - 32
     - clean clone of fa41a03 (release 1.4's RTL) on an empty build folder: whole flow, ``make signoff SIGNOFF_ARGS=--record``; three of ``u_b0``'s macro clock pins left untrimmed by the all-input hold bound, crossings unlisted; stopped in sign-off
     - flow 0.00 ns after the final stage (+0.110 ns after the second ECO pass)
     - met
     - flow +0.030 ns at fast
     - 0
     - sign-off: antenna clean; own checks ``clock_tree``, ``power_cycle``, ``reset_unknowns``, ``clip_mutants`` fail
     -
     - r32_release_1_4.rst
   * - 32b
     - clean clone of a2d8f1b on a copy of run 32's build: the last stage with the per-pin hold bound, reroute, final, extraction, hand-off; sign-off again at 78ce265; release 1.4, not signed off
     - sign-off -0.001516 ns, 1 endpoint (flow 0.00 ns)
     - met
     - sign-off +0.0341 ns (fast)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean; own checks ``clock_tree``, ``power_cycle``, ``reset_unknowns`` fail
     - 1,459,100 um2 of cells
     - r32_release_1_4.rst
   * - 33
     - clean clone of 24f757c on an empty build folder: status copy cleared at power-up, always-on chains ending on a register with a reset, last stage holding other cells in place and sizing gates; stopped in the last stage on an inconsistent parasitics state (EST-0104)
     - flow +0.020 ns after the second ECO pass (-2.310 ns after routing)
     - met
     - flow +0.090 ns at fast
     - 0
     -
     -
     - r33_release_1_4.rst
   * - 33b
     - clean clone of 8eff6d9 on a copy of run 33's build: the last stage sizing before any other change, reroute, final, extraction, hand-off, sign-off; release 1.4, not signed off
     - sign-off +0.034935 ns (flow +0.030 ns)
     - met
     - sign-off +0.0466 ns (fast)
     - 0
     - sign-off: routing, DRC, LVS and antennas clean; ``clocks`` fails on port skew (0.571 ns); own check ``clock_tree`` open
     - 1,464,900 um2 of cells
     - r33_release_1_4.rst
   * - 35
     - clean clone of eaa5598 on an empty build folder: reload mend, macro delay chain spread, port registers held to the mean of all flip-flops; ``make flow`` to GDS, hand-off
     - flow -0.470 ns, 2 endpoints, extracted (-2.400 ns after routing)
     - met
     - flow +0.070 ns at fast
     - 0
     - own check ``clock_tree`` passes (port registers 0.339 ns)
     -
     - r35_release_1_4.rst
   * - 35c to 35g
     - trials of the last stage on copies of run 35's build: weak drivers of slow wires buffered, second sizing (``make final``)
     - flow -0.130 to 0.000 ns extracted; 35c in sign-off -0.1112 ns
     - met
     - flow +0.070 ns at fast
     - 0
     - 35c in sign-off: routing, antennas, placement, electrical, crossings, equivalence and ``clocks`` items pass
     -
     - r35_release_1_4.rst
   * - 36
     - clean clone of 75839fc on a copy of run 35's build: the last stage with weak-driver buffers, second sizing and useful skew trims, reroute, final, extraction, hand-off, own checks, sign-off
     - sign-off of the timing groups +0.077810 ns (flow +0.080 ns)
     - met
     - sign-off of the timing groups +0.0722 ns (fast)
     - 0
     - own checks of the layout all pass; timing, clocks, routing, antennas, crossings, bench, equivalence pass; the whole sign-off was stopped with no verdict
     -
     - r35_release_1_4.rst
   * - 37
     - clean clone of 5126eb8 on a copy of run 36's build: every stage reused, GDS, hand-off, own checks and the whole sign-off (release 1.4)
     - +0.077810 ns
     - met
     - +0.0722 ns (fast)
     - 0
     - ``SIGNOFF PASS``, 28 passed; all thirteen own checks pass
     - 1,451,654 um2 of cells
     - r35_release_1_4.rst
   * - 38
     - clean clone of 4d22acc (bench runs in processes of their own) on a copy of run 37's build: every stage reused, GDS, hand-off, own checks and the whole sign-off in about 30 min (release 1.4)
     - +0.077810 ns
     - met
     - +0.0722 ns (fast)
     - 0
     - ``SIGNOFF PASS``, 28 passed; all thirteen own checks pass
     - 1,451,654 um2 of cells
     - r35_release_1_4.rst
   * - 39
     - clean clone of 61f25cf (comments only since 4d22acc) on an empty build folder: synthesis to GDS, hand-off, own checks and the whole sign-off in 2 h 58 min; every database equals runs 35 and 36's (release 1.4)
     - +0.077810 ns
     - met
     - +0.0722 ns (fast)
     - 0
     - ``SIGNOFF PASS``, 28 passed; all thirteen own checks pass
     - 1,451,654 um2 of cells
     - r35_release_1_4.rst
   * - 40
     - clean clone of 402ba0d (six-site domain gap, TopMetal2 pairs 5 um apart, memory views with their own antenna wire) on an empty build folder: synthesis to GDS in 3 h 01 min, stopped during extraction
     - +0.170 ns (flow, after reroute)
     - met
     - +0.090 ns (flow, fast)
     - 0
     - the strict antenna deck on the final GDS: no marker
     - 1,456,804 um2 of cells
     - r40_release_1_5.rst
   * - 41
     - clean clone of e83c287 on a copy of run 40's build: every stage reused, GDS, extraction, hand-off, own checks with ``kit_rules`` and the whole sign-off with the own TopMetal2 deck (release 1.5)
     - +0.224936 ns
     - met
     - +0.0822 ns (fast)
     - 0
     - ``SIGNOFF PASS``, 28 passed; all fourteen own checks pass
     - 1,456,804 um2 of cells
     - r40_release_1_5.rst
