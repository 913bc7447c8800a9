# Cadair-FHTX

Cadair-FHTX is the transmit precoder of one 100 MHz fronthaul carrier. For
every tone it multiplies four layer samples by an 8x4 complex precoder,
interpolated across tones from per-subband weights, and sends eight
antenna-port samples to the framer in antenna-port order. It is one flat
block, `fhtx`, on ASAP7: about 55,000 cells and nine SRAM macros, with its
array on clk_core at 1.0 GHz and clk_div2 and clk_div4 divided on the block.

![placed layout](runs/fhtx_place.png)

The design is **not signed off**. The block is placed and meets setup at the
slow corner with ideal clocks; the clock tree, routing and the full
`signoff` run are the open work, listed below and in `signoff/pending`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput, back-to-back 273-PRB symbols | at least 734 samples per kcycle | 958 | bench `+test=workload` |
| ring read to corner-turn register | at most 12 core cycles | 9, asserted on every sample | every bench run |
| setup at SS, 0.63 V, 100 C, func | slack at least 0 | clk_core +78 ps, clk_div2 +399 ps, clk_div4 +1307 ps, ideal clocks | placement, `runs/first_placement.rst` |
| hold at SS and FF | slack at least 0 | SS +20 ps, FF -18 ps before the clock tree | placement |
| clock skew, within a clock and across crossings | at most 80 ps | open: no clock tree yet | |
| insertion delay | 350 ps clk_core, 420 ps divided | open: no clock tree yet | |
| SLVT share | at most 35% of cells | 0% at placement | placement |
| starting utilization | 53% | 52.5% | `make check-floorplan` |
| routing layers | M1 to M7 | M2 to M7 set in the flow | |
| static IR drop | 3% per rail | open: not routed | |
| cells | about 50,000 | 54,653 synthesized at N_CMUL = 4 (46,218 at N = 3) | `runs/size_n3_n4.rst` |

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

It runs `make ci`: the lock, design and bench checks of `signoff`, the flow
through placement with the floorplan check and its fault run, the crossing
relation check and its fault run, `signoff run --early` on the placed
database, and the four-state reset and clock-phase simulations with their
fault runs. `make place` alone takes about seven minutes on eight threads.
