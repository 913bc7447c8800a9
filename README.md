# Cadair-FHTX

Cadair-FHTX is the transmit precoder of one 100 MHz fronthaul carrier. For
every tone it multiplies four layer samples by an 8x4 complex precoder,
interpolated across tones from per-subband weights, and sends eight
antenna-port samples to the framer in antenna-port order. It is one flat
block, `fhtx`, on ASAP7: about 55,000 cells and nine SRAM macros, with its
array on clk_core at 1.0 GHz and clk_div2 and clk_div4 divided on the block.

This is version 2.1, a metal-only ECO on the tape-out base 2.0. It adds
`SWAP.DISARM`, with which a driver withdraws a swap arm before the next
symbol strobe, and `ID.VERSION` 3. Five spare cells of 2.0 are connected and
18 nets are routed again on M1 to M4, and every other wire, cell and layer of
2.0 is kept. Until a single `make signoff` on the release's content has
passed from an empty build folder, release 2.0 (commit 059b523,
`runs/release_2_0.rst`) is the signed-off release; `runs/release_2_1.rst`
records where 2.1 stands.

![routed layout](runs/fhtx_route.png)

## What changed since 2.0

- `SWAP` (0x008) takes a write bit `[1]` `DISARM`: a write with `DISARM`
  set and `ARM` clear clears `ARMED`, a strobe on the disarm's own edge still
  takes the arm from before that edge, and a disarm never withdraws a pending
  swap. `ID.VERSION` is 3 (`doc/interface.rst`, Slots and the swap and
  Requests that meet). The RTL, model, cases and testbench changes are the
  patches in `eco/` (`eco/series`), which `make eco-source` applies to a copy
  in `build/eco/src`; `rtl/` stays at the 2.0 freeze, so `make` still
  rebuilds the 2.0 database.
- The ECO (`flow/eco_metal.mk`) maps the change onto the nearest free spare
  cluster by query (`flow/eco_spare_patch.py`: a NOR2, two NAND2 and an AO22
  in cluster 41, an AO22 in cluster 42), proves the patched netlist against
  the resynthesized patched RTL before any route (`flow/eco_spare_prove.py`,
  with a fault run on three wrong copies), and routes the 18 patch nets in a
  session where every other net is special, so that no other wire can move
  (`flow/eco_spare_route.py`). The router's rule check on the result
  (`flow/eco_spare_check.tcl`) repeats the route with keep-outs where a new
  wire breaks a rule against a held one. The plan gives the patch table and
  the layers (plan, Release 2.1).
- `signoff/fhtx_eco.toml` (name `fhtx-eco`) signs 2.1 off with the locked
  limits, `[frozen]` from the 2.0 final database (ports, pins, pin order,
  outline, placement, base layers and clock tree kept, V4 to V9, M5 to M9 and
  Pad untouched) and goals of 0 cells added, removed, moved or resized and at
  most 18 nets rerouted. `make signoff` builds 2.0, compares its DEF and
  netlist with the released SHA-1 (`tests/cases/release_2_0.sha1`), builds
  2.1 on it and signs both configurations off.
- Review findings R26 to R29 of the timing ECO are fixed with the 2.0 final
  DEF and netlist byte for byte the released ones (`runs/eco_rounds.rst`).
  R25 changes the base's timing sessions and stays open until the next base.

## What 2.0 changed since 1.2

- The RTL of release 1.2 is the RTL freeze of 2.0: the `ERR_SAT` patches
  are applied to `rtl/`, the model, the cases and the testbench as ordinary
  changes. The function, the ports and the register map (with `ID`) are
  those of 1.2, and so are the outline, the keep-out, the pin shapes and the
  pin order. The view check compares the new abstract with the 1.2 abstract
  (`tests/cases/fhtx_release_1_2.lef`) and fails on any difference in pins,
  outline or obstructions.
- Spare cells for metal-only fixes: 834 cells in 44 clusters on a 24 um
  grid (1.57% of the logic cells), inserted after global placement by
  `flow/spare_cells.tcl` and found by the prefix `spare_`. Gates and ties
  are dont_touch, the 86 spare flops are leaves of their clock's tree and
  on no scan chain. The floorplan check counts them by kind and region and
  fails where a region has none (plan, Spare cells; `doc/integration.rst`).
- The clock tree is balanced on a clock wire model fitted to the extracted
  1.1 layout (15 ohm/um, 0.142 fF/um, in place of M5's 19.3 ohm/um and
  0.172 fF/um), and the core root's delay stages are chosen for the largest
  smallest margin to the insertion and crossing limits. No stage after
  routing adds or removes clock delay stages; the trim of 1.1 is off
  (plan, Release 2.0; `runs/clock_tree.rst`).
- The timing ECO after routing reroutes only the nets whose pins changed.
  The router had failed on earlier ECOs because the repair sessions ran the
  extractor on the database that it then read, and the extractor rewrites
  every wire; the repair now reads a SPEF extracted in a session of its own,
  and the route refuses an extracted database (`runs/eco_route.rst`).
- The ECO configuration of 1.2 (`signoff/fhtx_eco.toml`, `eco/`) stays in
  the release 1.2 commit. `make release-1.2` rebuilds that release.

## Targets and results

Figures come from the sign-off run of 22:50 on the 2.1 layout (`fhtx-eco`,
SIGNOFF PASS, 30 checks), which the ECO flow built on the clean 2.0 build of
commit 0073238. Rows whose run names 2.0 come from that clean build's own
`make signoff` (sign-off of 18:36 and the project scripts); the project
scripts have not yet run on a 2.1 layout of their own build (Clean build in
`runs/release_2_1.rst`). Slack, power and IR drop rest on the SRAM macros'
typical-only timing views and on the lock's assumed macro power, so they are
estimates (marked *est.*). The flow's own aims (plan, Release 2.0, Margins)
are given where they differ from the limit.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput, back-to-back 273-PRB symbols | at least 734 samples per kcycle | 958 | bench `+test=workload` |
| ring read to corner-turn register | at most 12 core cycles | 9, asserted on every sample | every bench run |
| setup at SS, 0.63 V, 100 C | slack at least 0 in both modes (aim 5 ps) | *est.* clk_core +12.8 ps in func, +5,939.0 ps in shift | sign-off 2.1, 22:50 |
| hold at SS and FF | slack at least 0 in both modes (aim 5 ps at FF) | *est.* SS +27.0 ps func, +19.8 ps shift; FF +5.8 ps func, +5.1 ps shift | sign-off 2.1, 22:50 |
| slew, capacitance, fanout | no miss | 0 misses; worst slew 302.7 ps (limit 320), capacitance 16.2 fF (limit 23.0) | sign-off 2.1, 22:50 |
| insertion at SS | 350 ps clk_core, 420 ps divided (aim 10 ps less) | latest sinks clk_core 342.0 ps (aim missed by 2.0 ps), clk_div2 388.1 ps, clk_div4 393.0 ps | clock tree check of 2.0, 18:58 |
| skew within each clock and across crossings | 80 ps (aim 70 ps) | 43.5, 50.9, 45.9 ps at SS; crossing pairs at most 65.1 ps; scan_clk 54.9 ps at SS, 66.4 ps at FF | clock tree check of 2.0, 18:58 |
| clock delay stages after routing | none added or removed | none; the ECO added data-path buffers only | `5_eco.rpt` |
| input and output budgets | as specified, on clk_div2 | met; port skew at most 44.0 ps (limit 100) | sign-off 2.1, 22:50 |
| SLVT share | at most 35% of cells | 2.10% | Vt share check of 2.0 |
| starting utilization | 53% | 52.7% at the fixed outline, spares included | `make check-floorplan` |
| spare cells | 1 to 2% of the cells, in every region | 834 (1.57%), 5 in use from 2.1, 44 clusters, every gate and tie kind in each of the 11 regions, 86 flops on the three clock trees | floorplan check |
| die area (lock goal) | at most 36,900 um2 | 36,891 um2 (235.17 x 156.87 um), pins and outline those of 1.2 | sign-off goals; view check |
| timing ECO of 2.0 | reroute only changed nets | 2 rounds: 79 buffers, 23 resized cells, 213 nets rerouted, 0 router violations | `5_eco.rpt` |
| metal-only ECO of 2.1 | no cell added, removed, moved or resized; at most 18 nets rerouted | 0, 0, 0, 0; 18 nets on M1 to M4, every other wire held; 5 spares used, every kind still free in every region | sign-off 2.1 frozen and goals, 22:50; `make check-floorplan-final` |
| scan chains | every chain shifts | all 16 chains | scan shift of the 2.0 final netlist |
| routing layers | M1 to M7 | signals on M2 to M7, supply straps on M7 | sign-off routing, 18:36 |
| static IR drop | 3% per rail | *est.* VDD 2.26% (15.8 mV) at u_ingress_rf0, VSS 1.98% | sign-off 2.1, 22:50 |
| power | none | *est.* 83.3 mW at TT on the workload | sign-off 2.1, 22:50 |
| DRC, LVS, equivalence, RTL match | clean | pass | sign-off 2.1, 22:50 |
| cells | about 50,000 | 54,415 synthesized for 2.0 (51,190 logic cells); the patched RTL resynthesizes to 54,361 | sign-off size, 18:36 |

