ECO route of the changed nets
=============================

The timing ECO of the final stage (``make eco-run``, ``flow/eco.mk``)
repairs hold, slew and setup on the routed block, and its route session
should then draw only the nets whose pins changed or moved, as in the
signoff command's closing help, section ECOs. Release 1.1 drew the whole
block again in that session instead. Release 1.2 found that the detailed
router stops on the wires of a database that the extractor has run on, and
every ECO route started from such a database, because each repair session
ran ``extract_parasitics`` and then wrote the database that the route read.

Cause
-----

We dumped every net's wire with odb's ``dbWireDecoder`` and
``dbWirePathItr`` (under ``openroad -python``) from the 1.1 routed database
(``5_route.odb`` of the release 1.2 build, never extracted), ran
``extract_parasitics`` with the platform's rules on it in one session that
ended with ``write_db``, and dumped the result again (10:11 to 10:15):

.. list-table::
   :header-rows: 1

   * - Wire contents
     - Routed
     - Extracted
   * - nets with a wire
     - 58,307
     - 58,307
   * - nets whose wire encoding changed
     - (reference)
     - 58,307
   * - paths
     - 987,270
     - 58,307
   * - junctions and shorts
     - 0
     - 75,931 and 788
   * - patch rectangles
     - 94,938
     - 0 (lost on 41,989 nets)
   * - vias stacked with no segment between them
     - 0
     - 57,510 on 37,734 nets
   * - repeated points (zero-length segments)
     - 0
     - 220 on 113 nets
   * - segments
     - 378,182
     - 397,588

The router writes each segment and each via as a path of its own. The
extractor orders them into one tree a net, which splits segments at branch
points, puts a VIA23 straight on a VIA12 (all but seven of the stacks) and
drops the M2 patch that lay between them. At 220 pins it also repeats the
pin's point as a ``POINT_EXT`` of zero length. A second extraction of the
extracted database changed nothing further.

On the extracted database we then destroyed the wires of six signal nets
(two to four pins each), ran ``global_route -start_incremental`` and
``-end_incremental`` around that, and one iteration of ``detailed_route`` on
four threads (10:16 to 10:36). It read::

       Completing 100% with 1282016 violations.
       elapsed time = 00:15:20, memory = 22882.38 (MB).
   Error2: bp.y() >= ep.y()( 93609 57357 ) ( 93609 57357 )
   Error: u_core/u_lane_array/round\[8\] 3 pin not visited #guides = 55
   Error: checkConnectivity break, net symbol_strobe

and ended in a segmentation fault. Each of the 127 ``Error2`` points is one
of the 220 repeated points, and none of the six nets is among the 5,824
with a pin not visited. This is the failure of release 1.2.

Fix
---

- ``flow/eco_extract.tcl`` writes only a SPEF. ``flow/eco.mk`` runs it on
  the input of each repair session, and ``flow/eco.tcl`` reads that SPEF
  after the placement estimate instead of extracting. The clock trim reads
  the SPEF of the checks before the ECO. The route therefore reads a
  database that was never extracted.
- ``flow/eco_route.tcl`` routes the nets without wires and keeps every other
  wire, as ``flow/eco_function_route.tcl`` does. An attempt that stops on
  pins without access points (``DRT-1231``) is repeated with those nets
  released, twice at most. The session refuses a database with a via stack
  that has no segment between its vias (``FLW-0827``). On the extracted
  database above it stopped with ``ECO route: extracted.odb has 57510 via
  stacks without a segment between them``, and it passed the routed one.
- After the route, the session compares every other net's wire with the one
  it had, and ``5_eco_route.txt`` records ``nets_rerouted``,
  ``nets_released``, ``nets_disturbed``, ``violations`` and
  ``antenna_rounds``. A router violation still fails the stage.
- The clock trim is off by default (``ECO_CLOCK ?= 0``). Its scripts stay,
  and ``ECO_CLOCK=1`` runs it ahead of the repair.

Result on the 1.1 routed database
---------------------------------

The stage ran as ``make eco-run FLOW_VARIANT=ecotest NUM_CORES=4`` on the
1.1 ``5_route.odb`` and ``5_route.sdc`` from 10:18 to 11:10. It was held for
12 minutes in its last repair session while the probe above finished, so it
took about 40 minutes of its own: 2.5 for the checks before, 4 for the
repair, 31 for the route (``detailed_route`` 25:44, peak 20.3 GB) and 3 for
the checks after. The repair added 44 hold buffers at FF (5 in mode shift,
39 in mode func) and 7 buffers for three pins over the slew limit at SS, and
left 98 nets without wires. The route read::

   ECO route: 98 nets without wires, 0 of them released after DRT-1231
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 20 nets that the repair did not touch have new wires

