# Cadair-FHTX

Cadair-FHTX is the transmit precoder of one 100 MHz fronthaul carrier. For
every tone it multiplies four layer samples by an 8x4 complex precoder,
interpolated across tones from per-subband weights, and sends eight
antenna-port samples to the framer in antenna-port order. It is one flat
block, `fhtx`, on ASAP7: about 55,000 cells and nine SRAM macros, with its
array on clk_core at 1.0 GHz and clk_div2 and clk_div4 divided on the block.

This is version 2.2. It mends three faults of release 2.1 in the RTL and
lays the block out again from it: each frame now uses the `NPRB` and `SHIFT`
of its first tone throughout, `SWAP.FULL` and the weight stream hold follow
the configured subband count, and a clock stop request during a soft reset
of the weight path is no longer forgotten. The swap disarm of 2.1 (`SWAP`
bit 1, `ID.VERSION` 3) is part of `rtl/`, and the register map, the ports
and `ID` are those of 2.1. `runs/release_2_2.rst` records the tests, the
layout and its sign-off.

Release 2.2 is signed off. `make signoff` gave SIGNOFF PASS (29 checks) and
every project script passed, and the release run (`signoff run
signoff/fhtx.toml --release`) gave SIGNOFF PASS with 30 checks, lock and
record included. `make signoff` in a clean clone of 957e720 with an empty
build folder then ran the whole chain in one invocation, from synthesis to
the scripts (23:25 to 01:10, exit 0), with a layout equal to the signed-off
one (`runs/release_2_2.rst`, Sign-off of the release). Later commits change
only comments and documents. The slot-fill mend of the review (design review
R36 to R41, tests `slotrace`, `slotpacket`, `flipstrobe` and `headeredge`)
is part of it. Release 2.1 (commit bebc883, `make release-2.1`,
`runs/release_2_1.rst`) stays buildable.

![routed layout](runs/fhtx_route.png)

## What changed since 2.1

- A frame takes `NPRB` and `SHIFT` on the clk_div4 edge that accepts its
  first tone, and its length, sections, `m_egress_tuser`, interpolation and
  shift all follow them. The grid port sends the last subband and the shift
  with the frame's first ring entry, and the scheduler keeps them in a queue
  of eight frames (plan, Release 2.2). A `CONFIG` write while a frame is in
  flight acts from the next frame (interface, Register file).
- The next slot is full when subbands 0 to S - 1 of the current `CONFIG`
  are written. A write that changes S judges the mask again from the third
  clk_div2 edge, except while a swap is pending. The stream hold falls on
  that edge or rises between packets, `FULL` follows the hold, and a strobe
  makes the swap pending only if the slot is still full on its acting edge.
  An armed strobe that acts on the flip edge is refused and counted
  (interface, Slots and the swap, Requests that meet).
- The weight receiver's stop capture and quiet report take the chip reset
  alone, so a stop request during a soft reset of bits 0 or 1 acts as
  without the reset (interface, Requests that meet).
- Tests `configedge`, `slotsize` and `resetstop` in the testbench each fail
  on the 2.1 RTL and pass on 2.2. Tests `slotrace`, `slotpacket` and
  `flipstrobe` fail on the RTL before the slot-fill mend they check, and
  `headeredge` checks the header's subband against the S of its edge. The
  model follows the interface page.
- 2.2 is a full layout run, not a spare ECO: the first mend needs about a
  hundred flops. The metal-only ECO of 2.1 (`eco/`, `flow/eco_metal.mk`,
  `flow/eco_spare_*`, `signoff/fhtx_eco.toml`,
  `tests/cases/release_2_0.sha1`) stays in the tree outside the build and
  CI, and runs at commit bebc883 (`make release-2.1`).
