Release 2.0
===========

Release 2.0 is the tape-out base of the block: the RTL of release 1.2 laid
out again, with spare cells, a clock tree balanced on a clock wire model
fitted to an extracted layout, and a timing ECO that reroutes only the nets
that it changes. The function, ports, register map, outline, keep-out, pin
shapes and pin order are those of release 1.2.

Release 2.0 is signed off. ``make signoff`` in a clean clone of commit
0073238 with an empty build folder passed in one invocation (16:02 to
19:13, exit 0), with SIGNOFF PASS (29 checks) and every project script
passing, and the release run on that build read SIGNOFF PASS (30 checks,
lock compared); see Clean build of the release. Its layout is byte for byte
that of the first 2.0 layout, on which the figures below were first read.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Record
   * - RTL freeze 2.0: the ``ERR_SAT`` patches of 1.2 applied to ``rtl/``,
       the model, the cases and the testbench
     - commit c739ce4
     - lock, design, bench, coverage and mutants pass on it (10:15, as in
       1.2: 958 samples per kcycle, 30 of 30 mutants, control 18 of 20)
   * - spare cells after global placement, dont_touch, spare flops on their
       trees and off the scan chains; the floorplan check counts them
     - ``flow/spare_cells.tcl``, ``flow/check_floorplan.tcl``
     - plan, Spare cells; ``doc/integration.rst``
   * - clock wire model 15 ohm/um and 0.142 fF/um, fitted to the 1.1
       extraction; core root stages chosen for the largest smallest margin;
       the ungated flops' first buffer ahead of the balance; no trim
     - ``flow/set_rc.tcl``, ``flow/clock_balance.tcl``
     - ``clock_tree.rst``, Release 2.0
   * - timing ECO on a SPEF from a session of its own, incremental route of
       the changed nets, in rounds
     - ``flow/eco.mk``, ``flow/eco.tcl``, ``flow/eco_route.tcl``
     - ``eco_route.rst``
   * - abstract compared with the release 1.2 abstract
     - ``tests/views/check_abstract.tcl``
     - fault run moves ``symbol_strobe`` by three tracks
   * - ``make release-1.2``
     - ``flow/release.mk``
     - run in full in a clean clone (Release 1.2 rebuilt)

Runs that decided it
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - RTL 2.0 function checks (``signoff run --only
       lock,design,bench,coverage,mutants``, 10:15)
     - PASS, the figures of 1.2
   * - first trial, development build (tree stage of 10:29)
     - the balance chose four core root stages with the ungated flops still
       on the clock pin's net, which slowed the root gate by 31 ps; stopped
       after its route had started, since the choice was stale
   * - the same tree balanced again with the ungated buffer first (10:33)
     - five stages, latest core sink 338.1 ps and worst pair 63.0 ps on the
       estimate; the rule went into the flow
   * - ECO route on the 1.1 routed database (``eco_route.rst``, 10:18 to
       11:10)
     - 98 nets rerouted, 0 violations, 44 hold misses cleared; the
       incremental route went into the flow
   * - first 2.0 layout, ``make signoff`` in a clean clone of commit
       bb24d02 (10:46 to 11:57)
     - stopped in the ECO stage. After its one round the checks read
       -12.46 ps of setup at SS (``lane[3]`` tree registers, sizing only)
       and -12.32 ps of hold at FF at ``u_wbank_b_odd/u_macro/addr_in[1]``,
       which the setup sizing had made. The ECO now runs in rounds and may
       buffer for setup (commit af44a8b)
   * - second invocation on the same build (commit af44a8b, 11:58 to 12:33)
     - round 1 as before; round 2 stopped at once with ``EST-0104``
       (inconsistent parasitics state) in ``repair_timing -hold`` after
       ``estimate_parasitics -placement`` on the round-1 database. A
       session with the SPEF alone ran on it (12:37), so later rounds read
       the SPEF alone (commit 1fcb152)
   * - third invocation on the same build (commit 1fcb152, 12:40 to 13:32)
     - two ECO rounds met every margin (below), but the stage's report
       stopped on an endpoint that round 1 had fixed and round 2 did not
       list. The report was fixed (commit e0fa7ab), run again by hand on the
       same report files, and the rest of the final stage (final report,
       GDS) was run by hand on the round-2 database, 13:32 to 13:36
   * - the same build, ``make signoff`` continued (views, SDF, project
       scripts; commit e0fa7ab)
     - views built; the floorplan check on the final database failed on all
       86 spare flops, a fault of the check's new leaf rule (it took the tree
       builder's ``clkload`` buffers for trunk buffers, and overwrote the
       spare loop's instance). Fixed (commit ddd5e69); the check then passed
       and its fault run named all three faults
   * - ``signoff run signoff/fhtx.toml --record`` on that layout, with its
       views committed (commit 30c66e7), 13:49 to 14:03
     - SIGNOFF PASS, 28 checks pass; not applicable: lock (the run's
       checkout had no lock folder beside it), frozen, antenna, levels,
       faults, record (15 figures written, commit b79bf1e)
   * - ``make signoff`` in a clean clone of commit 0073238 from an empty
       build folder, one invocation (16:02 to 19:13), and the release run on
       it (19:17 to 19:29)
     - SIGNOFF PASS (29 checks; release run 30, lock compared), every
       project script passes; the release (Clean build of the release)

