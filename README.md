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

![Cells of run 25 (release 1.1) by unit and domain, spare groups ringed, routing hidden](runs/r25_units.png)

The picture shows the final placement of run 25, release 1.1: the
always-on column and strips (`u_aon`, teal) at the west edge and along the
north and south edges, the three rows of SRAM macros, the switched units
between them, and the 83 spare cell groups (magenta rings).

## Targets

Release 1.1 is run 25 (`runs/r25_release_1_1.rst`), a whole run from a
clean clone of 821dfdc, and release 1.0 is run 21
(`runs/r20_signoff_timing.rst`). Run 25's databases equal run 23d's byte for
byte. Run 22 was release 1.1's first attempt.
Timing is at the slow corner in `func`, with 5% derate and the
specification's uncertainty, from sign-off unless the row names another
source.

| target | specification | release 1.1 (run 25) | run 22 | release 1.0 (run 21) |
|---|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | +0.0967 ns | -0.0398 ns (miss) | +0.033 ns |
| bus clock | 13.333 ns (75 MHz) | met | met | met |
| hold, every mode and corner | no negative slack | +0.103 ns | +0.115 ns | +0.108 ns |
| macro clock lead | 0.8 +/- 0.2 ns at slow (clock-tree check) | 0.650 to 0.905 ns | 0.584 ns (miss) | 0.742 to 0.909 ns |
| port registers | within 0.5 ns of the mean arrival | 0.264 ns | 0.50008 ns (miss) | 0.322 ns |
| clock slew at the sinks | at most 150 ps at typ | 130.4 ps | 133.1 ps | 95.0 ps |
| clock net transition, every net | at most 0.30 ns at slow (clock-tree check) | 0.278 ns (`clknet_1_0__leaf_core_clk`) | 0.559 ns (`core_clk`, miss) | 1.665 ns (`core_clk`) |
| slew and capacitance | kit limits | no pin over | no pin over | no pin over |
| pass length | at most 1,200 cycles | 1,181 cycles (bench `workload`) | 1,181 cycles | 1,181 cycles |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (bench `workload`) | 4,686 cycles | 4,686 cycles |
| die area | at most 5,160,000 um2 | 5,153,458 um2, 4,514.4 x 1,141.6 um | the same | the same |
| cells | planned size corrected after run 1, sign-off's ceiling 96,000 logic cells | 70,983 logic cells with 1,494 spares | the same | 70,983 logic cells |
| spare cells | none specified | 83 groups, 1,494 logic cells | the same | none |
| utilisation, cells and macros | 52% at the start | 60.6% | 60.7% | 59.9% |
| routing, antennas | no violation | none | none | none |
| static IR drop | 1.6% in the limits file (2% at 1.25 x workload power) | 0.85% | 0.86% | 0.84% |
| DRC (main deck), LVS | clean | clean, clean | clean, clean | clean, clean |
| clock-domain crossings | every synchroniser clean | clean | clean | clean |
| power | no limit | 192.0 mW | 191.9 mW | 191.2 mW |

Power is at typ from the workload run, an estimate from activity without
cell delays. The statement of work's 32,000 cells was an estimate: run 1
corrected the planned size to the synthesised netlist, with `SM_W` = 9
within its accepted range, because the specified arithmetic needs 32
multipliers in the branch-metric unit. Sign-off's size check holds the
netlist to 1.5 times the limits file's 64,000 cells.

## Status

Release 1.2 (the `EXT_CLIP` field, on the metal layers alone) is signed
off: run 28, one `make signoff SIGNOFF_ARGS=--record` from a clean clone of
ce25f41, passed sign-off on release 1.1 and on release 1.2, with all ten own
checks on both and release 1.2's own mutant check `clip_mutants` (9 of 10
caught, the tenth proved equivalent at the ports), and `signoff run
--release` passed on both. Neither configuration lists anything in its
`signoff/pending`.

