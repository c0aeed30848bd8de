# Falcon-SISO

Falcon-SISO is the soft-in soft-out detector of a space-time-coded SOQPSK-TG
telemetry ground receiver. It takes the samples of one 2,048-bit code block
with the block's two channel estimates, runs four max-log forward-backward
passes over a 16-state joint trellis (two 4-state trellises joined by the
bit-pair Alamouti code), and exchanges extrinsic and a-priori LLRs with the
LDPC decoder. It is one flat block, `falcon_siso`, in IHP SG13G2 at 120 MHz,
with 15 SRAM macros, an always-on domain (`u_aon`: bus registers, power
sequencer, crossings, clamps) and a switched domain (`u_core`: everything
else).

![Cells of run 40 (release 1.5) by unit and domain, spare groups ringed, routing hidden](runs/r40_units.png)

The picture shows the final placement of run 40, release 1.5: the
always-on column and strips (`u_aon`, teal) at the west edge and along the
north and south edges, the three rows of SRAM macros, the switched units
between them, and the 80 spare cell groups (magenta rings).

## Targets

Release 1.5 is run 41 (`runs/r40_release_1_5.rst`): one `make signoff`
from a clean clone on run 40's build folder, which run 40 had laid out
from an empty one. Release 1.4 is run 39 (`runs/r35_release_1_4.rst`).
Release 1.3 is run 31 (`runs/r30_release_1_3.rst`), release 1.1 is run 25
(`runs/r25_release_1_1.rst`) and release 1.0 is run 21
(`runs/r20_signoff_timing.rst`). Release 1.2 is release 1.1's layout with
`EXT_CLIP` added on the metal layers alone, and its figures equal release
1.1's (see Release 1.2). Timing is at the slow corner in `func`, with 5%
derate and the specification's uncertainty, from sign-off unless the row
names another source.

| target | specification | release 1.5 (run 41) | release 1.4 (run 39) | release 1.3 (run 31) | release 1.1 (run 25) | release 1.0 (run 21) |
|---|---|---|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | +0.2249 ns | +0.0778 ns | +0.0482 ns | +0.0967 ns | +0.033 ns |
| bus clock | 13.333 ns (75 MHz) | met | met | met | met | met |
| hold, every mode and corner | no negative slack | +0.0822 ns (fast) | +0.0722 ns (fast) | +0.0646 ns (fast) | +0.103 ns | +0.108 ns |
| macro clock lead | 0.8 +/- 0.2 ns at slow (clock-tree check) | 0.661 to 0.933 ns | 0.754 to 0.956 ns | 0.696 to 0.964 ns | 0.650 to 0.905 ns | 0.742 to 0.909 ns |
| port registers | within 0.5 ns of the mean arrival | 0.243 ns over sign-off's 206 port registers and over the clock-tree check's 212 | 0.327 ns over sign-off's 206 port registers and over the clock-tree check's 213 | 0.334 ns over sign-off's 206 port registers; 0.449 ns over the clock-tree check's 215 | 0.264 ns | 0.322 ns |
| clock slew at the sinks | at most 150 ps at typ | 130.5 ps | 109.1 ps | 106.1 ps | 130.4 ps | 95.0 ps |
| clock net transition, every net | at most 0.30 ns at slow (clock-tree check) | 0.274 ns (`clock_split_0_2_net34891`, `hclk`), 0.273 ns (`det_clk`) | 0.275 ns (`clknet_3_6_0_macro_clk`), 0.270 ns (`hclk`) | 0.274 ns (`hclk`), 0.275 ns (`det_clk`) | 0.278 ns (`clknet_1_0__leaf_core_clk`) | 1.665 ns (`core_clk`) |
| slew and capacitance | kit limits | no pin over | no pin over | no pin over | no pin over | no pin over |
| pass length | at most 1,200 cycles | 1,181 cycles (bench `workload`) | 1,181 cycles (bench `workload`) | 1,181 cycles (bench `workload`) | 1,181 cycles | 1,181 cycles |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (bench `workload`) | 4,686 cycles (bench `workload`) | 4,686 cycles (bench `workload`) | 4,686 cycles | 4,686 cycles |
| die area | at most 5,160,000 um2 | the same as release 1.3 | the same as release 1.3 | 5,153,458 um2, 4,514.4 x 1,141.6 um | the same | the same |
| cells | planned size corrected after run 1, sign-off's ceiling 96,000 logic cells | 71,242 logic cells | 71,242 logic cells | 71,088 logic cells with 1,404 spares | 70,983 logic cells with 1,494 spares | 70,983 logic cells |
| spare cells | none specified | 80 groups, 1,440 logic cells | 81 groups | 78 groups, 1,404 logic cells | 83 groups, 1,494 logic cells | none |
| utilisation, cells and macros | 52% at the start | 60.9% | 60.8% | 60.9% | 60.6% | 59.9% |
| routing, antennas | no violation | none | none | none | none | none |
| static IR drop | 1.6% in the limits file (2% at 1.25 x workload power) | 0.90% | 0.90% | 0.87% | 0.85% | 0.84% |
| DRC (main deck), LVS | clean | clean, clean | clean, clean | clean, clean | clean, clean | clean, clean |
| clock-domain crossings | every synchroniser clean | clean | clean | clean | clean | clean |
| power | no limit | 193.5 mW | 193.6 mW | 193.7 mW | 192.0 mW | 191.2 mW |
| kit rules beyond sign-off's deck: NW.b1 and the extra rules in windows, TM2.bR, antennas with the memories' own wire | clean | clean (own check `kit_rules` on 16 windows and the whole GDS, own deck in sign-off) | NW.b1 at the column's edge, TM2.bR on 15 strap pairs, one memory input at a ratio of 252 (found after release) | not run | not run | not run |

