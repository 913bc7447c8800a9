# Cadair-FHTX

Cadair-FHTX is the transmit precoder of one 100 MHz fronthaul carrier. For
every tone it multiplies four layer samples by an 8x4 complex precoder,
interpolated across tones from per-subband weights, and sends eight
antenna-port samples to the framer in antenna-port order. It is one flat
block, `fhtx`, on ASAP7: about 55,000 cells and nine SRAM macros, with its
array on clk_core at 1.0 GHz and clk_div2 and clk_div4 divided on the block.

This is version 1.2. It adds the clipped-sample counter `ERR_SAT` as a
functional ECO on the signed-off 1.1 database, whose RTL and scripts stay
frozen. Both configurations read SIGNOFF PASS: the ECO's
(`signoff run signoff/fhtx_eco.toml`, run of 05:09 on commit 051cb25, 30
checks) and 1.1's on the 1.1 database (`signoff run signoff/fhtx.toml`, run
of 04:41, 29 checks), and the release run of the ECO configuration
(`signoff run signoff/fhtx_eco.toml --release`, 05:23, 31 checks) read
SIGNOFF PASS with nothing open. Nothing stands in `signoff/pending`;
`runs/release_1_2.rst` has the runs and what is open.

![routed layout](runs/fhtx_route.png)

## What changed since 1.1

- `ERR_SAT` (0x03C) counts antenna samples that `sat16` clips, and `ID`
  reads `VERSION` 2 (`doc/interface.rst`, Clipped samples; plan section
  Release 1.2). The count crosses from clk_core to the register file with
  the project's `xo_` scheme and its phase-rule assertion, so the frozen
  constraints apply to it unchanged.
- The change is three patches in `eco/` (RTL, then model, cases and
  testbench), applied by `make eco-source` to a copy under `build/eco/src`.
  `rtl/` and the flow scripts of 1.1 are untouched, and `make` still builds
  the 1.1 database.
- `make eco-final` synthesizes the patched RTL with the release's settings
  and patches the 1.1 final database with the changed cones
  (`flow/eco_patch.py`): nets that the database already has are found by
  structure, or by function with a Yosys proof, and only the rest is copied.
  New cells are legalized with every start cell locked, and only the touched
  nets are routed. `runs/eco_err_sat.rst` has the figures.
- The testbench compares `ERR_SAT` with the model after every frame of every
  run, with directed runs for saturation at 0xFFFF, a clear meeting an
  increment and a read and a clear at the end of each reset. The main bench
  gained the missing test of a weight-path soft reset with a swap tag in the
  ring (`+test=swapreset`), which passes on the 1.1 RTL.
- The floorplan check follows the clock tree's buffers from `clk_core` and
  the root gate, so that it reads a routed database too; `make signoff`
  runs it on the ECO's, with a fault run that also hangs a plain flop on
  clk_div2.
- The hand-off views are built from the ECO's database; the abstract is
  unchanged, the Liberty models and SDC files follow the new clock arrivals.
- The hand-off SDC files read in a plain STA session: `make views` writes
  them per mode and corner from the routed database, with each port budget's
  reference register written out (`flow/views_sdc.tcl`), and the view check
  times them against the frozen constraints.

## Targets and results