Release 1.1 (spare cells, the new clock root and the findings of release
1.0's records) is signed off: one `make signoff SIGNOFF_ARGS=--record` from
a clean clone of 821dfdc (run 25) ended `SIGNOFF PASS` with all ten own
checks, the clock-tree check with its 0.30 ns net limit among them, and
`signoff run --release` passed after it. Setup is at +0.0967 ns, against
release 1.0's +0.033 ns. `signoff/pending` is empty. Releases 1.0 and 1.1
stay signed off and still build from their commits.

Closed:

- the specification, interface, integration notes and review table in `doc/`;
- the bit-true reference model and its cases, `model/` and `tests/cases/`;
- the full-size RTL, which passes all twelve bench runs bit-true, on the
  RTL and on the final netlist, with mutants (29 of 30 caught; the survivor
  changes no signal in the RTL) and coverage in CI;
- constraints for the `func`, `off` and `shift` modes;
- the flow from synthesis to GDS in the project's own scripts: scan,
  floorplan, power grid, placement with spare cell groups and port buffers
  at their pins, clock tree with a strong buffer at each clock port and
  clock gate and each macro clock pin trimmed to its own registers, repair
  on the global routes, detailed routing, a two-pass ECO stage on the
  routed database, stream-out, extraction and the hand-off views, all timed
  with sign-off's cell Liberty and corner capacitance;
- a metal-only ECO stage that rewires spare cells on the final database
  (`make metal-eco`), with its own sign-off configuration
  `signoff/falcon_siso_eco.toml`, which release 1.2 uses.

Open, outside sign-off:

- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 0.4% to 4.8% per block, an estimate from the
  model alone (run 1).

## Release 1.2

Release 1.2 adds the `EXT_CLIP` field (`CFG_DET[4]`): while it is set, each
extrinsic LLR leaves the block as `clamp(Le, -8, 7)`, and each block keeps
the setting that the configuration shadow held when its first pass began.
It is made on the metal layers alone, from 28 spare gates and 3 spare flops
of release 1.1's final database, with every cell in its place. Release
1.1's RTL, bench, model, constraints and flow scripts are left as they are:
`eco/ext_clip.patch` turns a copy of the sources into release 1.2's, and
`eco/ext_clip_change.tcl`, written by `eco/make_ext_clip_change.tcl`, is
the rewiring that `flow/metal_eco.tcl` applies. `make signoff` builds
release 1.1, then release 1.2 on its final database, and signs off both,
each with the own checks; `make metal-eco` builds release 1.2 alone on an
existing release 1.1 build. Its sign-off configuration is
`signoff/falcon_siso_eco.toml`.

![Release 1.2 (run 26): cells by unit, spare groups ringed, the spares that EXT_CLIP uses in black](runs/r26_units.png)

Release 1.2 is commit ce25f41 with run 28 (`runs/r28_release_1_2.rst`),
made from a clean clone of that commit with

    make signoff SIGNOFF_ARGS=--record

and the Makefile's defaults: `SIGNOFF PASS falcon_siso` (release 1.1, whose
databases again equal run 25's) and `SIGNOFF PASS falcon_siso_eco` (release
1.2, whose database equals runs 26's and 27's), with all ten own checks
passing on both and `clip_mutants` passing on release 1.2. `signoff run
--release` then passed on both configurations from the main checkout, on
run 28's results. `clip_mutants` runs the bench against ten mutants of the
new logic: nine are caught, and the tenth, `shadow_reset_one`, which
changes the shadow bit's reset value, passes every bench run and is proved
equivalent at the ports in function mode by `scripts/prove_shadow_reset.sh`
(a miter of the always-on unit decided by ABC's `pdr`, and the shadow
bit's fan-out in the flattened RTL; each part is first seen to fail on a
bad input). The proof does not cover scan test. Run 27 (d405cbd,
`runs/r27_release_1_2.rst`) built the same databases, with that mutant
still open. Run 26 (`runs/r26_release_1_2.rst`) holds the plan, the four
trials of the change file and the change's report.

