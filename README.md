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

![Cells of run 18b by unit and domain, routing hidden](runs/r18b_units.png)

The picture shows run 18b's final placement: the always-on column and
strips (`u_aon`, teal) at the west edge and along the north and south edges,
the three rows of SRAM macros, and the switched units between them.

## Targets

Run 18b is the latest run with a whole sign-off: run 18, one `make signoff`
from a clean clone of main, restarted from the second ECO pass that
commit b528ceb adds. Its stages match b528ceb. Its record is
`runs/r18_weak_drivers.rst`, and `runs/signoff.csv` holds its figures.
Timing is at the slow corner in `func`, with 5% derate and the
specification's uncertainty, from sign-off unless the row names the flow.

| target | specification | run 18b | verdict |
|---|---|---|---|
| detector clock | 8.333 ns (120 MHz) | -0.35 ns, 25 of 16,292 endpoints (16 `u_bm_unit` term paths, 5 backward-array metric paths, 4 others); flow: -0.16 ns after the second ECO pass | open |
| bus clock | 13.333 ns (75 MHz) | met, with recovery from `hresetn` | pass |
| hold, every mode and corner | no negative slack | +0.135 ns worst | pass |
| macro clock lead | about 0.8 ns at slow | 0.671 to 0.965 ns per macro against its own capture registers (clock-tree check) | pass |
| port registers | within 0.5 ns of the mean arrival | 0.251 ns at slow (clock-tree check); sign-off's port skew 0.209 ns | pass |
| clock slew | at most 150 ps at typ | 88.1 ps | pass |
| slew and capacitance | kit limits | no pin over | pass |
| pass length | at most 1,200 cycles | 1,181 cycles (`FIGURE pass_cycles`, bench `workload`) | pass |
| block period (50 Mbit/s) | at most 4,915 cycles | 4,686 cycles (`FIGURE block_cycles`, bench `workload`) | pass |
| die area | at most 5,160,000 um2 | 5,153,458 um2, 4,514.4 x 1,141.6 um (aspect 3.95) | pass |
| cells | about 32,000 (limits file 64,000) | 72,137 synthesised cells at `SM_W` = 9 (sign-off accepts up to 96,000) | open |
| global route overflow | none | 0 | pass |
| routing | no violation | 0 violations | pass |
| antennas | no violation | none | pass |
| static IR drop | 1.6% in the limits file (2% at 1.25 x workload power) | 0.85% on the worst rail | pass |
| DRC (main deck), LVS | clean | clean, clean | pass |
| clock-domain crossings | every synchroniser clean | clean | pass |
| power | no limit | 191.5 mW at typ from the workload run (estimate: activity without cell delays) | |

## Status

The design is not signed off. Run 18b's sign-off ended `SIGNOFF FAIL`: 26
groups pass, setup on the detector clock (-0.35 ns) is open, and `antenna`
failed only on its pending row from run 18, which nothing fails under any
more and which is removed since.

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
  chains, clock changes, weak drivers, sizing, hold, antenna repair,
  incremental routing), stream-out, extraction and the hand-off views;
- in run 18b's sign-off: hold in every mode and corner, the bus clock,
  clock slew and skew, slew and capacitance, antennas, crossings, `rtl`,
  `equiv`, `gatesim`, `routing`, `ir`, `drc`, `lvs` and `macros`;
- the project's own checks, all ten, on run 18's and on run 18b's netlist
  and database (see the record).

Open, with its row and figure in `signoff/pending`:

- setup on `det_clk` (-0.35 ns, 25 endpoints). Three attempts (runs 16,
  17 and 18 with 18b) took it from -2.19 ns. The flow reads -0.16 ns on its
  own nominal extraction, and sign-off's maximum RC is that capacitance
  times 1.12, which the flow's repair does not yet allow for.

Also open, outside sign-off:

- the cell count: 72,137 against the limits file's 64,000;
- detection quality at `SM_W` = 9: the reference model's final-pass bit error
  rate on the nominal case is 0.4% to 4.8% per block, an estimate from the
  model alone (run 1).

Release 1.0 is not marked. The setup miss stays in `signoff/pending` after
three attempts, so closure may end there, but the release run (a whole
`make signoff` from a clean checkout of the release commit, then
`signoff run signoff/falcon_siso.toml --release`) has not been made.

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
