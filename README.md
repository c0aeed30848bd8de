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

![Routed layout, run 9](runs/routed.png)

## Targets

Figures from the flow are at the slow corner in `func`, with 5% derate and the
specification's uncertainty. Run 9 is the first routed pass; its sign-off
figures are in `runs/r09_first_routing.rst`.

| target | specification | measured | run |
|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | +0.01 ns placed (ideal clocks), -0.08 ns after the tree, -6.76 ns on the global routes | run 9 |
| bus clock | 13.333 ns (75 MHz) | +0.48 ns after the tree, -2.24 ns on the global routes | run 9 |
| hold, slow and fast | no negative slack | met after the tree with 1,242 hold cells (144 at macro pins); -0.67 ns slow and -0.62 ns fast on the global routes | run 9 |
| macro clock lead | about 0.8 ns at slow | 0.908 ns mean after the tree | run 9 |
| pass length | at most 1,200 cycles | 1,181 cycles (`FIGURE pass_cycles`) | bench `workload` |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (`FIGURE block_cycles`) | bench `workload` |
| cells | about 32,000 (limits file 64,000) | 71,695 logic cells at `SM_W` = 9 | runs 7 and 9 |
| outline | about 4:1, 52% at the start | 4,494 x 1,126 um core (aspect 3.99), 57% placed, 59% after the tree | run 9 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, Metal1 rails and pin access | flow settings |
| global route overflow | none | 334 after 30 rounds | run 9 |
| static IR drop | 2% at 1.25 x workload power | not measured: the sign-off run of run 9 had not reached `ir` at landing | run 9 |
| routing | no router marker, no antenna | 1,595 markers (1,151 shorts), 225 antenna nets | run 9 |

## Status

Closed:

- the specification, interface, integration notes and review table in `doc/`;
- the bit-true reference model and its cases, `model/` and `tests/cases/`;
- the full-size RTL, which passes all twelve bench runs bit-true, with
  mutants (26 of 30, 20 of 20) and coverage (100% of lines and branches)
  in CI;
- constraints for the `func`, `off` and `shift` modes;
- the flow from synthesis to GDS in the project's own scripts: scan,
  floorplan, power grid, placement, clock tree with the macros' own tree
  ahead of the registers, hold repair at both corners, global and detailed
  routing, stream-out, extraction and the hand-off views;
- the netlist simulations: scan shift through all ten chains, the
  four-state reset check, power-down, off and power-up against the model,
  and memory BIST (on the placed and clock-tree netlists of run 9).

Open (the sign-off items have rows in `signoff/pending`):

- routed timing: the global route of run 9 draws the BMU's inputs and the
  switched-domain reset far longer than placement estimated, and the tree's
  insertion delay is large (run 9); the next floorplan widens the middle
  row's channels and the tree uses longer buffer spacing;
- antenna repair, which waits for a global route without overflow;
- the cell count: 71,695 against the limits file's 64,000 (sign-off accepts
  up to 96,000 synthesised cells);
- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 0.4% to 4.8% per block, an estimate from the
  model alone (run 1);
- three mutants that no specified behaviour can catch (see the pending list).

The whole sign-off run on run 9's GDS was started in four parts and had not
finished at landing. Of what had finished: lock, design, bench, coverage,
size, placement, grid, equiv, crossings, corners and parasitics passed;
structure found one unread input (`htrans[0]`, now listed with its reason);
antenna (225 nets), slack (-9.36 ns setup), electrical (slew and
capacitance) and gatesim (the final netlist fails the bench's scan run)
failed. The scan shift, four-state reset, power-cycle and BIST simulations
passed on the routed netlist. The rest stands in `signoff/pending`.

The design is not signed off.

## RTL freeze

The RTL is frozen at commit 7363dc1, which clamps the switched scan outputs
after the netlist simulations found them unknown in function mode. Run 9 took
that RTL through routing, GDS and sign-off, and coverage is in CI. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

## Use

You need the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the IHP
SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; the flow through placement; the floorplan check; `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` in every mode and corner, then `scripts/own_checks.sh` |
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