Figures of release 1.2 come from the ECO's layout: the sign-off run of 05:09
(commit 051cb25) and the project scripts named in the table, run on the same
layout. Figures of release 1.1 are marked 1.1. Slack, power and IR drop rest
on the SRAM macros' typical-only timing views and on the lock's assumed
macro power, so they are estimates (marked *est.*).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput, back-to-back 273-PRB symbols | at least 734 samples per kcycle | 958 | bench `+test=workload`, both configurations |
| ring read to corner-turn register | at most 12 core cycles | 9, asserted on every sample | every bench run |
| setup at SS, 0.63 V, 100 C | slack at least 0 in both modes | *est.* clk_core +20.8 ps in func, +5,985 ps in shift | sign-off, 05:09 |
| hold at SS and FF | slack at least 0 in both modes | *est.* SS +27.7 ps func, +16.2 ps shift; FF +5.3 ps func, +1.1 ps shift | sign-off, 05:09 |
| slew, capacitance, fanout | no miss | 0 misses; worst slew 294.1 ps (limit 320), capacitance 16.0 fF (limit 23.0) | sign-off, 05:09 |
| skew, insertion, crossing pairs | 80 ps; 350 and 420 ps | skew 41.3, 60.7, 33.1 ps at SS; latest sinks clk_core 331.8 ps, clk_div2 395.7 ps, clk_div4 384.4 ps; crossing pairs at most 77.4 ps | clock tree check on the ECO, 04:50 |
| input and output budgets | as specified, on clk_div2 | met; port skew at most 30.1 ps (clk_div2, limit 100) | sign-off, 05:09 |
| SLVT share | at most 35% of cells | 2.13% | Vt share check on the ECO, 04:50 |
| starting utilization | 53% | 52.4% at the fixed outline, kept by the ECO | `make check-floorplan` |
| die area (lock goal) | at most 36,900 um2 | 36,891 um2 (235.17 x 156.87 um) | sign-off goals, 05:09 |
| ECO cells added (plan estimate 500) | at most 1,000 | 443 (424 patch, 19 repair) | sign-off goals, 05:09 |
| ECO start cells moved | 0 | 0; 236 gates removed and 20 new clock sinks, listed under the `[frozen]` exceptions | sign-off frozen and goals, 05:09 |
| nets rerouted by the ECO | as few as the change needs | 1,018 of 58,753 | sign-off frozen, 05:09 |
| scan chains | every chain shifts | all 16 chains | scan shift of the ECO netlist, 04:41 |
| routing layers | M1 to M7 | signals on M2 to M7, supply straps on M7 | sign-off routing, 05:09 |
| static IR drop | 3% per rail | *est.* VDD 2.26% (15.8 mV) at u_ingress_rf0, VSS 1.79% | sign-off, 05:09 |
| power | none | *est.* 83.4 mW at TT on the workload | sign-off, 05:09 |
| DRC, LVS, equivalence, RTL match | clean | pass | sign-off, 05:09 |
| cells | about 50,000 | 54,415 synthesized from the patched RTL (1.1: 54,289) | sign-off size, 05:09 |

## Open items and weaknesses

Nothing stands in `signoff/pending`. What follows is known and not closed.

- Hold in mode shift at FF keeps 1.1 ps (`scan_in[12]` to
  `u_regfile/err_swap_count[2]`, the flop after which the chain takes the
  new counter bits), under the ECO stage's own margin of 5 ps and above
  sign-off's zero. The ECO's repair runs before its one route, on placement
  estimates for the changed nets; a second incremental route on a database
  whose wires the extractor or the router had written stopped in pin
  access, so the flow routes once (`runs/eco_err_sat.rst`).
- The new counter's flops hang on existing leaf nets: the latest clk_div2
  sink is now one of them, and the worst crossing pair rose from 67.5 to
  77.4 ps against the limit of 80 ps.
- Slack, power and IR drop rest on the SRAM macros' typical-only timing
  views (with a 10% derate) and on the lock's assumed macro power, so they
  are estimates; the table marks them.
- The functional matching of `flow/eco_patch.py` takes a database net only
  after a Yosys proof; nets that no proof covers are copied. The register
  file's read multiplexer was rebuilt (404 cells added, 235 removed), since
  synthesis split it differently around the new input.
- `flow/eco_release_nets.txt` names the one pin of the 1.1 database that the
  router reports without an access point; another start database may need
  another list, which the route script's retry finds.
- The clock tree meets its limits through the 1.1 ECO stage's trim, which
  takes delay stages out of the chains that the CTS stage built on the
  placement estimate; the trim trades crossing margin for insertion margin.
- Two mutants survive in control logic, both reasoned to be unobservable at
  the ports: an inverted `group_swap` register whose inversions cancel at
  its only use, and the phase of the configuration capture, which the core
  reads 16 cycles later. A third, the read data register loading on every
  cycle, is now caught by a held read of a counting register.
- The lock takes all seven 256x128 macros at 4 mW, 6 mW above the
  specification's 2 mW for the three that are not on clk_core; the IR figure
  is pessimistic by that much.
- The SDC view check times the frozen constraints in openroad on the routed
  database, because on the netlist alone their mean-arrival helper counts the
  macros' clock pins among the registers. Its plain-STA session hides the
  sign-off install under an empty mount, which needs mount-namespace rights.
- `duplicates` lists repeated code: the functional ECO's scripts repeat the
  legalization and changed-net steps of the frozen `flow/eco.tcl`, and
  `flow/eco_function.tcl` and `flow/eco_function_repair.tcl` share one such
  block; the SDC view check repeats the Liberty check's session header; two
  six-line stretches of the testbench repeat; the crossing pairs of the
  clock tree check are computed a second time by the 1.1 ECO's trim
  (`flow/eco_clock_procs.tcl`), and flow session headers repeat in the
  CTS-stage scripts. Merging the flow scripts would change the stage keys of
  the released layout or of the ECO.

## Hand-off views

`make views` builds them from the ECO's final database into `build/views`:
`fhtx.gds`, the abstract `fhtx.lef`, Liberty models `fhtx_slow.lib` (SS) and
`fhtx_fast.lib` (FF), the netlist `fhtx.v`, SPEF at each corner and the
constraints of both modes at each corner (`fhtx_func_slow.sdc`,
`fhtx_func_fast.sdc`, `fhtx_shift_slow.sdc`, `fhtx_shift_fast.sdc`). The LEF,
both Liberty models and the four SDC files are committed in `views/`, and
the sign-off run of the ECO configuration compares them with the ones just
built. `make check-views` compares every port's setup, hold and
clock-to-output in the models with timing of the routed block, checks the
abstract, and times each SDC file in a plain `sta` session against the
frozen constraints. Each Liberty model is written in a session of its own
with only its corner's libraries loaded, from constraints without
`set_driving_cell`. `doc/integration.rst` says how to read them.

## RTL freeze

The RTL is frozen at the commit whose message starts "RTL freeze". One change
has been made since in `rtl/`, with its reason in the plan's RTL freeze
section: the phase rings and the Booth and adder functions each stand in one
place. Release 1.2's change is made only as patches in `eco/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file; `rtl/macros/` holds the register-file macro's simulation model |
| `eco/` | the patches of release 1.2, in the order of `eco/series`, and the design file of the patched copy |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, bit-exact Python model, and the vectors that `model/gen_cases.py` generates |
| `constraints/` | SDC for modes func and shift, and the crossing-relation check |
| `flow/`, `Makefile` | OpenROAD-flow-scripts settings and the project's hook scripts, one make target per stage, the ECO stages and the views |
| `tests/scan/`, `tests/sim/`, `tests/views/` | scan shift simulation, four-state reset and clock-phase simulations, view checks |
| `signoff/` | sign-off configurations of 1.1 (`fhtx.toml`) and of the ECO (`fhtx_eco.toml`), the locked limits, the project's own checks |
| `views/` | the committed hand-off views |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, GNU patch and Python 3, all as installed on the build
machine. Only SIGNOFF PASS from `signoff run` signs a configuration off.

## Test command

    bash .ci/run

It runs `make ci`: the lock, design and bench checks of `signoff` on both
configurations, coverage and mutants on the patched sources of release 1.2,
the flow through placement with the floorplan check and its fault run, the
crossing relation check and its fault run, `signoff run --early` on the
placed database, and the four-state reset and clock-phase simulations with
their fault runs. It took 18 minutes in a clean clone of commit 0af9715 with an empty
HOME, with a layout run beside it.

`make signoff` builds both databases to GDS, the ECO and the views, then runs
the `signoff` command on both configurations and the project's own scripts
on the ECO's netlist and layout: scan shift through every chain, four-state
reset, clock phase on the RTL and on the netlist with SDF at SS and FF,
clock tree in both modes, Vt share, floorplan, crossing relations and the
view checks, each with its fault run.
In a clean clone with an empty build folder it passed (commit 0af9715, 88
minutes for its last invocation, which reused the 1.1 stages and the ECO's
synthesis and patch built by the first; `runs/release_1_2.rst`).
