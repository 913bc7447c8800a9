# Cadair-FHTX

Cadair-FHTX is the transmit precoder of one 100 MHz fronthaul carrier. For
every tone it multiplies four layer samples by an 8x4 complex precoder,
interpolated across tones from per-subband weights, and sends eight
antenna-port samples to the framer in antenna-port order. It is one flat
block, `fhtx`, on ASAP7: about 55,000 cells and nine SRAM macros, with its
array on clk_core at 1.0 GHz and clk_div2 and clk_div4 divided on the block.
This is version 1.1. `make signoff` in a clean checkout (commit 1ea2939)
builds it, and the signoff command reads **SIGNOFF PASS** on that layout
(run of 20:13 with `--record`, `runs/release_1_1.rst`); every project script
passes. No item
is open in `signoff/pending`; the weaknesses that remain are listed below.

![routed layout](runs/fhtx_route.png)

## Targets and results

Layout figures come from the layout that `make signoff` built in a clean
checkout of commit 1ea2939 (its routed database byte for byte the same as
that of the development build, `runs/release_1_1.rst`) and from the sign-off
run on it (`signoff run signoff/fhtx.toml --record`, run of 20:13); clock figures
from `signoff/checks/clock_tree.tcl` on the same layout at SS without the OCV
derates; bench figures from `signoff run --only bench`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput, back-to-back 273-PRB symbols | at least 734 samples per kcycle | 958 | bench `+test=workload` |
| ring read to corner-turn register | at most 12 core cycles | 9, asserted on every sample | every bench run |
| setup at SS, 0.63 V, 100 C | slack at least 0 in both modes | clk_core +20.5 ps in func, +5,985 ps in shift | sign-off |
| hold at SS and FF | slack at least 0 in both modes | SS +27.6 ps func, +17.2 ps shift; FF +5.4 ps func, +5.2 ps shift | sign-off |
| skew within each clock | at most 80 ps | 41.3, 45.3, 33.3 ps at SS (clk_core, clk_div2, clk_div4); scan_clk 61.8 ps in shift (48.4 TT, 58.1 FF) | clock tree check |
| skew between launch and capture of every crossing | at most 80 ps | at most 67.5 ps at SS (846 register pairs) | clock tree check |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 331.3 ps at SS (mean 317.4); clk_div2 380.0, clk_div4 384.0 ps | clock tree check |
| slew, capacitance, fanout | no miss | none at any corner or mode | sign-off |
| input and output budgets | as specified, on clk_div2 | met | sign-off |
| SLVT share | at most 35% of cells | 2.14% | Vt share check |
| starting utilization | 53% | 52.4% at the fixed outline | `make check-floorplan` |
| die area (lock goal) | at most 36,900 um2 | 36,891 um2 (235.17 x 156.87 um) | sign-off goals |
| routing layers | M1 to M7 | signals on M2 to M7, supply straps on M7 | sign-off routing |
| static IR drop | 3% per rail | VDD 2.26% (15.8 mV) at u_ingress_rf0, VSS 1.79% (83.3 mW at TT, macros at the lock's power) | sign-off |
| DRC, LVS, equivalence, RTL match | clean | 0 router and deck violations; LVS, equivalence and RTL comparison pass | sign-off |
| cells | about 50,000 | 54,289 synthesized at N_CMUL = 4 | sign-off size |

## Open items and weaknesses

Nothing stands in `signoff/pending`. What follows is known and not closed.

- The clock tree meets its limits through the ECO stage's trim
  (`flow/eco_clock.tcl`, `runs/clock_tree.rst`), which takes delay stages
  out of the chains that the CTS stage built on the placement estimate. The
  CTS balance itself still works on that estimate, which reads the divided
  trees up to 31 ps further behind the core tree than extraction. The trim
  trades crossing margin for insertion margin: the crossing pairs reach
  67.5 ps of 80 and the latest clk_core sink 331.3 ps of 350.
- Hold at FF keeps about 5 ps in both modes; the ECO repairs to a 5 ps margin
  and its route moves slack by up to about 5 ps.
- Two mutants survive in control logic, both reasoned to be unobservable at
  the ports: an inverted `group_swap` register whose inversions cancel at its
  only use, and the phase of the configuration capture, which the core reads
  16 cycles later.
- The lock takes all seven 256x128 macros at 4 mW, 6 mW above the
  specification's 2 mW for the three that are not on clk_core; the IR figure
  is pessimistic by that much, and the grid closes against it.
- A weight-path soft reset with a swap tag already in the ring has no
  directed test.
- The crossing pairs of the clock tree check are computed a second time by
  the ECO's trim to predict them (`flow/eco_clock_procs.tcl`); the two
  loops over the fan-in of each crossing endpoint repeat seven lines.
- Flow session headers (libraries, database, legalization) repeat in the
  CTS-stage scripts; they were not merged, because that would change the
  stage keys of the released layout.

## Hand-off views

`make views` builds them from the final database into `build/views`:
`fhtx.gds`, the abstract `fhtx.lef`, Liberty models `fhtx_slow.lib` (SS) and
`fhtx_fast.lib` (FF), the netlist `fhtx.v`, SPEF at each corner and the
constraints of both modes. The LEF, both Liberty models and both SDC files
are committed in `views/`, and sign-off compares them with the ones just
built. `make check-views` compares every port's setup, hold and
clock-to-output in the models with timing of the routed block, and checks
the abstract. `doc/integration.rst` says how to read them.

## RTL freeze

The RTL is frozen at the commit whose message starts "RTL freeze". One change
has been made since, with its reason in the plan's RTL freeze section: the
phase rings and the Booth and adder functions each stand in one place.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file macro's simulation model |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, bit-exact Python model, and the vectors that `model/gen_cases.py` generates |
| `constraints/` | SDC for modes func and shift, and the crossing-relation check |
| `flow/`, `Makefile` | OpenROAD-flow-scripts settings and the project's hook scripts, one make target per stage, the ECO stage and the views |
| `tests/scan/`, `tests/sim/`, `tests/views/` | scan shift simulation, four-state reset and clock-phase simulations, view checks |
| `signoff/` | sign-off configuration, the locked limits, the open items and the project's own checks |
| `views/` | the committed hand-off views |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog and Python 3, all as installed on the build machine. Only
SIGNOFF PASS from `signoff run signoff/fhtx.toml` signs the design off.

## Test command

    bash .ci/run

It runs `make ci`: the lock, design, bench, coverage and mutant checks of
`signoff`, the flow through placement with the floorplan check and its fault
run, the crossing relation check and its fault run, `signoff run --early` on
the placed database, and the four-state reset and clock-phase simulations
with their fault runs. It took 15 minutes in a clean clone on four threads.

`make signoff` builds everything to GDS, the ECO and the views, then runs the
`signoff` command and the project's own scripts: scan shift through every
chain, four-state reset, clock phase on the RTL and on the netlist with SDF
at SS and FF, clock tree, Vt share, floorplan, crossing relations and the
view checks, each with its fault run. In a clean checkout it took about three hours on eight
threads.