## Open items and weaknesses

Nothing stands in `signoff/pending`. What follows is known and not closed.

- Release 2.1 reads SIGNOFF PASS and passes its release run on the layout
  that the ECO flow built on the clean 2.0 build of commit 0073238. A `make
  signoff` from an empty build folder passed (22:03 to 01:55, both
  configurations SIGNOFF PASS, every script), but its checkout was brought
  forward twice during the run (bench patch, views, documents), so 2.0 stays
  the signed-off release until one invocation on one commit has passed
  (`runs/release_2_1.rst`, Clean build).
- The router keeps no corner spacing to the held wires, which it sees as
  special shapes, and no non-default spacing to the held clock trunks. The
  router's own rule check after the route and a keep-out at each marker
  repair the first; the route fails on the second, which did not occur (the
  closest new wire is 11.6 um from a trunk). The first route attempt of 2.1
  always leaves the same two corner misses, so the route runs twice.

- The latest clk_core sink at SS is 342.0 ps, 2.0 ps over the flow's aim of
  340 ps and 8.0 ps under the limit. The core root's delay stages come in
  steps of about 15 ps, and the balance took the step with the larger
  smallest margin; a finer last stage is not in the flow.
- The clock estimate is fitted to release 1.1's routed trees and reaches
  the trees' upper nets only (design review R19, R20). It predicted the
  routed latest core sink within 0.2 ps and the worst crossing pair within
  2.5 ps, but single clock pairs and the scan_clk spread at FF in mode
  shift (92.4 ps on the estimate, 66.4 ps routed) err more.
- A divided root buffer goes into the balance without a margin test (R21),
  and the DRT-1231 retry releases only nets that still have a wire (R23).
  Neither occurred on this layout.
- The ECO rounds have one open review finding (`doc/design_review.rst`,
  R25). From round 2 on, a net that an earlier session of the round changed
  is timed on its pins' load alone (27.7 ps optimistic on one path of this
  layout, whose slack stayed over 690 ps). The checks after each route judge
  the result.
- Spare flops are on no scan chain, so a fix that uses one adds a flop that
  the tester cannot reach and must list it.
- The ECO's route keeps every other wire, but the router still passes over
  the whole die: a round's route took 13 to 16 minutes on eight threads.
- Slack, power and IR drop rest on the SRAM macros' typical-only timing
  views (with a 10% derate) and on the lock's assumed macro power, so they
  are estimates; the table marks them.
- Two mutants survive in control logic, both reasoned to be unobservable at
  the ports: an inverted `group_swap` register whose inversions cancel at
  its only use, and the phase of the configuration capture, which the core
  reads 16 cycles later.
- The lock takes all seven 256x128 macros at 4 mW, 6 mW above the
  specification's 2 mW for the three that are not on clk_core; the IR figure
  is pessimistic by that much.
- The SDC view check times the frozen constraints in openroad on the routed
  database, because on the netlist alone their mean-arrival helper counts the
  macros' clock pins among the registers. Its plain-STA session hides the
  sign-off install under an empty mount, which needs mount-namespace rights.
- `duplicates` lists repeated code: the flow's balance
  (`flow/clock_tree_procs.tcl`) finds the crossing register pairs as the
  clock tree check (`signoff/checks/clock_tree.tcl`) does, kept apart so
  that the check shares no code with the flow that it judges; the view
  check's fault runs repeat one recipe shape, and so do its two pin loops
  over the database and the release 1.2 abstract; two stretches of the
  testbench repeat, as in 1.2; the 2.1 route script decodes a wire in two
  places, once to hold it and once to copy it.

