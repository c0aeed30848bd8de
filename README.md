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

![Placed layout](runs/placed.png)

## Targets

| target | specification | measured | run |
|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | placed slow-corner WNS +0.02 ns in `func`, ideal clocks | run 7 |
| bus clock | 13.333 ns (75 MHz) | placed slow-corner WNS +0.04 ns | run 7 |
| pass length | at most 1,200 cycles | 1,181 cycles (`FIGURE pass_cycles`) | bench `workload`, commit ae81b6f |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (`FIGURE block_cycles`) | bench `workload`, commit ae81b6f |
| cells | about 32,000 (limits file 64,000) | 71,695 logic cells at `SM_W` = 9; 74,360 at 10 in run 5 | runs 5 and 7 |
| outline | about 4:1, 52% at the start | 4,494 x 1,126 um core (aspect 3.99), 57% after placement | run 7 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, Metal1 rails | flow settings |
| setup and hold at slow and fast corners | no negative slack | not routed yet | |
| static IR drop | 2% at 1.25 x workload power | not analysed yet | |

## Status

Closed:

- the specification, interface, integration notes and review table in `doc/`;
- the bit-true reference model and its cases, `model/` and `tests/cases/`;
- the full-size RTL, which passes all twelve bench runs bit-true, with the
  mutant check in CI (27 of 30 and 20 of 20 caught);
- constraints for the `func`, `off` and `shift` modes;
- the flow through placement on the designed floorplan, with scan chains,
  in CI (27 minutes on a clean clone), with placed timing met (run 7).

Open (the sign-off items have rows in `signoff/pending`):

- the cell count: 71,695 against the limits file's 64,000 (sign-off accepts
  up to 96,000 synthesised cells); a full area mapping gives 62,277 but
  misses timing by 3.9 ns until the RTL changes named in run 4 are made;
- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 0.4% to 4.8% per block, an estimate from the
  model alone (run 1);
- clock tree, routing, GDS and the whole sign-off run;
- the project's own scripts for scan shift, the four-state reset check, the
  power-down simulation on the final netlist and memory BIST on the final
  netlist;
- coverage in CI.

The design is not signed off.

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
