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

![Routed layout, run 13](runs/routed.png)

## Targets

Run 13 is the first sign-off run that ended, one `make signoff` from a
clean checkout; its record is `runs/r13_clean_signoff.rst`. Timing is at
the slow corner in `func`, with 5% derate and the specification's
uncertainty, from sign-off unless the row names the flow.

| target | specification | measured | run |
|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | -0.30 ns after the tree (flow), -3.44 ns on the global routes (flow), -3.71 ns extracted (flow); sign-off -4.65 ns (`u_aon.u_pwr_seq.count[1]` to `count[12]`, 316 endpoints) | run 13 |
| bus clock | 13.333 ns (75 MHz) | -3.29 ns at the `hrdata` outputs (32 endpoints); recovery -0.06 ns from `hresetn` (6 endpoints) | run 13 |
| hold, slow and fast | no negative slack | -0.29 ns slow (27 endpoints, the worst at macro data pins), -0.13 ns fast (51), -0.06 ns typical (9), with 1,010 hold cells (153 at macro pins) | run 13 |
| macro clock lead | about 0.8 ns at slow | 0.658 ns mean after the tree; 0.27 to 0.54 ns per macro against its own capture registers, routed | run 13 |
| port registers | within 0.5 ns of the mean arrival | 0.91 ns at slow on 4 of 203 (sign-off `clocks`) | run 13 |
| pass length | at most 1,200 cycles | 1,181 cycles (`FIGURE pass_cycles`) | bench `workload` |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (`FIGURE block_cycles`) | bench `workload` |
| cells | about 32,000 (limits file 64,000) | 71,695 logic cells at `SM_W` = 9 | runs 7 and 13 |
| outline | about 4:1, 52% at the start | 4,494 x 1,126 um core (aspect 3.99), 59% routed | run 13 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, Metal1 rails and pin access | flow settings |
| global route overflow | none | 224 after 30 rounds | run 13 |
| routing | no violation, no antenna | 296 violations (240 shorts) after seven router rounds; 188 antenna nets | run 13 |
| static IR drop | 2% at 1.25 x workload power, 1.6% static in the limits file | 2.58% on `VSS`, 2.56% on `VDD_SW`, 0.81% on `VDD_AON` | run 13 |
| power | no limit | 191.1 mW, the sum of sign-off's per-instance power at the typical corner from the workload run (estimate: activity without cell delays) | run 13 |
| DRC, LVS | clean | DRC (main deck; the extra rule sets left out, as at a release): 38 spacing markers in the always-on column; LVS: 29 shorts, the other items pass | run 13 |

## Status

Closed:

- the specification, interface, integration notes and review table in `doc/`;
- the bit-true reference model and its cases, `model/` and `tests/cases/`;
- the full-size RTL, which passes all twelve bench runs bit-true, on the
  RTL and on the final netlist, with mutants (29 of 30, 20 of 20) and
  coverage (100% of lines and branches) in CI;
- constraints for the `func`, `off` and `shift` modes;
- the flow from synthesis to GDS in the project's own scripts: scan,
  floorplan, power grid, placement, clock tree with the macros' own tree
  ahead of the registers, hold repair at both corners, global and detailed
  routing, stream-out, extraction and the hand-off views;
- one whole sign-off run from a clean checkout to its end (run 13): design,
  size, structure, bench, equiv, crossings, coverage, mutants, gatesim,
  placement, grid, macros, power, corners, parasitics, constrained,
  exceptions, sdc and goals pass; `runs/signoff.csv` holds its figures;
- the project's own checks on run 13's netlist and database: scan shift,
  four-state reset, power cycle, memory BIST, floorplan and IR maps pass;
  the clock-tree check misses (in the pending list).

Committed after run 13 and not yet through a whole run (trials in
`runs/r14_repair_trials.rst`):

- the switched rail's TopMetal2 straps widened from 2 to 10 um (the flow's
  own drop analysis of a placed database, an estimate: worst 25.1 to
  16.6 mV at the same power), and no Metal5 strap along the always-on
  strips, where run 13's 82 strip shorts lay;
- the memory BIST data timed over two cycles into the macros, checked at
  every BIST write by the macro models;
- 1.5 ns of extra `hclk` setup margin in the repairs of placement and the
  tree;
- the global placer stopped at 20% overflow, after two placements that did
  not converge;
- a buffer between every switching port and the logic (`buffer_ports` after
  the scan chains are stitched: 125 input and 63 output buffers; run 13 had
  68 ports wired straight to logic). Placement with it read `det_clk`
  -1.00 ns, as without it, and the floorplan check and `signoff --early`
  pass on it.

Open, each with a row and its figure in `signoff/pending`:

- the always-on column: the global route's overflow, 214 of the 296
  routing violations, the 38 DRC markers, most antenna nets and the worst
  setup paths (the sequencer's counter, `hrdata`) lie there; placement's
  estimates miss the router's detours there by a factor of two to five;
- 82 shorts where port wires cross the always-on strips' `VDD_AON` straps
  at the north and south edges (the committed grid removes the strap);
- hold at macro data pins: each macro leads its own capture registers by
  only 0.27 to 0.54 ns, not 0.8;
- port-register skew of 0.91 ns on 4 of 203 registers, and clock slew of
  226 ps at typical on 2 pins;
- slew and capacitance (182 and 20 pins at slow) and 68 ports with no
  buffer between port and logic;
- IR drop of 2.58% against 1.6% on the switched rail and ground;
- sign-off's `rtl` comparison, which pairs register-array flops by names
  that synthesis gave to widened words (the bench passes on the netlist, and
  `equiv` passes);
- the cell count: 71,695 against the limits file's 64,000 (sign-off accepts
  up to 96,000 synthesised cells);
- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 0.4% to 4.8% per block, an estimate from the
  model alone (run 1);
- one surviving mutant (29 of 30 caught): a scan-output clamp held open in
  function mode. The RTL ties the core's chain outputs to 0, so the mutant
  changes no signal there, and the bench's check of `scan_out[7:0]` in
  function mode applies to the scan-stitched netlists.

The kit's extra DRC rule sets are left out of every sign-off run
(`decks.extra_rules = false`), as sign-off's release run leaves them out for
a block of over 10,000 cells: run flat on one thread, two of them had not
ended after 2 h 50 min on this block.

The design is not signed off.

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
| `make ci` | the test command: lock, design, bench, mutants and coverage; the flow through placement; the floorplan check; `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` in every mode and corner, then `scripts/own_checks.sh`; `ROUTE_ITERATIONS=N` stops the router after N + 1 rounds, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `tb/run.sh [RUN ...]` | builds the testbench once and runs all or the named runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `groute`, `route`, `final`, `gds` | the flow up to the named stage, into `build/falcon_siso/` |
| `make handoff` | abstract LEF, netlists, SPEF, SDC and one Liberty timing model a corner |
| `scripts/netlist_sim.sh scan\|reset\|power\|mbist` | the netlist simulations in Icarus, on `build/falcon_siso/6_final.v` unless `NETLIST` names another |
| `make synth-widths` | synthesis at `SM_W` = 9 and 10 with cell counts per unit |

The project's own checks, which `make signoff` runs after sign-off, cover
what the `signoff` command does not measure:

| check | script | what it shows |
|---|---|---|
| `scan_shift` | `scripts/netlist_sim.sh scan` | a pattern shifted through each of the ten chains from reset arrives after exactly the chain's length, with no unknown bit |
| `reset_unknowns` | `scripts/netlist_sim.sh reset` | no output is unknown after each reset, alone and together (four-state, Icarus) |
| `power_cycle` | `scripts/netlist_sim.sh power` | power-down, off and power-up with every switched net forced unknown while off: nothing unknown reaches an output or an always-on flop, all four passes of the first block after power-up match the model, and the a-priori stream realigns on `apr_first` behind stale beats |
| `netlist_mbist` | `scripts/netlist_sim.sh mbist` | memory BIST passes on the netlist, and fails with a stuck bit in a macro model |
| `clock_tree` | `scripts/check_clock_tree.tcl` | insertion delay, skew, port-register spread, macro clock lead, aspect ratio and utilisation |
| `floorplan` | `scripts/check_floorplan.tcl` | utilisation, keep-outs, pin sides, macro orientation, chains and routing layers |
| `ir_maps` | `scripts/ir_map.py` | maps of the static drop on `VDD_SW`, `VDD_AON` and `VSS` from sign-off's voltage files, with the workload run that gave the power |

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
