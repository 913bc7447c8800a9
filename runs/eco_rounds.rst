ECO rounds: review findings R26 to R29
======================================

The timing ECO after routing had four open review findings on its round
loop and report (``doc/design_review.rst``, R26 to R29). We fixed them in
the loop (``flow/eco.mk``), the route session, the checks after the route
and the stage's report, and then rebuilt the final stage of release 2.0 to
show that the layout stays exactly as released. R25 is still open.

Cause and fix
-------------

Between rounds the loop deleted every repair summary, the clock trim's
included, so a trim that alone had started the ECO left the report with no
reason to read the checks after the route (R26). Only the four session
summaries are deleted now, and the report counts the stage as repaired
whenever a round folder exists.

A round that changed no net copied the repair sessions' database, which has
no fillers, to the stage's output (R27). The route session now places the
fillers, runs the density fill and connects the supplies without routing,
and the loop ends after such a round.

The checks after the route timed only the endpoints of their own round, so
the report took earlier rounds' endpoints at their slack after that round
and never listed a later round's misses (R28). Each check now times the
endpoints of every round so far, and the report lists the misses of each
round with their slack after the last route.

The report summed every round folder it found, old ones too (R29).
``eco-before`` and ``eco-rounds`` remove them first, and the report refuses
a folder tree whose last round does not hold the stage's own checks.

Rebuilt final stage
-------------------

The final stage ran with ``make final`` on commit afff87c in a clone whose
build folder was a copy of the signed-off 2.0 build, so it started from the
released ``5_route.odb``. It took 55 minutes (20:30 to 21:25), of which
the two route sessions took about 16 and 19 (the detailed router 13:00 and
16:06 on eight threads), and it made the same two rounds as the
release (74 buffers and 5 resized cells in round 1, 5 buffers and 18
resized cells in round 2, 160 and 53 nets rerouted)::

   ECO after func slow: worst setup slack 12.80 ps, 0 endpoints under the margin of 5 ps
   ECO after func fast: worst hold slack 5.81 ps, 0 endpoints under the margin of 5 ps
   ECO after shift fast: worst hold slack 5.14 ps, 0 endpoints under the margin of 5 ps
   ECO: 2 rounds

.. list-table::
   :header-rows: 1

   * - File
     - Release 2.0
     - Rebuilt
   * - ``6_final.def`` (SHA-1)
     - 0dd7aefbd48fee3fd38183d54586bff8296371d6
     - equal
   * - ``6_final.v`` (SHA-1)
     - 953985b9de97415d2b810c2220242a660b5ff268
     - equal
   * - ``6_final.odb`` (SHA-1, bytes differ between two clean 2.0 builds)
     - 8c4d5ee5a9f0084af765f996ba98aaff247d603a
     - 99a99e3d5f0b4e9fa11aef93d5a74e51c04e9b35
   * - ``6_final.spef``
     - ef41179e...
     - equal except its ``*DATE`` line
   * - ``6_final.gds``
     - 5393be05...
     - equal except the dates of its library and 181 structure records
   * - checks after the route (``5_eco_after_*.txt``)
     - 5 endpoint lines
     - every other line equal, 78 endpoint lines

The stage's ``5_eco.rpt`` changed only where R28 asked. Its table gained
the column of endpoints under the margin in any round, and its fixed
column now counts the endpoints of both rounds:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - Any round
     - Fixed, release 2.0
     - Fixed, rebuilt
   * - func slow setup
     - 5
     - 5
     - 5
     - 5
   * - func fast hold
     - 27
     - 29
     - 27
     - 29
   * - shift slow hold
     - 3
     - 3
     - 3
     - 3
   * - shift fast hold
     - 40
     - 41
     - 40
     - 41

The release's list of endpoints held the 75 misses of round 1, 73 of them
at their slack after round 1 and marked so. The rebuilt report lists them
under round 1 at their slack after round 2, and 40 of those figures moved.
The largest moves were the three shift slow hold endpoints in
``u_egress`` (about -1.9 ps, for example ``capture[132]`` from 24.35 to
22.41 ps) and two lane 3 setup endpoints that round 2's sizing helped
(``tree_sum[45]`` from 6.17 to 86.01 ps). The lowest is
``u_egress/capture[132]`` in mode shift at FF, at 5.30 ps against 5.89 ps.
A new list for round 2 holds its five misses::

   Endpoints under the margin before round 2, and after the ECO:
     func   slow  setup   -12.46 ->    77.08 ps  u_core/u_lane_array/lane[3].u_lane/tree_carry[45]$_DFF_P_/D
     func   slow  setup     1.19 ->    12.80 ps  u_core/u_lane_array/lane[3].u_lane/tree_sum[13]$_DFF_P_/D
     func   fast  hold    -12.32 ->    14.10 ps  u_wbank_b_odd/u_macro/addr_in[1]
     func   fast  hold      4.82 ->    16.31 ps  u_grid_port/ring_wdata[93]$_DFFE_PP_/D
     shift  fast  hold      4.74 ->    16.25 ps  u_core/u_lane_array/lane[1].u_lane/tree_carry[45]$_DFF_P_/SI

The slack table, the electrical table, the cells and the routing lines are
as released. Round 1's own report (``eco_round1/5_eco.rpt``) differs in its
table header and the title of its list only. Before the run, the four
checks after the route of round 2 run alone on the released
``5_6_eco_route.odb`` and its SPEF (33 s) had given exactly this report.

Cases without a layout
----------------------

``make check-eco-rounds`` runs the loop and the report on made-up round
results (``tests/cases/eco_rounds.json``), with a stand-in for each round's
sessions. All six cases pass (about 10 s), and each one fails on the flow
of commit 864f87d:

.. list-table::
   :header-rows: 1

   * - Case
     - Finding
     - Now
     - On 864f87d
   * - ``stale_rounds``
     - R29, R28
     - a left three-round tree is removed, two rounds are summed and both
       rounds' misses are listed
     - ``eco_round3`` kept, "13 nets in 3 rounds"
   * - ``stale_report``
     - R29
     - an old round 3 put back fails (FLW-0838)
     - passes
   * - ``missing_round``
     - R29
     - three rounds with round 2 taken away fail (FLW-0837)
     - passes
   * - ``trim_only``
     - R26
     - fails on -1.5 ps of hold (FLW-0832) and lists the trim
     - passes, "Nothing is under the margins"
   * - ``unchanged_round``
     - R27
     - the loop ends after round 1 of 3
     - runs round 2
   * - ``untimed_endpoint``
     - R28
     - fails on an endpoint without a final slack (FLW-0836)
     - passes

For R27 the route session also ran alone (20:32) on release 2.0's
``5_route.odb``
with its fillers removed, so that no net was open. It wrote 97,598 fillers,
as many as the route stage, and its DEF equals the routed database's in
components, pins, net wiring and supply wiring. Only the supply connections
differ, because the session connects the fillers too. The script of 864f87d
handed on the database without a filler. A check after the route with
``ECO_ROUND=3`` and no ``eco_round2`` folder stopped with FLW-0802, as it
must.

What was not checked
--------------------

- The clock trim (``ECO_CLOCK=1``) was not run on a layout, so R26 rests on
  the case and on reading the fast sessions' rule for round 1.
- No real round changed no net inside the loop. The route session and the
  loop were each shown alone.
- No three-round ECO ran on a layout, and sign-off was not run again on the
  rebuilt final stage, whose DEF and netlist are the released ones.