Release 1.5's figures come from run 41's sign-off and own checks, and
release 1.4's from run 39's. Power is at typ from the workload run, an estimate from activity without
cell delays. The statement of work's 32,000 cells was an estimate: run 1
corrected the planned size to the synthesised netlist, with `SM_W` = 9
within its accepted range, because the specified arithmetic needs 32
multipliers in the branch-metric unit. Sign-off's size check holds the
netlist to 1.5 times the limits file's 64,000 cells.

## Status

Release 1.5 (release 1.4's RTL laid out anew for the kit rules that
sign-off's deck does not judge here) is signed off: run 41, one `make
signoff SIGNOFF_ARGS="--record -j 13"` from a clean clone of commit
e83c287 on a copy of run 40's build folder, ended `SIGNOFF PASS
falcon_siso: 28 passed` with the own TopMetal2 deck in its DRC, and all
fourteen own checks passed in the same command, `kit_rules` among them.
Run 40 had made every stage database from an empty build folder (commit
402ba0d, the same flow). Setup is +0.2249 ns at slow, hold +0.0822 ns
(fast), port registers within 0.243 ns of their clock's mean, macro clock
leads 0.661 to 0.933 ns (see Release 1.5).

Release 1.4 (the mends of release 1.3's faults at a detector reset, after
`hresetn` and with stray sample beats, and of the configuration reload
after `hresetn` and `det_rst_n`) is signed off: run 39, one `make signoff
SIGNOFF_ARGS="--record -j 13"` from a clean clone of commit 61f25cf on an
empty build folder, ended `SIGNOFF PASS falcon_siso: 28 passed`, and all
thirteen own checks passed in the same command, in 2 h 58 min. Its GDS
breaks three rules of the kit that this sign-off does not show, which
release 1.5 mends (see Release 1.5).

Release 1.3 (the mends of release 1.2's faults at resets, drops and port
races, with `EXT_CLIP` in the RTL) is signed off: run 31, one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit d7a332d on an empty
build folder, ended `SIGNOFF PASS`, all twelve own checks passed in the
same command, and `signoff run --release` passed after it (see Release
1.3). Releases 1.0 to 1.2 stay signed off and still build from their
commits.

Closed:

- the specification, interface, integration notes and review table in `doc/`;
- the bit-true reference model and its cases, `model/` and `tests/cases/`;
- the full-size RTL, which passes sign-off's twelve bench runs bit-true, on
  the RTL and on the final netlist, with mutants (sign-off's draw: 29 of 30
  caught and 19 of 20 in control logic; the survivors are listed in the run
  record) and coverage in CI, and ten more bench runs of resets, drops and
  races beside them;
- constraints for the `func`, `off` and `shift` modes;
- the flow from synthesis to GDS in the project's own scripts: scan,
  floorplan, power grid, placement with spare cell groups and port buffers
  at their pins, clock tree with a strong buffer at each clock port and
  clock gate and each macro clock pin trimmed to its own registers, repair
  on the global routes, detailed routing, a two-pass ECO stage on the
  routed database, a stage that sizes gates, buffers the weak drivers of
  slow wires, trims the macro clock pins, moves the port registers to the
  clock-tree check's bounds, strengthens the registers of the last setup
  misses and delays the clock of capture registers near a miss, a stage
  that routes again the nets
  that the extraction splits, stream-out, extraction and the hand-off views, all timed with
  sign-off's cell Liberty and corner capacitance.

Open:

- the kit's extra rules (`sg13g2_maximal.drc`) are run only on the sixteen
  windows of `scripts/kit_rules_windows.txt` (the column's edge, the
  strips, ports, corners, memory pins and a strap pair), not on the whole
  die: run flat on the whole GDS, two of their sets had not ended after
  2 h 50 min. NW.b1, which sign-off's run of the main deck did not report
  on release 1.4's layout, is likewise judged by the project only in those
  windows;
- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 4.8% on average and 0.3% to 25% per block over
  200 blocks (`python3 model/gen_cases.py --ber --blocks 200`), an estimate
  from the model alone. The worst blocks are those whose two estimates are
  both under about 55, at the default `BM_SHIFT` of 11.

## Release 1.5

Release 1.5 keeps release 1.4's RTL, ports, budgets and outline, and mends
the three faults of release 1.4's layout against the kit's rules that its
sign-off did not show. The design review's Release 1.4 layout faults
section lists each case, its fix and its check:

- NW.b1: six sites (2.88 um) without rows between the always-on column and
  the switched rows, where four left 1.32 to 1.44 um of p-well between the
  two domains' n-wells (the rule wants 1.8 um);
- TM2.bR: the straps of each switched TopMetal2 pair stand 5 um apart, not
  2 um; the `VDD_SW` taps move 3 um north with them;
- antennas at memory inputs: the flow reads copies of the memory views
  whose input gate areas are scaled by (200 - the input's own ratio) / 200,
  so that the router's check and repair count the memory's own wire (up to
  82.4 of the limit of 200). A gate that repair leaves gets a diode beside
  its pin.

The switched region starts 0.96 um further east, so the macros, the north
and south pin regions and the switched rows move 0.96 um east; the spare
groups (80) were placed anew. Two checks judge the rules: sign-off's own
deck `signoff/rules/topmetal2_wide_space.drc` measures TM2.bR as the kit
states it (the kit's main deck passes wide lines 2 um apart), and the own
check `kit_rules` runs the kit's `run_drc.py` (main deck and extra rules)
on sixteen windows of the final GDS and a copy of the kit's antenna deck
in which a diode counts only from the metal that joins it on the whole GDS,
with the memories' own wire and gates. Both fail the bad layout of
`tests/cases/kit_rules`, which CI runs (`make check-kit-rules-case`).

Release 1.5 is run 41 (`runs/r40_release_1_5.rst`), one

    make signoff SIGNOFF_ARGS="--record -j 13"

from a clean clone of e83c287 on a copy of run 40's build folder. Run 40
ran the same command from a clean clone of 402ba0d (the same flow and RTL;
the checks came after) on an empty build folder and reached the GDS in
3 h 01 min; it was stopped during extraction. Run 41 reused every stage
database through the final one by content, made the GDS, extraction and
hand-off views again, and ran sign-off and the own checks. The result:

- `SIGNOFF PASS falcon_siso: 28 passed`, setup +0.2249 ns (slow), hold
  +0.0822 ns (fast), 0 of 206 port registers over 0.5 ns, DRC clean with
  the own TopMetal2 deck;
- all fourteen own checks passed, `clock_tree` with no miss: macro clock
  leads 0.661 to 0.933 ns, port registers within 0.243 ns of the clock's
  mean at slow, every clock net at most 0.274 ns of transition;
  `kit_rules` with no marker in the sixteen windows (33 to 172 s each)
  and none from the strict antenna deck on the whole GDS;
- sign-off's mutants: 29 of 30 caught and 19 of 20 in control logic, the
  survivors 17 and 90, as in release 1.4.

`signoff run --release -j 8` then passed on run 41's results, from run
41's clone: `SIGNOFF PASS falcon_siso: 29 passed`, its `record` group
matching all 18 figures of `runs/signoff.csv`.

`kit_rules` takes about an hour beside sign-off (3,529 s in run 41), and
`make signoff` ends when it does: run 41 took 1 h 05 min on run 40's
build folder.

## Release 1.4

Release 1.4 mends the three faults that release 1.3 showed on legal input,
and a fourth that the first of those mends brought in. The design review's
Release 1.3 faults section lists each case, its fix and the bench run that
covers it. In short:

- no reset reaches a handshake's request, acknowledge or their
  synchronisers, and the destination takes nothing while it is in reset,
  so a request raised before or during a reset of one side is taken
  exactly once, after the release (release 1.3 lost a command written in
  the first cycles of `det_rst_n`). A command that the sequencer had not
  taken at a detector reset is now taken after the reload, not dropped;
- the bus side's copy of the detector status, its mask and the level
  synchronisers have no `hresetn` reset, so `STATUS`, `BLOCK_COUNT` and
  `MBIST_RESULT` show the detector's state in the first transfer after
  `hresetn`;
- a data beat outside a block no longer counts as a held block, so it
  raises no drop at a rail loss and no `BUSY`;
- each configuration load carries the detector reset count that the bus
  side saw when it started the load (two bits of Gray code), and only a
  load of the current count validates the shadow. A load left in flight
  from before a detector reset, also across an earlier `hresetn`, no
  longer counts as the reload, so after `det_rst_n` the shadow always ends
  with the bus registers' values.

Both resets asserted at once, as at power-up, drop a transfer not yet
taken; the interface's Resets table has a row for that case. Its ports,
pins, budgets, outline and floorplan are release 1.3's. The bus side's
status copy clears while both resets are asserted, as at power-up, so no
always-on flop is unknown after it, and each always-on scan chain ends on a flop
with a reset (`flow/scan.tcl`). The flow spreads the macro tree's delay
chain along the root wire, holds the port registers to the mean of all
their clock's flip-flops, with new leaves where no clock net is near
enough, and its last repair stage buffers weak drivers of slow wires, sizes
twice and delays the clock of capture registers near a miss (see the
specification's Repair after routing). The bench adds four runs to
`tb/fault_runs.txt` (ten in all): three fail on release 1.3's RTL and
`cfg_reload_resets` on the sources before the reload mend (dd62183). The
own check `gray_count` holds the reset count to Gray steps, which sign-off
leaves to the project. Sign-off's mutants on the RTL (functional sign-off of the same sources): 29 of 30 caught and 19 of 20 in control logic, the survivors 17 (the core clock gate's test enable at a scan clamp) and 90 (as in release 1.3).

Release 1.4 is run 39 (`runs/r35_release_1_4.rst`), one

    make signoff SIGNOFF_ARGS="--record -j 13"

from a clean clone of 61f25cf on an empty build folder, from synthesis to
GDS, hand-off views, the thirteen own checks and the whole sign-off, in
2 h 58 min. Every stage's database from synthesis to the final one, and
the extraction apart from its date line, equals that of runs 35 and 36,
and the GDS equals run 38's apart from its date stamps: since run 35
(eaa5598) the RTL changed only in comments, and since run 36 (75839fc)
nothing else that a flow stage reads changed. The result of run 39:

- `SIGNOFF PASS falcon_siso: 28 passed`, setup +0.0778 ns (slow), hold
  +0.0722 ns (fast, `shift`), 0 of 206 port registers over 0.5 ns;
- all thirteen own checks passed, `clock_tree` with no miss: macro clock
  leads 0.754 to 0.956 ns, port registers within 0.327 ns of the clock's
  mean at slow, every clock net at most 0.275 ns of transition;
- sign-off's mutants: 29 of 30 caught and 19 of 20 in control logic, the
  survivors 17 and 90 (see above);
- `clip_mutants`: 9 of 10 caught and `shadow_reset_one` proved equivalent;
  `fault_runs`: the ten runs pass; `gray_count`: Gray steps only over 281
  detector resets, and the binary count fails.

Every figure equals that of runs 37 and 38, which ran the same command on
copies of earlier build folders and reused run 36's database through
extraction. `signoff run --release -j 8` then passed on run 39's results,
from run 39's clone: `SIGNOFF PASS falcon_siso: 29 passed`, its `record`
group matching all 18 figures of `runs/signoff.csv` (see the record).

The weak point of the release is its setup margin of +0.078 ns on the
`u_bm_unit` term paths. Runs 33 and 33b are in `runs/r33_release_1_4.rst`.

## Release 1.3

Release 1.3 mends five faults that release 1.2 showed on legal input, at
resets of one clock domain, at dropped blocks and at races between a
command and the ports, and carries `EXT_CLIP` in the RTL as ordinary logic.
The design review's Release 1.2 faults section lists each case, its fix and
the bench run that covers it. In short:

- each request/acknowledge crossing holds its data on the source side,
  which no reset reaches, and a reset of the destination answers a request
  that it has not taken, so no reset of either side delivers data that was
  not written, loses an event after it, or lets an acknowledge answer a
  later request;
- `det_rst_n` is synchronised on assertion as well as release, so the
  streaming outputs change only on `det_clk` edges;
- `ext_first` marks only a block's first beat, and after a reset the
  a-priori port discards every beat until that beat has moved, so the
  decoder realigns on both streams after any drop;
- `MBIST` is rejected whenever a block is held, the ports' ready falls with
  `port_en`, a beat taken as the ports close is framed before the domain
  shuts down, and a block counts as exactly one of done or dropped.

Its ports, pins, budgets, outline and floorplan are release 1.1's, and it
is laid out anew from its RTL with release 1.1's flow and two stages added
after the ECO passes (see the specification's Repair after routing). The
bench keeps sign-off's twelve runs and adds six (`tb/fault_runs.txt`,
`make bench-faults`), each of which fails on release 1.2's RTL; sign-off's
bench takes at most twelve runs, so the six run beside it in CI and as the
own check `fault_runs`.

Release 1.3 is commit d7a332d with run 31 (`runs/r30_release_1_3.rst`).
Main's flow is d7a332d's; the commits between them held 949cbd5's last
stage for a time (run 30's release run and CI), and otherwise change only
documents, records and the sign-off figures. Run 31 was one

    make signoff SIGNOFF_ARGS=--record

from a clean clone of d7a332d, with the Makefile's defaults (8 threads,
`ROUTE_ITERATIONS` = 10), on a build folder that started empty. It ran the
whole flow, sign-off and the own checks in about 3 h 25 min, beside run 30.
The result:

- `SIGNOFF PASS falcon_siso: 28 passed`, with setup at +0.0482 ns (slow)
  and hold at +0.0646 ns (fast);
- all twelve own checks passed, `clock_tree` among them: macro clock leads
  0.696 to 0.964 ns, and the port registers within 0.449 ns of the clock's
  mean at slow;
- sign-off's mutants: 29 of 30 caught and 19 of 20 in control logic. The
  survivors are survivor 16 (as in releases 1.0 to 1.2) and survivor 90,
  `ext_first` stuck at 1 in the a-priori ingress's end of discarding:
  after a reset the first extrinsic beat to move is always a block's first
  beat, so no bench run can tell them apart;
- `clip_mutants`: 9 of 10 caught and `shadow_reset_one` proved equivalent;
- `fault_runs`: the six runs pass.

`signoff run --release` then passed from the main checkout on run 31's
results (see the record).

Run 30, the same command from a clean clone of 949cbd5, whose last stage
has no hold bound on the macro clock trims, also ended `SIGNOFF PASS` with
every own check passed, but two trims on `u_smp1`'s `A_CLK` left its
`A_DIN[34]` with +0.0275 ns of hold at slow; with the bound that pin took
one trim (+0.142 ns there). The weak point of the release is its setup
margin of +0.048 ns (release 1.1: +0.097 ns).

Runs 29 and 29c (`runs/r29_release_1_3.rst`) were release 1.3's first
layout: run 29c passed sign-off, but on a copy of run 29's build folder,
and left the own check `clock_tree` open (five macro clock pins at 1.012 to
1.237 ns, a port register at 0.601 ns). Run 31 replaces it.

## Release 1.2

Release 1.2 added the `EXT_CLIP` field (`CFG_DET[4]`) to release 1.1 on
the metal layers alone, from 28 spare gates and 3 spare flops of release
1.1's final database, with every cell in its place. It is commit ce25f41
with run 28 (`runs/r28_release_1_2.rst`): a clean clone of that commit with
`make signoff SIGNOFF_ARGS=--record` built release 1.1, then release 1.2 on
its final database, and `SIGNOFF PASS` came on both configurations, with
every own check, and `signoff run --release` passed on both.

Its scripts stay in `eco/` and run at ce25f41, where the Makefile drives
them: `eco/ext_clip.patch` (the patch that turned release 1.1's sources
into release 1.2's, now applied to the tree), `eco/make_ext_clip_change.tcl`
and the change file `eco/ext_clip_change.tcl` that it writes,
`eco/metal_eco.tcl` (the metal-only stage), `eco/report_ext_clip.tcl`,
`eco/read_ext_slack.tcl`, `eco/trial_inverter_pair.tcl` and the sign-off
configuration `eco/falcon_siso_eco.toml`. Releases 1.3 and 1.4 build none of them.
Runs 26 to 28 are its records.

## Release 1.1

Release 1.1 is commit 821dfdc with run 25, made from a clean clone of that
commit with

    make signoff SIGNOFF_ARGS=--record

and the Makefile's defaults, which are the release's settings (8 threads,
`ROUTE_ITERATIONS` = 10): `SIGNOFF PASS falcon_siso: 28 passed`, and all
ten own checks passed beside and after it. Its `runs/signoff.csv` was
committed as 0bde216, and `signoff run signoff/falcon_siso.toml --release
-j 8` then passed on run 25's results from the main checkout at that
commit, with the locked limits compared (`lock` and `record` among its 30
passed groups). The record is
`runs/r25_release_1_1.rst`; the figures are in the Targets table beside
release 1.0's. About 0.12 ns of the +0.097 ns setup margin rests on the
second ECO pass's 50 useful-skew buffers (an estimate in the record;
release 1.0: about 0.14 ns on 24 buffers).

Release 1.1 adds to release 1.0, on the same frozen RTL:

- 83 spare cell groups (1,494 logic cells) in both domains, tied through
  their own tie cells, and a metal-only ECO stage;
- a `sg13g2_buf_16` at each clock port and clock gate, with repeaters to the
  centre of each gate's sinks, so that every clock net is within 0.30 ns at
  slow (0.278 ns at worst, against release 1.0's 1.665 ns on `core_clk`);
- the fixes of the findings from release 1.0's records, listed in the review
  table of the integration notes (cases 21 to 31).

The runs that led there: run 22 (9fed1c5, setup -0.0398 ns, a port register
at 0.50008 ns, `core_clk` at 0.559 ns), run 23 (every sign-off bound met at
+0.060 ns, two clock-tree misses), and runs 23b, 23c and 23d, which reused
run 23's stages with later ECO scripts; run 23d was the candidate that run
25 repeats. Their records are `runs/r22_release_1_1.rst` and
`runs/r23_release_1_1.rst`.

The metal-only ECO stage was tried on release 1.1's final database (run
23d's, equal to run 25's) with `eco/trial_inverter_pair.tcl`, which puts two
spare inverters into one bus register bit: sign-off's `frozen` group passed
on it and failed on a copy with one spare moved by 4.8 um (run 25's record).
Only `frozen` was run on that ECO.

## Release 1.0

Release 1.0 is commit 61d50c7 with run 21, a whole flow from a clean clone
of that commit, made with `make signoff NUM_THREADS=8 ROUTE_ITERATIONS=6
SIGNOFF_ARGS=--record`: `SIGNOFF PASS`, and the project's own checks after
it. Run 21's databases equal run 20b's byte for byte. `signoff run
signoff/falcon_siso.toml --release` then passed on run 21's results from
the main checkout, where the locked limits are compared. It still builds
from its commit with that command.

The kit's extra DRC rule sets are left out of every sign-off run
(`decks.extra_rules = false`), as sign-off's release run leaves them out for
a block of over 10,000 cells: run flat on one thread, two of them had not
ended after 2 h 50 min on this block.

## RTL freeze

The RTL was frozen at commit 7363dc1 for releases 1.0 and 1.1. Release
1.3's RTL (b9a32d5) adds `EXT_CLIP`, which release 1.2 made on the metal
layers alone, and mends the five faults of the design review's Release 1.2
faults section, each of which failed a bench run on release 1.2. Release
1.4's RTL (fa41a03) mends the three faults of its Release 1.3 faults
section in the same way. A later RTL change needs a reason from a report,
a review or a failing test, named in its commit message.

## Use

You need the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the IHP
SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage beside the flow through placement, then the floorplan check beside `signoff run --early` on the placed database, then `make bench-faults`, `make prove-shadow-reset`, `make check-kit-rules-case` and the reset count check `scripts/check_gray_count.sh`; it fails if any part fails |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` in every mode and corner, with `scripts/own_checks.sh` beside it (the IR maps after it); the defaults (8 threads, `ROUTE_ITERATIONS` = 10 router rounds before the ECO stage) are the release's settings, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench-faults` | the ten bench runs of resets, drops and races at the crossings and ports (`tb/fault_runs.txt`), which run beside sign-off's twelve because its bench takes at most twelve |
| `make prove-shadow-reset` | proves the clip mutant `shadow_reset_one`, which no bench run catches, equivalent at the ports in function mode (`scripts/prove_shadow_reset.sh`), after seeing each part of the proof fail on a bad input |
| `tb/run.sh [RUN ...]` | builds the testbench once and runs all or the named runs of `design.json`, or those of the file that `RUNS_FILE` names |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `groute`, `route`, `final`, `gds` | the flow up to the named stage, into `build/falcon_siso/` |
| `make handoff` | GDS, abstract LEF, netlists with and without physical cells, UPF, SPEF, SDC by mode, and a late and an early Liberty timing model at each corner |
| `scripts/netlist_sim.sh scan\|reset\|power\|mbist` | the netlist simulations in Icarus, on `build/falcon_siso/6_final.v` unless `NETLIST` names another |
| `make synth-widths` | synthesis at `SM_W` = 9 and 10 with cell counts per unit |
| `make check-kit-rules` | the own check `kit_rules` alone on `build/falcon_siso/6_final.gds` (about an hour) |
| `make check-kit-rules-case` | `kit_rules` and sign-off's own TopMetal2 deck on the bad layout of `tests/cases/kit_rules`: each must fail on the rules it breaks |

The project's own checks, which `make signoff` runs side by side and beside
sign-off (the IR maps once sign-off has written its voltage files), cover
what the `signoff` command does not measure:

| check | script | what it shows |
|---|---|---|
| `scan_shift` | `scripts/netlist_sim.sh scan` | a pattern shifted through each of the ten chains from reset arrives after exactly the chain's length, with no unknown bit |
| `reset_unknowns` | `scripts/netlist_sim.sh reset` | no output is unknown after each reset, alone and together (four-state, Icarus) |
| `power_cycle` | `scripts/netlist_sim.sh power` | power-down, off and power-up with every switched net forced unknown while off: nothing unknown reaches an output or an always-on flop, all four passes of the first block after power-up match the model, and the a-priori stream realigns behind stale beats |
| `netlist_mbist` | `scripts/netlist_sim.sh mbist` | memory BIST passes on the netlist, and fails with a stuck bit in a macro model |
| `clock_tree` | `scripts/check_clock_tree.tcl` | insertion delay, skew, port-register spread, macro clock lead, every clock net's transition at slow (at most 0.30 ns), aspect ratio, and utilisation of cells and macros without fill and decap (reported only) |
| `floorplan` | `scripts/check_floorplan.tcl` | utilisation, keep-outs, pin sides, macro orientation, chains and routing layers |
| `ir_maps` | `scripts/ir_map.py` | maps of the static drop on `VDD_SW`, `VDD_AON` and `VSS` from sign-off's voltage files, with the workload run that gave the power |
| `upf_final` | `scripts/check_upf.py` | the UPF against the final netlist with supplies: domains and their cells' rails, supply ports and nets, every always-on reader of a switched net a clamp, each clamp's enable, sense and supply |
| `upf_handoff` | `scripts/check_upf.py` | the same for the hand-off's UPF and netlists |
| `handoff` | `scripts/check_handoff.tcl` | a test top reads the abstract and each corner's timing models; every port's setup, hold and clock-to-output within 20 ps of the routed block, pins by shape, edge and layer, supply pins at the taps |
| `clip_mutants` | `scripts/check_clip_mutants.sh` | the bench catches each of ten mutants of the `EXT_CLIP` logic, or a proof named in `tests/cases/clip_mutants/equivalent.txt` shows the survivor equivalent at the ports |
| `fault_runs` | `tb/run.sh` with `RUNS_FILE=tb/fault_runs.txt` | the ten bench runs of resets, drops and races; the first six fail on release 1.2, the next three on release 1.3, and the last (`cfg_reload_resets`) on the sources before the reload mend (dd62183) |
| `kit_rules` | `scripts/check_kit_rules.py` | kit rules that sign-off leaves out: the kit's `run_drc.py` (main deck and extra rules, density left out) on the sixteen windows of `scripts/kit_rules_windows.txt`, with markers within 1 um of a window's edge or wholly inside a memory counted apart, and a copy of the kit's antenna deck in which a diode counts only from the metal that joins it, on the whole GDS with the memories' own wire and gates (a ratio up to 220 is listed without failing); it fails the bad layout of `tests/cases/kit_rules` |
| `gray_count` | `scripts/check_gray_count.sh` | the always-on unit alone, under 240 random resets of either domain and both, steps the detector reset count in Gray code and its `hclk` copy by one bit at a time; the check fails on a binary count (`tests/cases/gray_count/binary_count.patch`) |

`build/` is a link or folder outside version control; every result is rebuilt
from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking testbench; netlist testbenches in `tb/netlist/` |
| `model/` | bit-true reference model and case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, UPF |
| `scripts/` | the project's own checks, netlist simulations and `spare_table.py`, which prints the integration notes' list of spare groups |
| `signoff/` | sign-off configuration, locked limits, pending list, and `rules/`, the own KLayout deck that sign-off runs |
| `runs/` | run table and run records |
| `eco/` | release 1.2's metal-only change: patch, change script, metal-only stage and sign-off configuration, which run at ce25f41 |