## Hand-off views

`make views` builds them from the final database into `build/views`:
`fhtx.gds`, the abstract `fhtx.lef`, Liberty models `fhtx_slow.lib` (SS) and
`fhtx_fast.lib` (FF), the netlist `fhtx.v`, SPEF at each corner and the
constraints of both modes at each corner (`fhtx_func_slow.sdc`,
`fhtx_func_fast.sdc`, `fhtx_shift_slow.sdc`, `fhtx_shift_fast.sdc`). The LEF,
both Liberty models and the four SDC files are committed in `views/`, and
the sign-off run compares them with the ones just built. The 2.0 abstract is
byte for byte that of release 1.2. `make check-views` compares every port's
setup, hold and clock-to-output in the models with timing of the routed
block, checks the abstract against the database and against the release
1.2 abstract (`tests/cases/fhtx_release_1_2.lef`), and times each SDC file
in a plain `sta` session against the frozen constraints. Each Liberty model
is written in a session of its own with only its corner's libraries loaded,
from constraints without `set_driving_cell`. `doc/integration.rst` says how
to read them.

## RTL freeze

The RTL is frozen at the commit whose message starts "RTL freeze 2.0", which
applied release 1.2's patches. Before it, one change was made after the
first freeze, with its reason in the plan's RTL freeze section: the phase
rings and the Booth and adder functions each stand in one place.

## Release 1.2

Release 1.2 was signed off at commit 04fbdcf. `make release-1.2` checks that
commit out as a git worktree in `build/release-1.2`, or reuses one already
there at that commit, and runs the commit's own `make signoff` inside it,
which rebuilds the 1.1 database, the `ERR_SAT` ECO and the views and signs
both of its configurations off. It takes several hours and is not part of
CI. In a clean clone of commit 0073238 with an empty build folder it ran in
one invocation from 16:02 to 19:47 (exit 0, beside the 2.0 clean build,
`runs/release_2_0.rst`): the commit's `make signoff` read SIGNOFF PASS for
`fhtx` (28 checks) and `fhtx-eco` (30 checks, its views equal to the
committed ones), every script of that commit passed, and the 1.1 route
database has the released SHA-1 (0b8d510c...).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file macro's simulation model |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, bit-exact Python model, the vectors that `model/gen_cases.py` generates, and the release 1.2 abstract that the view check compares with |
| `constraints/` | SDC for modes func and shift, and the crossing-relation check |
| `flow/`, `Makefile` | OpenROAD-flow-scripts settings and the project's hook scripts, one make target per stage, the timing ECO, the views, and `make release-1.2` |
| `tests/scan/`, `tests/sim/`, `tests/views/` | scan shift simulation, four-state reset and clock-phase simulations, view checks |
| `signoff/` | the sign-off configuration (`fhtx.toml`), the locked limits, the project's own checks |
| `views/` | the committed hand-off views |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, Python 3 and GNU patch (for the ECO sources and `make release-1.2`), all as installed on the build
machine. Only SIGNOFF PASS from `signoff run` signs a configuration off.

## Test command

    bash .ci/run

It runs `make ci`: the lock, design and bench checks of `signoff` on the
2.0 configuration, the same with coverage and mutants on the patched copy of
2.1 (`signoff/fhtx_eco.toml`), the flow through placement with the floorplan
check and its two fault runs (a moved macro, spares removed), the crossing
relation check and its fault run, the timing ECO's round cases
(`make check-eco-rounds`), `signoff run --early` on the placed database, and
the four-state reset and clock-phase simulations with their fault runs. It
took 13.4 minutes (805 s) in a clean clone of commit 73345d8 with an empty
HOME, with the function runs of both configurations in the background
beside the placement, while a `make signoff` ran on the same machine.

`make signoff` builds 2.0 to GDS with its timing ECO, compares its DEF and
netlist with the released ones, builds the 2.1 ECO on it and the views of
2.1, then runs the `signoff` command on both configurations and the
project's own scripts on the 2.1 netlist and layout: the ECO proof's fault
run, scan shift through every chain, four-state reset, clock phase on the
RTL and on the netlist with SDF at SS and FF, clock tree in both modes, Vt
share, floorplan and spare cells on the placed and the final database,
crossing relations and the view checks, each with its fault run.
`make clock-wire-model` repeats the clock wire measurement and fit on a
routed layout.