- The clock tree builder splits each region by the sinks' places, each
  macro is hung by its arrival against its tree's mean flop, clk_core
  leaves that hold crossing registers get delay stages, and the post-route
  clock trim is on (plan, Release 2.2, Clock tree). The core root keeps
  five delay stages (`CLOCK_CORE_STAGES` in the Makefile), because the
  balance's own search took three on the first 2.2 layout, whose routed
  clk_div2 to clk_core pair then came at 93.9 ps (`runs/release_2_2.rst`).
- The documents state what release 2.1 did and the pages left open: swap
  reads after a strobe and at a flip, `SYMBOLS` after a stop, stop requests
  soon after a release, the first transfer after `rst_n`, the sustained
  throughput and its losses, one latency figure, READY timing around a stop,
  the end edge of a soft reset, early `s_wt_tlast` in a beam load and the
  outputs at power-up.

## What 2.1 changed since 2.0

- `SWAP.DISARM` and `ID.VERSION` 3, as a metal-only ECO on the 2.0 spares:
  a NOR2, two NAND2 and two AO22 connected and 18 nets routed again on M1
  to M4, with every other wire, cell and upper layer of 2.0 kept
  (`runs/release_2_1.rst`).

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

Figures come from `make signoff` on the 2.2 layout of the current RTL
(`runs/release_2_2.rst`, Sign-off of the release): its sign-off run of
23:01 to 23:09 (SIGNOFF PASS, 29 checks) and the project's scripts in the
same invocation, all passing with their fault runs. Slack, power and IR
drop rest on the SRAM macros' typical-only timing views and on the lock's
assumed macro power, so they are estimates (marked *est.*). The flow's own
aims (plan, Release 2.0, Margins) are given where they differ from the
limit.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput, back-to-back 273-PRB symbols | at least 734 samples per kcycle | 958 at `N_CMUL` 4; 735 at 3 (a copy built with that default) | bench `+test=workload` |
| ring read to corner-turn register | at most 12 core cycles | 9, asserted on every sample | every bench run |
| setup at SS, 0.63 V, 100 C | slack at least 0 in both modes (aim 5 ps) | *est.* clk_core +7.6 ps in func, +6,009.0 ps in shift | sign-off 2.2 |
| hold at SS and FF | slack at least 0 in both modes (aim 5 ps at FF) | *est.* SS +16.2 ps func, +13.6 ps shift; FF +5.3 ps func, +5.1 ps shift | sign-off 2.2 |
| slew, capacitance, fanout | no miss | 0 misses; worst slew 303.7 ps (limit 320), capacitance 17.2 fF (limit 23.0) | sign-off 2.2 |
| insertion at SS | 350 ps clk_core, 420 ps divided (aim 10 ps less) | latest sinks clk_core 341.4 ps (aim missed by 1.4 ps), clk_div2 394.3 ps, clk_div4 377.7 ps | clock tree check of 2.2 |
| skew within each clock and across crossings | 80 ps (aim 70 ps) | 47.4, 64.1, 44.0 ps at SS; crossing pairs at most 77.4 ps (aim missed by 7.4 ps); scan_clk 64.1 ps at SS, 73.3 ps at FF | clock tree check of 2.2 |
| clock delay stages after routing | only where a tree figure comes within 15 ps of its limit | one buffer on the clk_div4 test mux's scan_clk branch (mode shift); the func trees unchanged | `5_eco.rpt` |
| input and output budgets | as specified, on clk_div2 | met; port skew at most 40.5 ps (limit 100) | sign-off 2.2 |
| SLVT share | at most 35% of cells | 2.14% | Vt share check of 2.2 |
| starting utilization | 53% | 53.0% at the fixed outline, spares included | `make check-floorplan` |
| spare cells | 1 to 2% of the cells, in every region | 835 (1.61%), none in use, every gate and tie kind in each of the 11 regions, 87 flops on the three clock trees | floorplan check |
| die area (lock goal) | at most 36,900 um2 | 36,891 um2 (235.17 x 156.87 um), pins and outline those of 1.2 | sign-off goals; view check |
| timing ECO | reroute only changed nets | 1 round: 63 buffers, 125 nets rerouted, 0 router violations | `5_eco.rpt` |
| scan chains | every chain shifts | all 16 chains | scan shift of the 2.2 final netlist |
| routing layers | M1 to M7 | signals on M2 to M7, supply straps on M7 | sign-off routing |
| static IR drop | 3% per rail | *est.* VDD 2.26% (15.8 mV) at u_ingress_rf0, VSS 1.81% | sign-off 2.2 |
| power | none | *est.* 83.6 mW at TT on the workload | sign-off 2.2 |
| DRC, LVS, equivalence, RTL match | clean | pass | sign-off 2.2 |
| function | bench, coverage, mutants | bench 16 of 16; coverage 99.75% of lines, 99.62% of branches; mutants 30 of 30 and 19 of 20 in control logic | sign-off 2.2 |
| cells | about 50,000 | 55,073 synthesized (51,789 logic cells) | sign-off size |

