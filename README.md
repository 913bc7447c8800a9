# Cadair-FHTX

Cadair-FHTX is the transmit precoder of one 100 MHz fronthaul carrier. For
every tone it multiplies four layer samples by an 8x4 complex precoder,
interpolated across tones from per-subband weights, and sends eight
antenna-port samples to the framer in antenna-port order. It is one flat
block, `fhtx`, on ASAP7: about 55,000 cells and nine SRAM macros, with its
array on clk_core at 1.0 GHz and clk_div2 and clk_div4 divided on the block.

![routed layout](runs/fhtx_route.png)

The design is **not signed off**. The block is routed and streamed with no
router violation, LVS and equivalence pass, and setup passes at every corner
in both modes. The open items are listed below and in `signoff/pending`;
the RTL is frozen at the commit that the section RTL freeze names.

## Targets and results

Figures on the routed layout come from the first routed run
(`runs/first_layout.rst`) and the first full sign-off run on it
(`runs/first_signoff.rst`); bench figures from `signoff run --only bench`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput, back-to-back 273-PRB symbols | at least 734 samples per kcycle | 958 | bench `+test=workload` |
| ring read to corner-turn register | at most 12 core cycles | 9, asserted on every sample | every bench run |
| setup at SS, 0.63 V, 100 C | slack at least 0 in both modes | met; clk_core +30.7 ps in func | first sign-off run |
| hold at SS and FF | slack at least 0 | func met; shift misses by 0.27 ps at one endpoint at FF | first sign-off run |
| skew within each clock | at most 80 ps | 74.9, 34.1, 69.8 ps at SS (clk_core, clk_div2, clk_div4); scan_clk 137 ps in shift | `signoff/checks` clock tree |
| skew between launch and capture of every crossing | at most 80 ps | at most 62.6 ps at SS, 55.1 at TT, 51.6 at FF | `signoff/checks` clock tree |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 356.7 ps at SS (one ungated stop-control flop), clk_div2 377 ps, clk_div4 389 ps | `signoff/checks` clock tree |
| SLVT share | at most 35% of cells | 0.20% | `signoff/checks` vt share |
| starting utilization | 53% | 52.4% | `make check-floorplan` |
| routing layers | M1 to M7 | signals on M2 to M7, supply straps to M7 | sign-off routing check |
| static IR drop | 3% per rail | VDD 10.7%, VSS 6.1% at the ingress register files (82.7 mW at TT) | first sign-off run |
| cells | about 50,000 | 54,653 synthesized at N_CMUL = 4 (46,218 at N = 3) | `runs/size_n3_n4.rst` |

## Open items

Each stands in `signoff/pending` with its figure, and `runs/first_signoff.rst`
gives the diagnosis.

- The routed layout was synthesized from a working-tree snapshot between two
  RTL commits, so `rtl` fails on the weight receiver. `make signoff` rebuilds
  the layout from the frozen RTL; that rebuild has not been run.
- Static IR drop is 10.7% on VDD and 6.1% on VSS against 3%, at the ingress
  register files. The grid has not been reworked.
- `scan_en` has no buffer tree in this layout (5,719 slew misses), and
  `scan_clk` and `scan_in[0]` have no port buffer. The flow now adds both; the
  run that has them (`tree2`) is built through the clock tree only.
- One shift-mode hold miss of 0.27 ps and a clk_core insertion of 356.7 ps
  (limit 350), both at the ungated stop-control flops, and scan_clk skew of
  137 ps in mode shift.
- Two mutants survive in control logic, both reasoned to be unobservable at
  the ports within the specification: an inverted `group_swap` register whose
  inversions cancel at its only use, and the phase of the configuration
  capture, which the core reads 16 cycles later.
- The interpolator's and the lane array's one-hot phase rings are the same
  24 lines twice, and the lane and interpolator share one adder function
  written twice; `duplicates` lists both.
- The lock takes all seven 256x128 macros at 4 mW, 6 mW above the
  specification's 2 mW for the three that are not on clk_core, so the IR
  figure is pessimistic by that much.

## RTL freeze

The RTL is frozen at the commit whose message starts "RTL freeze". After it an
RTL change needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file macro's simulation model |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, bit-exact Python model, and the vectors that `model/gen_cases.py` generates |
| `constraints/` | SDC for modes func and shift, and the crossing-relation check |
| `flow/`, `Makefile` | OpenROAD-flow-scripts settings and the project's hook scripts, one make target per stage |
| `tests/scan/`, `tests/sim/` | scan shift simulation, four-state reset and clock-phase simulations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification (`plan.rst`), interface, design review |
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
with their fault runs. It took 14 minutes in a clean clone on four threads.
`make signoff` rebuilds everything to GDS and the views and runs the whole
`signoff` and the project's own scripts; it takes hours, and has not yet been
run end to end from a clean checkout.