The clean clone's build repeated byte for byte: the databases of the tree
and route stages of a second clean build (below) have the SHA-1 of the
first one's (``4_cts.odb`` 2109e58f..., ``5_route.odb`` cde4839b...).

Timing ECO of the first 2.0 layout
----------------------------------

``5_eco.rpt`` (both rounds), SS and FF, ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Before
     - After round 1
     - After round 2
   * - func
     - SS
     - setup
     - -34.71
     - -12.46
     - +12.80
   * - func
     - SS
     - hold
     - +16.33
     - +27.54
     - +26.96
   * - func
     - FF
     - hold
     - -12.37
     - -12.32
     - +5.81
   * - shift
     - SS
     - hold
     - -2.05
     - +20.16
     - +18.48
   * - shift
     - FF
     - hold
     - -5.87
     - +4.74
     - +5.14

Round 1 added 74 buffers (40 for hold in mode shift and 28 in mode func at
FF, 6 in mode shift at SS) and resized five cells for setup, and rerouted 160 nets with 0
violations. The setup path at SS runs from ``u_core/u_interp/weights[90]``
to ``lane[3].u_lane/tree_carry[45]``, through a NAND2x1 that drives
15.9 fF at a slew of 139 ps, and it launches 52 ps after its capture
register's clock. Round 1's sizing read +21.2 ps on the estimate and -12.5 ps after the
route, and it had taken 12 ps of FF hold at ``u_wbank_b_odd/u_macro/
addr_in[1]``. Round 2 added five hold buffers, resized 18 cells, and
rerouted 53 nets with 0 violations. In all, 79 buffers, 23 resized cells
and 213 rerouted nets; 24 and 16 other nets got new wires in the two
routes, the clock trunks with non-default rules among them. Seven pins over
the slew limit at SS in each mode before the ECO were 0 after it.

Setup and hold (sign-off, 13:49)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +12.8
     - +27.0
   * - func
     - TT
     - +230.5
     - +18.5
   * - func
     - FF
     - +270.0
     - +5.8
   * - shift
     - SS
     - +5,939.8
     - +19.0
   * - shift
     - TT
     - +6,168.4
     - +11.1
   * - shift
     - FF
     - +6,296.2
     - +5.1

Both modes keep the 5 ps hold aim at FF, where release 1.2 kept 1.1 ps in
mode shift. Every slack rests on the macros' typical-only views, so these
are estimates.

Clock tree, at CTS and routed
-----------------------------

From ``clock_tree.rst`` (Release 2.0), SS without derates, ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Limit
     - At CTS
     - Routed
   * - clk_core latest sink
     - 340
     - 350
     - 341.8
     - 342.0
   * - clk_div2 latest sink
     - 410
     - 420
     - 406.0
     - 388.1
   * - clk_div4 latest sink
     - 410
     - 420
     - 393.2
     - 393.0
   * - skew clk_core, clk_div2, clk_div4
     - 70
     - 80
     - 29.4, 59.2, 38.7
     - 43.5, 50.9, 45.9
   * - worst crossing pair
     - 70
     - 80
     - 62.6
     - 65.1
   * - scan_clk, mode shift, SS and FF
     - 70
     - 80
     - 61.5, 92.4
     - 54.9, 66.4

The clock tree check passed at every corner in both modes on the final
layout. The clk_core aim is missed by 2.0 ps (see ``clock_tree.rst``). No
stage after the tree stage added or removed a clock delay stage.

Spare cells
-----------

834 cells in 44 clusters, 1.57% of the 53,053 logic cells at global
placement and 94.4 um2 (``3_3_place_gp.log``): 88 each of inverters,
buffers, NAND2, NOR2, AOI and OAI and TIELO, 44 each of XOR2, AO22 and
TIEHI, and 86 flops (57 on clk_core, 13 on clk_div2, 16 on clk_div4). Every
gate and tie kind stands in each of the 11 regions, and the table by region
is in ``doc/integration.rst``. On the final database all 834 are free and
dont_touch, and every spare flop sits on a leaf net of its clock's tree.

Project scripts on the first 2.0 layout
---------------------------------------

``make signoff``'s steps on that build (13:49 to 14:12, commit e0fa7ab in
its checkout; its own ``signoff run`` step was stopped, since the record run
above replaced it):