## Open items and weaknesses

Nothing stands in `signoff/pending`. What follows is known
and not closed.

- The worst crossing pair is 77.4 ps at SS, 2.6 ps within the limit and
  7.4 ps over the flow's aim of 70 ps: `xo_flip_toggle` on clk_core to the
  `written` flags of the weight receiver on clk_div2. Those flags sit on the
  late side of the clk_div2 tree, whose sinks spread by 64.1 ps, and the
  balance's crossing-leaf step cannot delay the launching leaf without
  moving the latest clk_core sink (`runs/release_2_2.rst`, Clock tree of
  the mended netlist).
- CI (`bash .ci/run`, empty HOME, clean clone of 5b342e6) passed but took 36
  minutes, past its aim of 20, because Verilator inlined every test task
  into one C++ function of 1.27 million lines (a file of 111 MB). The
  testbench now keeps its tasks and functions out of line, and the bench
  build and compile take 14 seconds instead of 34 minutes. The 12 bench runs
  print the same logs as before, and CI on a clean clone of d850604 passed
  in 9 minutes (bench 24 s, coverage 27 s, mutants 120 s, with the same
  survivor as before). Tasks with output arguments and
  `check_err_sat_exact` stay inline. Compiled on its own,
  `check_err_sat_exact` lost its read data in Verilator 5.046, and the same
  fault could reach other out-of-line tasks unseen.
- A review of the balance's new steps left five findings open
  (`doc/design_review.rst`, R42 to R46). The register files' write clocks
  on clk_div4 are neither balanced nor measured, because timing does not
  list them as register clock pins. The crossing-leaf step works on the
  estimate, and its stage on a net that also drives tree buffers is not
  checked against its bound afterwards. Other netlists could meet a macro
  buffer on the core root net, a clock gate on a leaf, or scan neighbours
  skewed by the padded leaves.
- The core root's delay stages are fixed at five (`CLOCK_CORE_STAGES`). On
  the netlist of 8da85dc the balance's estimate read the latest clk_core
  sink 23 ps later than the routed tree, so its own search stopped at three
  stages and the routed clk_div2 to clk_core pair reached 93.9 ps. The same
  five stages gave latest core sinks of 341.9, 353.7, 333.9 and 341.4 ps on
  the four layouts of 2.2.
- The latest clk_core sink at SS is 341.4 ps, 1.4 ps over the flow's aim of
  340 ps and under the limit; a stage comes in steps of about 15 ps. The
  scan_clk spread in mode shift is 64.1 ps at SS and 73.3 ps at FF.
- With a clock stop request sampled 1 to 4 core cycles before a soft
  reset's end, `s_wt_tready` and `s_grid_tready` rise for one cycle at that
  end. This lies inside the 8 core cycles in which every port may still
  accept a transfer, and the interface page says so; no transfer comes
  later. The test `resetstop` offers traffic on the weight port only, so its
  checks of grid and AXI4-Lite acceptance after the window have not been
  seen to fail.
