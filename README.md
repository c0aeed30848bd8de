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

![Cells of run 20b by unit and domain, routing hidden](runs/r20b_units.png)

The picture shows run 20b's final placement: the always-on column and
strips (`u_aon`, teal) at the west edge and along the north and south edges,
the three rows of SRAM macros, and the switched units between them.

## Targets

Run 20b is the closing run: run 20, one `make signoff` from a clean clone
of main at 8 threads, restarted from its second ECO pass in a copy of its
build folder at commit a669752 (the record lists each stage's commit).
`signoff run --record` renewed `runs/signoff.csv` from it, and `signoff run
--release` then passed on its results at commit 27fb68e (a669752 and that
record). Run 21, a whole `make signoff` from a clean clone of the release
commit 61d50c7, reproduced run 20b's databases byte for byte, so the
figures below are run 21's as well. The record of both is
`runs/r20_signoff_timing.rst`. Timing is at the slow corner in `func`, with
5% derate and the specification's uncertainty, from sign-off unless the
row names another source.

| target | specification | run 20b | verdict |
|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | +0.033 ns, every mode and corner met | pass |
| bus clock | 13.333 ns (75 MHz) | met, with recovery from `hresetn` | pass |
| hold, every mode and corner | no negative slack | +0.108 ns worst (fast corner) | pass |
| macro clock lead | about 0.8 ns at slow | 0.742 to 0.909 ns per macro against its own capture registers (clock-tree check) | pass |
| port registers | within 0.5 ns of the mean arrival | 0.322 ns at slow (clock-tree check); sign-off's port skew 0.322 ns | pass |
| clock slew | at most 150 ps at typ | 95.0 ps | pass |
| slew and capacitance | kit limits | no pin over | pass |
| pass length | at most 1,200 cycles | 1,181 cycles (`FIGURE pass_cycles`, bench `workload`) | pass |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (`FIGURE block_cycles`, bench `workload`) | pass |
| die area | at most 5,160,000 um2 | 5,153,458 um2, 4,514.4 x 1,141.6 um (aspect 3.95) | pass |
| cells | about 32,000 (limits file 64,000) | 72,137 synthesised cells at `SM_W` = 9 (sign-off accepts up to 96,000) | open |
| global route overflow | none | 0 | pass |
| routing | no violation | 0 violations | pass |
| antennas | no violation | none | pass |
| static IR drop | 1.6% in the limits file (2% at 1.25 x workload power) | 0.84% on the worst rail | pass |
| DRC (main deck), LVS | clean | clean, clean | pass |
| clock-domain crossings | every synchroniser clean | clean | pass |
| power | no limit | 191.2 mW at typ from the workload run (estimate: activity without cell delays) | |

## Status

The block is signed off: run 20b's sign-off ended `SIGNOFF PASS` (28
groups pass; `lock`, `frozen`, `rebuilt`, `levels`, `faults` and `record`
had nothing to judge there), and `signoff run --release` passed on the same
results with the locked limits compared; run 21, from a clean clone of
the release commit, passed sign-off and every own check. `signoff/pending`
is empty.

Closed:

- the specification, interface, integration notes and review table in `doc/`;
- the bit-true reference model and its cases, `model/` and `tests/cases/`;
- the full-size RTL, which passes all twelve bench runs bit-true, on the
  RTL and on the final netlist, with mutants (29 of 30 caught; the survivor
  changes no signal in the RTL) and coverage in CI;
- constraints for the `func`, `off` and `shift` modes;
- the flow from synthesis to GDS in the project's own scripts: scan,
  floorplan, power grid, placement, clock tree with each macro clock pin
  trimmed to its own registers, repair on the global routes, detailed
  routing, a two-pass ECO stage on the routed database (repair-buffer
  chains, clock changes, weak drivers, sizing, useful skew, hold, antenna
  repair, incremental routing), stream-out, extraction and the hand-off
  views, all timed with sign-off's cell Liberty and corner capacitance;
- every sign-off group, in every mode and corner;
- the project's own checks, all ten, on run 20b's netlist and database
  (see the record).

Open, outside sign-off:

- the cell count: 72,137 against the limits file's 64,000;
- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 0.4% to 4.8% per block, an estimate from the
  model alone (run 1).

## Release 1.0

Release 1.0 is commit 61d50c7 with run 21, a whole `make signoff` from a
clean clone of that commit at 8 threads with `--record`: `SIGNOFF PASS`,
and the project's own checks after it. Run 21's databases equal run 20b's
byte for byte (its GDS and SPEF differ only in their date records), so the
figures above hold for it. `signoff run signoff/falcon_siso.toml --release`
then passed on run 21's results from the main checkout, where the locked
limits are compared, as it had on run 20b's.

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
| `make ci` | the test command: lock, design, bench, mutants and coverage beside the flow through placement, then the floorplan check beside `signoff run --early` on the placed database; it fails if any part fails |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run` in every mode and corner, then `scripts/own_checks.sh`; `ROUTE_ITERATIONS=N` stops the router after N + 1 rounds, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `tb/run.sh [RUN ...]` | builds the testbench once and runs all or the named runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `make place`, `cts`, `groute`, `route`, `final`, `gds` | the flow up to the named stage, into `build/falcon_siso/` |
| `make handoff` | GDS, abstract LEF, netlists with and without physical cells, UPF, SPEF, SDC by mode, and a late and an early Liberty timing model at each corner |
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
| `upf_final` | `scripts/check_upf.py` | the UPF against the final netlist with supplies: domains and their cells' rails, supply ports and nets, every always-on reader of a switched net a clamp, each clamp's enable, sense and supply |
| `upf_handoff` | `scripts/check_upf.py` | the same for the hand-off's UPF and netlists |
| `handoff` | `scripts/check_handoff.tcl` | a test top reads the abstract and each corner's timing models; every port's setup, hold and clock-to-output within 20 ps of the routed block, pins by shape, edge and layer, supply pins at the taps |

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