and ``5_eco_route.txt`` holds ``nets_rerouted 98``, ``nets_released 0``,
``nets_disturbed 20`` and ``violations 0``, with no antenna round. The
stage's checks (``5_eco.rpt``, 11:10) read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Before (ps)
     - After (ps)
     - Endpoints under 5 ps, before and after
   * - func
     - SS
     - setup
     - 17.23
     - 17.45
     - 0, 0
   * - func
     - SS
     - hold
     - 17.30
     - 17.78
     - 0, 0
   * - func
     - FF
     - hold
     - -2.20
     - 5.31
     - 39, 0
   * - shift
     - SS
     - setup
     - 5978.88
     - 5978.77
     - 0, 0
   * - shift
     - SS
     - hold
     - 5.59
     - 10.05
     - 0, 0
   * - shift
     - FF
     - hold
     - 1.52
     - 5.25
     - 5, 0

The three slew misses at SS in each mode went to 0, and no pin is over the
capacitance limit. The full route of release 1.1 (``closure.rst``, ECO run
of 16:33) had left 4.69 and 4.94 ps at FF, with five endpoints under the
margin.

Dumps of the route's input (``5_5_eco_func_slow.odb``) and output
(``5_6_eco_route.odb``) show which wires the route changed. Of the 58,260
nets that had wires, 58,243 kept exactly their shapes. Three kept their
shapes in a new order (``clk``, ``clknet_0_clk_div2_driven`` and
``u_core_mux_root11271``), which the session's own count includes. Seventeen
changed shape: three signal nets beside rerouted ones
(``u_core/u_wbank_ctrl/net10889``, ``u_core/u_wbank_ctrl/_0199_``,
``u_wt_rx/u_reconstruct/_0841_``) and 14 clock trunk nets (the first levels
of clk and clk_div4, both divided roots and six root mux nets). The 14
trunks and the three reordered nets are exactly the 17 nets with a
non-default rule (``CTS_NDR_0`` to ``CTS_NDR_2``), so the router draws every
such net again, as the signoff command's closing help (section ECOs) warns
for clock trunks. The repair sessions changed no wire besides the 47 that
they destroyed.

What was not checked
--------------------

- The same six nets were not routed on the unextracted database for a
  direct comparison. The trial layout's detailed route had started by then,
  and two routes of 20 GB do not fit the machine.
- Sign-off did not run on this layout, so drc, routing, lvs and the clock
  tree check are open. Worst setup at SS moved by 0.22 ps (func) and
  0.11 ps (shift) across the ECO, but the skew of the redrawn trunks was
  not measured.
- No pin lacked an access point, so the ``DRT-1231`` retry did not run, and
  the clock trim was not run with ``ECO_CLOCK=1`` after the change.
- The route kept the other wires but saved little time: the detailed router
  still passes over the whole die in every iteration, and took 25:44 on four
  threads against the 26 minutes of the full route of release 1.1 on
  eight.

Rounds, on the first 2.0 layout
-------------------------------

On the first 2.0 layout (clean build of commit bb24d02) one round was not
enough. After its route the checks read -12.46 ps of setup at SS, where the
repair's estimate for the resized cells' nets had read +21.2 ps, and
-12.32 ps of hold at FF at ``u_wbank_b_odd/u_macro/addr_in[1]``, which the
setup sizing at SS had taken after the hold sessions at FF. The stage now
runs in rounds (``eco-rounds`` in ``flow/eco.mk``, at most three). A round
starts from the routed database of the round before, which only the router
wrote, reads that round's checks after the route as its own list, and keeps
its reports in ``eco_round<N>``. The stage's report sums the rounds.

The first second round stopped at once::

   ECO repair shift fast: worst hold 4.74 ps before
   [ERROR EST-0104] inconsistent parasitics state

in ``repair_timing -hold`` after ``estimate_parasitics -placement`` and
``read_spef`` on the round-1 database, as release 1.2 had met on its ECO's
routed database. Three sessions on that database (12:37) told the cases
apart: with the placement estimate, the failure came with
``global_route -start_incremental`` before or after the estimate; with the
SPEF alone the repair ran. Rounds after the first therefore read the SPEF
alone, and a net that an earlier session of the round changed counts only
its pins' load until the checks after the route. We did not find why the
estimate fails on a database that the ECO's route wrote and not on the
route stage's.

The two rounds of the first 2.0 layout (``5_eco.rpt``, 13:32):

.. list-table::
   :header-rows: 1

   * - Round
     - Buffers
     - Resized
     - Nets rerouted
     - Other nets with new wires
     - Router violations
   * - 1
     - 74
     - 5
     - 160
     - 24
     - 0
   * - 2
     - 5
     - 18
     - 53
     - 16
     - 0

After round 2 every mode and corner kept its margin of 5 ps (setup at SS
+12.80 ps, hold at FF +5.81 ps in mode func and +5.14 ps in mode shift),
and no pin was over a slew or capacitance limit. Sign-off (13:49) passed
``drc``, ``routing``, ``lvs`` and ``rebuilt`` on that layout, and the clock
tree check passed in both modes at every corner.