.. list-table::
   :header-rows: 1

   * - Script
     - Outcome
   * - scan shift of the final netlist, and its fault run
     - PASS: all 16 chains shift 852 cycles; the fault run names chains 3
       and 12
   * - four-state reset and clock phase on the RTL, clock phase on the
       netlist with SDF at SS and FF, each with its fault run
     - PASS; every fault run fails as it must
   * - clock tree (both modes, every corner), Vt share, utilization, with
       their fault runs
     - PASS (SLVT 2.10%, utilization 52.7%)
   * - floorplan and spares on the placed database, with both fault runs
     - PASS; the fault runs name the moved macro, region north 3 and the
       copy without spares
   * - floorplan on the final database, with its fault run
     - first FAIL on every spare flop, a fault of the check (see above);
       after the fix (commit ddd5e69) PASS, and the fault run names the
       moved macro, the plain flop on clk_div2 and the spare flop on the
       clk_core root net
   * - crossing relations, with its fault run
     - PASS; the fault run fails as it must
   * - view checks, with their fault runs
     - PASS: both Liberty models agree with the block to 0.00 ps over 1,306
       arcs, the abstract passes against the database and against the 1.2
       abstract, the four SDC files pass; each fault run fails as it must,
       the moved ``symbol_strobe`` pin among them

Release run
-----------

``signoff run signoff/fhtx.toml --release`` in the project's checkout
(commit 0f0f9bd, with the lock folder beside it) on the first 2.0 layout,
14:10 to 14:24: SIGNOFF PASS, 30 checks pass, among them lock (2 of 2),
rebuilt (7 of 7) and record (17 of 17 figures within 2% of
``runs/signoff.csv``); not applicable: frozen, antenna, levels, faults.

The release run was repeated on the clean build of the release (Clean
build of the release): 19:17 to 19:29, SIGNOFF PASS, 30 checks pass, lock
2 of 2, rebuilt 7 of 7, record 17 of 17; not applicable: frozen, antenna,
levels, faults.

Clean build of the release
--------------------------

``make signoff`` in a clean clone of commit 0073238 (``git clone`` of the
repository, an empty build folder, ``env -i`` with only ``HOME``, ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``), one invocation, 16:02 to
19:13, exit 0, at the flow's eight threads. Nothing in the checkout changed
during the run. A second build (``make release-1.2``, below) ran beside it
at a lower priority, and a guard outside the repository let one detailed
route run at a time, so that the two builds never held two routes in
memory (about 22 GB each). The build's routes waited 41.5 minutes in all:
16:21 to 16:28 (a fault of the guard, which took the route's wrapper
process for a second route), and 17:00 to 17:17 and 17:42 to 17:59 for the
other build's routes. A waiting route was stopped and continued, which
changes none of its results (below).

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Outcome
   * - synthesis to detailed route
     - 16:02 to 16:53
     - ``4_cts.odb`` 2109e58f... and ``5_route.odb`` cde4839b..., the
       SHA-1 of the first 2.0 layout's
   * - timing ECO
     - 16:53 to 18:17
     - 2 rounds; 160 and 53 nets rerouted (213), 0 router violations, 0
       released after DRT-1231; ``5_eco.rpt`` equal to the first layout's
   * - final stage, views, SDF
     - 18:17 to 18:36
     - ``6_final.def`` and ``6_final.v`` byte for byte the first layout's;
       the abstract and both Liberty models byte for byte the committed
       ones
   * - ``signoff run signoff/fhtx.toml``
     - 18:36 to 18:49
     - SIGNOFF PASS, 29 checks pass, rebuilt 7 of 7, record 17 of 17; not
       applicable: lock (no lock folder beside the clone), frozen, antenna,
       levels, faults
   * - project scripts and their fault runs
     - 18:49 to 19:13
     - all pass, every fault run fails as it must (below)

.. list-table::
   :header-rows: 1

   * - Script
     - Outcome
   * - scan shift and its fault run
     - PASS on all 16 chains; the fault run names chains 3 and 12
   * - four-state reset and clock phase (RTL, and netlist with SDF at SS
       and FF), with their fault runs
     - PASS; every fault run fails
   * - clock tree, clock slew, Vt share, with their fault runs
     - PASS: clk_core latest 342.0 ps, clk_div2 388.1 ps, clk_div4 393.0
       ps, skew 43.5, 50.9 and 45.9 ps, crossing pairs at most 65.1 ps
       (func, SS); SLVT 2.10%
   * - floorplan and spares on the placed and the final database, with
       their fault runs
     - PASS; the fault runs name the moved macro, region north 3 without
       spares, all spares removed, the plain flop off the root clock and the
       spare flops on ``clk`` and ``clknet_0_clk``
   * - crossing relations, with its fault run
     - PASS; the fault run reads RELATIONS FAIL
   * - view checks, with their fault runs
     - PASS: both Liberty models, the abstract against the database and
       against the 1.2 abstract, the four SDC files; the fault runs name the
       Liberty arc shifted by 20 ps, the obstruction in the keep-out, the moved
       ``symbol_strobe`` pin and the damaged SDC

The release run in the project's checkout at commit 0073238, with its
build folder on this build, is under Release run.

Release 1.2 rebuilt
-------------------

``make release-1.2`` in a second clean clone of commit 0073238 with an
empty build folder, one invocation from 16:02 to 19:47, exit 0, beside the
clean build above at a lower priority (its routes waited 40.6 minutes for
that build's). It made a worktree of commit 04fbdcf in
``build/release-1.2`` and ran that commit's ``make signoff`` there:

- the 1.1 route database ``5_route.odb`` has the released SHA-1
  (0b8d510c...);
- ``signoff run signoff/fhtx.toml`` (to 19:07): SIGNOFF PASS, 28 checks
  pass, record 17 of 17; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults;
- ``signoff run signoff/fhtx_eco.toml`` (to 19:23): SIGNOFF PASS, 30 checks
  pass, rebuilt 7 of 7 (its views equal those committed in 1.2), goals 4 of
  4, record 17 of 17; not applicable: lock, antenna, levels, faults;
- every project script of that commit and its fault runs passed on the ECO
  netlist and layout (the make exit 0).

Clean build with its checkout brought forward
---------------------------------------------

``make signoff`` in a clean clone with an empty build folder, one
invocation from 12:21 to 15:28. It started at commit af44a8b. While it ran, its checkout was brought
forward five times, each time before the step that reads the changed files,
so that the build ran on the fixes above as they were made:

.. list-table::
   :header-rows: 1

   * - Brought to
     - When, and where the build was
     - What the commits changed
   * - 1fcb152
     - 12:40, global route
     - ECO rounds after the first read the SPEF alone
   * - e0fa7ab
     - 13:35, the ECO's checks before repair
     - the ECO report's entry for an endpoint that an earlier round fixed
   * - b79bf1e
     - 14:06, the ECO's second round
     - committed views and sign-off record of the first 2.0 layout
   * - ddd5e69
     - 14:07, the same
     - the floorplan check's leaf rule
   * - 8524580
     - 14:23, the final report
     - the final floorplan fault run's trunk case

Stages up to the route read none of those files, and their stage keys and
databases equal the first build's (``4_cts.odb`` and ``5_route.odb`` have
the same SHA-1). The final stage's key was written at 13:30 with the report
script of 1fcb152. Its layout equals the first build's: ``6_final.def`` and
``6_final.v`` are byte for byte the same, and the ECO report read the same.
A ``make signoff`` on the final commit alone, in one invocation from an
empty build folder, was run afterwards (Clean build of the release).

The stale key then bit once. The floorplan step's targets on the final
database depend on the final stage, which found its key changed and started
the ECO again at 15:05. It was stopped at 15:18 in the ECO's first route,
before it had written a final database, so that the step failed in the run
and the later steps ran on the build's final database and views. The
floorplan checks and their fault runs were then run by hand in the same
build with the final stage held (``make -o .../final.done``, 15:18 to
15:19): PASS on the placed and the final database, and every fault run
failed as it must. The ECO's reports of the clean build were deleted by the
restart, so its ``5_eco.rpt`` survives only in the first build, where the
clean build had read the same before the restart.

The sign-off run of the clean build (14:38 to 14:50) read SIGNOFF PASS, 29
checks pass, rebuilt 7 of 7 (its views equal the committed ones) and record
17 of 17; not applicable: lock (no lock folder beside the clone), frozen,
antenna, levels, faults. Its figures equal the first build's.

Project scripts of the build with its checkout brought forward, on its
netlist and layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Outcome
   * - scan shift and its fault run
     - PASS on all 16 chains; the fault run names chains 3 and 12
   * - four-state reset and clock phase (RTL, and netlist with SDF at SS
       and FF), with their fault runs
     - PASS; every fault run fails as it must
   * - clock tree, Vt share, utilization, with their fault runs
     - PASS
   * - floorplan and spares, placed and final database, with fault runs
     - stopped in the run (the stale key, above); by hand PASS, and every
       fault run failed as it must
   * - crossing relations, with its fault run
     - PASS
   * - view checks, with their fault runs
     - PASS: both Liberty models, the abstract against the database and
       against the 1.2 abstract, the four SDC files; each fault run failed
       as it must

What was not run
----------------

- The clock trim (``ECO_CLOCK=1``) and the DRT-1231 retry after the changes
  to the ECO, and the ECO with a round that changes no net (design review,
  R26 and R27).
- A finer last core root stage, which the missed clk_core aim asks for.