- A pending swap, or an armed strobe sampled on the edge of a `CONFIG`
  write or the next, takes the slot as full for the old `S` when `NPRB` is
  raised past a multiple of 8, and the new subbands of that slot then hold
  older weights. The interface page (Slots and the swap) states the driver
  rule that avoids it: raise `NPRB` across a multiple of 8 only while
  `SWAP.ARMED` and `SWAP.PENDING` read 0. The block does not refuse such a
  raise.
- The bench runs at the default `N_CMUL` of 4. The three new tests and the
  full bench were run at `N_CMUL` 3 by hand, in a copy of the RTL with that
  default, and passed; the sign-off bench cannot set the parameter.
- The clock estimate is fitted to release 1.1's routed trees and reaches the
  trees' upper nets only (design review R19, R20); on the netlist of
  8da85dc it read the core tree's latest sink 23 ps late, and on this one
  it read the worst crossing pair 19 ps better than the routed trees (58.6
  against 77.4 ps). A divided root buffer goes into
  the balance without a margin test (R21), and the DRT-1231 retry releases
  only nets that still have a wire (R23). Neither occurred on this layout.
- The ECO rounds have one open review finding (`doc/design_review.rst`,
  R25). From round 2 on, a net that an earlier session of the round changed
  is timed on its pins' load alone. The checks after each route judge the
  result.
- Spare flops are on no scan chain, so a fix that uses one adds a flop that
  the tester cannot reach and must list it.
- Slack, power and IR drop rest on the SRAM macros' typical-only timing
  views (with a 10% derate) and on the lock's assumed macro power, so they
  are estimates; the table marks them.
- One mutant of the sign-off draw survives in control logic: an inverted
  `group_swap` register whose inversions cancel at its only use, reasoned to
  be unobservable at the ports. An extra draw (`signoff run --only mutants
  --seed 22`) catches 28 of 30 and 19 of 20 in control logic. Test
  `shiftbeams` catches the beam bank's chip enable left on in mode shift. It
  offers a beam load and a slot update in mode shift and checks, after
  `rst_n`, a frame on the kept slot and one rebuilt from the kept beam. On
  the final netlist the chains shift instead, so no beat is taken there and
  the test checks that random chain contents leave the banks as they were.
  The specification gives no port behaviour in mode shift and no way back
  to mode func, and on that netlist the VALID and READY outputs show chain
  contents in mode shift even under `rst_n`. The test therefore asserts
  `rst_n` before `test_mode` falls, and the bench judges those outputs from
  the second edge in mode func. Three
  survivors of that draw have no test, because no port shows what they
  change in any case that the specification defines:
  - `~test_mode` stuck at 1 in the ring register file's read enable lets a
    ring read through in mode shift. Only the macro's read register changes,
    and `rst_n` restarts the ring. The egress port shows it only when tones
    are issued in mode shift and the block goes back to mode func without
    `rst_n`, and the specification does not say what the block does then.
  - `ring_ren` stuck at 1 in the core reads the ring in every core cycle.
    The sample register loads in every cycle anyway, and the corner turn
    takes only issued samples, whose reads are unchanged. The specification
    states only that every issue reads the ring.
  - The lost reset of `row_read_line` in the core adds pair register loads
    in the first two cycles of a core datapath reset. The issue register is
    reset, so the line is empty two edges later, and the first issue after
    every reset is a pair read that loads the register again before its
    weights are used.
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
  places, once to hold it and once to copy it. Of 2.2's additions, the
  `resetstop` watch repeats one recipe for the weight and the grid READY,
  the case generator writes its two kinds of script in two like loops, and
  the scheduler's queue pointers have the shape of its ring captures.

## Hand-off views