| figure | release 1.1 (run 25) | release 1.2 (runs 26 to 28) |
|---|---|---|
| detector clock setup at slow | +0.096651 ns | +0.096662 ns |
| hold, every mode and corner | +0.103368 ns | +0.103255 ns |
| port registers | 0.264 ns | 0.264 ns |
| cells added, removed, moved | | 0, 0, 0 (132 nets routed again) |
| worst path through the change | | +1.400 ns (the flow's extraction, an estimate) |
| routing, antennas, DRC, LVS | clean | clean |
| power (an estimate) | 192.0 mW | 192.1 mW |
| static IR drop | 0.85% | 0.85% |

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

The RTL is frozen at commit 7363dc1, which clamps the switched scan outputs
after the netlist simulations found them unknown in function mode. Runs 11
and 13 took that RTL from a clean checkout through routing, GDS, the
hand-off views and the whole sign-off (run 13 to its end), and coverage is
in CI. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

## Use

You need the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the IHP
SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage beside the flow through placement, then the floorplan check beside `signoff run --early` on the placed database, then release 1.2's patched copy with its lock, design, bench, mutants and coverage and the proof of `make prove-shadow-reset`; it fails if any part fails |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` in every mode and corner, with `scripts/own_checks.sh` beside it (the IR maps after it); the defaults (8 threads, `ROUTE_ITERATIONS` = 10 router rounds before the ECO stage) are the release's settings, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make metal-eco` | release 1.2 on an existing release 1.1 build: the patched copy `build/falcon_siso_eco_src/`, its synthesis, the spare rewiring of `eco/ext_clip_change.tcl`, extraction, GDS, the change report and the hand-off views, into `build/falcon_siso_eco/`; judged with `signoff/falcon_siso_eco.toml` |
| `make prove-shadow-reset` | proves the clip mutant `shadow_reset_one`, which no bench run catches, equivalent at the ports in function mode (`scripts/prove_shadow_reset.sh` of the patched copy), after seeing each part of the proof fail on a bad input |
| `make eco-change` | writes `eco/ext_clip_change.tcl` afresh from the release's final database; the ECO stage stops when the committed file differs from a fresh one |
| `tb/run.sh [RUN ...]` | builds the testbench once and runs all or the named runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `groute`, `route`, `final`, `gds` | the flow up to the named stage, into `build/falcon_siso/` |
| `make handoff` | GDS, abstract LEF, netlists with and without physical cells, UPF, SPEF, SDC by mode, and a late and an early Liberty timing model at each corner |
| `scripts/netlist_sim.sh scan\|reset\|power\|mbist` | the netlist simulations in Icarus, on `build/falcon_siso/6_final.v` unless `NETLIST` names another |
| `make synth-widths` | synthesis at `SM_W` = 9 and 10 with cell counts per unit |

The project's own checks, which `make signoff` runs side by side and beside
sign-off (the IR maps once sign-off has written its voltage files), cover
what the `signoff` command does not measure:

| check | script | what it shows |
|---|---|---|
| `scan_shift` | `scripts/netlist_sim.sh scan` | a pattern shifted through each of the ten chains from reset arrives after exactly the chain's length, with no unknown bit |
| `reset_unknowns` | `scripts/netlist_sim.sh reset` | no output is unknown after each reset, alone and together (four-state, Icarus) |
| `power_cycle` | `scripts/netlist_sim.sh power` | power-down, off and power-up with every switched net forced unknown while off: nothing unknown reaches an output or an always-on flop, all four passes of the first block after power-up match the model, and the a-priori stream realigns on `apr_first` behind stale beats |
| `netlist_mbist` | `scripts/netlist_sim.sh mbist` | memory BIST passes on the netlist, and fails with a stuck bit in a macro model |
| `clock_tree` | `scripts/check_clock_tree.tcl` | insertion delay, skew, port-register spread, macro clock lead, every clock net's transition at slow (at most 0.30 ns), aspect ratio, and utilisation of cells and macros without fill and decap (reported only) |
| `floorplan` | `scripts/check_floorplan.tcl` | utilisation, keep-outs, pin sides, macro orientation, chains and routing layers |
| `ir_maps` | `scripts/ir_map.py` | maps of the static drop on `VDD_SW`, `VDD_AON` and `VSS` from sign-off's voltage files, with the workload run that gave the power |
| `upf_final` | `scripts/check_upf.py` | the UPF against the final netlist with supplies: domains and their cells' rails, supply ports and nets, every always-on reader of a switched net a clamp, each clamp's enable, sense and supply |
| `upf_handoff` | `scripts/check_upf.py` | the same for the hand-off's UPF and netlists |
| `handoff` | `scripts/check_handoff.tcl` | a test top reads the abstract and each corner's timing models; every port's setup, hold and clock-to-output within 20 ps of the routed block, pins by shape, edge and layer, supply pins at the taps |
| `clip_mutants` | `scripts/check_clip_mutants.sh` (release 1.2's patched copy only) | the bench catches each of ten mutants of the `EXT_CLIP` logic, or a proof named in `tests/cases/clip_mutants/equivalent.txt` shows the survivor equivalent at the ports |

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
| `scripts/` | the project's own checks and netlist simulations |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |
