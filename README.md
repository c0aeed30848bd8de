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

![Routed layout, run 11](runs/routed.png)

## Targets

Run 11 is the first whole sign-off, one `make signoff` from a clean
checkout; its record is `runs/r11_clean_signoff.rst`. Timing is at the slow
corner in `func`, with 5% derate and the specification's uncertainty, from
sign-off unless the row names the flow.

| target | specification | measured | run |
|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | -0.16 ns after the tree (flow), -3.53 ns on the global routes (flow), -3.25 ns extracted (flow); sign-off's worst setup in `func` is an `hclk` path, below | run 11 |
| bus clock | 13.333 ns (75 MHz) | -5.68 ns setup (`hwdata[6]` to `hreadyout`), -6.92 ns at the `hrdata` outputs | run 11 |
| hold, slow and fast | no negative slack | -0.46 ns slow (99 endpoints, the worst at macro data pins), -0.16 ns fast (44), with 1,050 hold cells (183 at macro pins) | run 11 |
| macro clock lead | about 0.8 ns at slow | 0.600 ns mean after the tree | run 11 |
| port registers | within 0.5 ns of the mean arrival | met (sign-off `clocks` port skew) | run 11 |
| pass length | at most 1,200 cycles | 1,181 cycles (`FIGURE pass_cycles`) | bench `workload` |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (`FIGURE block_cycles`) | bench `workload` |
| cells | about 32,000 (limits file 64,000) | 71,695 logic cells at `SM_W` = 9 | runs 7 and 11 |
| outline | about 4:1, 52% at the start | 4,494 x 1,126 um core (aspect 3.99), 59% after the tree | run 11 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, Metal1 rails and pin access | flow settings |
| global route overflow | none | 378 after 30 rounds | run 11 |
| routing | no violation, no antenna | 487 violations (186 shorts) after seven router rounds; 217 antenna nets | run 11 |
| static IR drop | 2% at 1.25 x workload power, 1.6% static in the limits file | 2.59% on `VDD_SW` and `VSS` | run 11 |
| power | no limit | 191.1 mW, the sum of sign-off's per-instance power at the typical corner from the workload run (estimate: activity without cell delays) | run 11 |
| DRC, LVS | clean | DRC: two of the kit's deck parts (latch-up and the largest rule set) had not finished after 2 h 50 min at landing; LVS: 31 shorts, the other items pass | run 11 |

## Status

Closed:

- the specification, interface, integration notes and review table in `doc/`;
- the bit-true reference model and its cases, `model/` and `tests/cases/`;
- the full-size RTL, which passes all twelve bench runs bit-true, on the
  RTL and on the final netlist, with mutants (26 of 30, 20 of 20) and
  coverage (100% of lines and branches) in CI;
- constraints for the `func`, `off` and `shift` modes;
- the flow from synthesis to GDS in the project's own scripts: scan,
  floorplan, power grid, placement, clock tree with the macros' own tree
  ahead of the registers, hold repair at both corners, global and detailed
  routing, stream-out, extraction and the hand-off views;
- one whole sign-off run from a clean checkout (run 11): design, size,
  structure, bench, equiv, crossings, coverage, mutants, gatesim,
  placement, grid, macros, power, corners, parasitics, constrained,
  exceptions and sdc pass; the DRC decks were still running at landing;
- the project's own checks on run 11's netlist and database, run beside
  sign-off: scan shift, four-state reset, power cycle, memory BIST,
  floorplan and IR maps pass; the clock-tree check misses on the macro
  clock lead (in the pending list).

Open, each with a row and its figure in `signoff/pending`:

- run 11's DRC, whose last two deck parts had not finished at landing,
  and with it `runs/signoff.csv`, which the run writes at its end;
- the always-on column: the global route's overflow, 398 of the 487
  routing violations, most antenna nets and the worst setup paths
  (`hreadyout`, `hrdata`, the sequencer's counter) lie there; the ports
  that feed it gather in 400 um of the west edge;
- 89 routing violations where port wires cross the always-on strips'
  `VDD_AON` straps at the north and south edges;
- hold at macro data pins (the macro tree leads by 0.600 ns, not 0.8);
- slew on the clock-gate enable net `u_core.u_bmu_gate.enable`, which the
  tree builder's gate clone extends after placement's repair;
- IR drop of 2.59% against 1.6% on the switched rail and ground;
- sign-off's `rtl` comparison, which pairs register-array flops by names
  that synthesis gave to widened words (the bench passes on the netlist, and
  `equiv` passes);
- the cell count: 71,695 against the limits file's 64,000 (sign-off accepts
  up to 96,000 synthesised cells);
- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 0.4% to 4.8% per block, an estimate from the
  model alone (run 1);
- four surviving mutants (26 of 30 caught, which meets the bar): a lost
  reset on the sequencer's `dropped` flag and on the reset synchroniser's
  first stage, a BIST address bit inverted at one macro, and a scan-output
  clamp held open in function mode, which the bench does not read.

The design is not signed off.

## RTL freeze

The RTL is frozen at commit 7363dc1, which clamps the switched scan outputs
after the netlist simulations found them unknown in function mode. Run 11
took that RTL from a clean checkout through routing, GDS, the hand-off
views and the whole sign-off, and coverage is in CI. A later RTL change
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
| `power_cycle` | `scripts/netlist_sim.sh power` | power-down, off and power-up with every switched net forced unknown while off: nothing unknown reaches an output or an always-on flop, and the first pass after power-up matches the model |
| `netlist_mbist` | `scripts/netlist_sim.sh mbist` | memory BIST passes on the netlist, and fails with a stuck bit in a macro model |
| `clock_tree` | `scripts/check_clock_tree.tcl` | insertion delay, skew, port-register spread, macro clock lead, aspect ratio and utilisation |
| `floorplan` | `scripts/check_floorplan.tcl` | utilisation, keep-outs, pin sides, macro orientation, chains and routing layers |
| `ir_maps` | `scripts/ir_map.py` | maps of both rails' static drop from sign-off's voltage files |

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