`make views` builds them from the final database into `build/views`:
`fhtx.gds`, the abstract `fhtx.lef`, Liberty models `fhtx_slow.lib` (SS) and
`fhtx_fast.lib` (FF), the netlist `fhtx.v`, SPEF at each corner and the
constraints of both modes at each corner (`fhtx_func_slow.sdc`,
`fhtx_func_fast.sdc`, `fhtx_shift_slow.sdc`, `fhtx_shift_fast.sdc`). The LEF,
both Liberty models and the four SDC files are committed in `views/`, and
the sign-off run compares them with the ones just built. The committed
views are those of the 2.2 layout of the current RTL, built from an empty
folder (`runs/release_2_2.rst`, Layout of the release). Its abstract is
that of release 2.1 and equal to the release 1.2 abstract in every pin and
shape. `make check-views` compares every port's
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

## Earlier releases

Each earlier release is rebuilt at its own commit. `make release-2.1` and
`make release-1.2` check that commit out as a git worktree in
`build/release-2.1` or `build/release-1.2`, or reuse one already there at
that commit, and run the commit's own `make signoff` inside it. They take
hours and are not part of CI.

- Release 2.1 was signed off at commit bebc883. Its `make signoff` builds
  2.0, compares the 2.0 DEF and netlist with the released SHA-1, builds the
  metal-only ECO on it with its views and signs both configurations off. In
  a clean clone with an empty build folder it ran in one invocation from
  08:05 to 11:20 on 27 December (exit 0, `fhtx` SIGNOFF PASS with 28 checks,
  `fhtx-eco` SIGNOFF PASS with 30, every script), and the release run
  on that build (`signoff run signoff/fhtx_eco.toml --release`) read SIGNOFF
  PASS with 31 checks, the lock compared
  (`runs/release_2_1.rst`, Clean build).
- Release 1.2 was signed off at commit 04fbdcf. Its `make signoff` rebuilds
  the 1.1 database, the `ERR_SAT` ECO and the views and signs both of its
  configurations off. In a clean clone of commit 0073238 it ran in one
  invocation from 16:02 to 19:47 (exit 0, `fhtx` 28 checks and `fhtx-eco`
  30 checks SIGNOFF PASS, every script, the 1.1 route database with the
  released SHA-1 0b8d510c...).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file macro's simulation model |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, bit-exact Python model, the vectors that `model/gen_cases.py` generates, and the release 1.2 abstract that the view check compares with |
| `constraints/` | SDC for modes func and shift, and the crossing-relation check |
| `flow/`, `Makefile` | OpenROAD-flow-scripts settings and the project's hook scripts, one make target per stage, the timing ECO, the views, and `make release-2.1` and `make release-1.2` |
| `eco/` | the patches of the 2.1 metal-only ECO, which run at commit bebc883 |
| `tests/scan/`, `tests/sim/`, `tests/views/` | scan shift simulation, four-state reset and clock-phase simulations, view checks |
| `signoff/` | the sign-off configuration (`fhtx.toml`), the locked limits, the project's own checks |
| `views/` | the committed hand-off views |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, Python 3 and GNU patch (for `make release-2.1` and `make
release-1.2`), all as installed on the build machine. Only SIGNOFF PASS from `signoff run` signs a configuration off.

## Test command

    bash .ci/run

It runs `make ci`: the lock, design, bench, coverage and mutants checks of
`signoff` in the background, beside the flow through placement with the
floorplan check and its two fault runs (a moved macro, spares removed), the
crossing relation check and its fault run and the timing ECO's round cases
(`make check-eco-rounds`); then `signoff run --early` on the placed
database, and the four-state reset and clock-phase simulations with their
fault runs. It took 14.0 minutes (837 s) in a clean clone of commit 7d0bee6
with an empty HOME, with the function run in the background beside the
placement, while a 2.2 layout run used eight threads on the same machine.

`make signoff` builds the block from `rtl/` to GDS with its timing ECO and
the views, then runs the `signoff` command and the project's own scripts on
the final netlist and layout: scan shift through every chain, four-state
reset, clock phase on the RTL and on the netlist with SDF at SS and FF, clock
tree in both modes, Vt share, floorplan and spare cells on the placed and
the final database, crossing relations and the view checks, each with its
fault run. `make clock-wire-model` repeats the clock wire measurement and fit on a
routed layout.
