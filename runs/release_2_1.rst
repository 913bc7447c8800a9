Release 2.1: SWAP.DISARM as a metal-only ECO
=============================================

Release 2.1 adds ``SWAP.DISARM`` and ``ID.VERSION`` 3 to the signed-off 2.0
layout by connecting five spare cells and routing 18 nets again, with every
other cell, wire and upper layer kept. The ECO's sign-off configuration
(``signoff/fhtx_eco.toml``, name ``fhtx-eco``) reads SIGNOFF PASS on the 2.1
layout, and a single ``make signoff`` of commit bebc883 from an empty build
folder passed (Clean build below), so 2.1 is signed off. Release 2.2 replaces
its layout; ``make release-2.1`` rebuilds it at that commit.

Patch
-----

``flow/eco_spare_patch.py`` finds the nets by query and puts each group into
the free spare cluster nearest to the cells that it joins
(``5_0_spare_patch.txt``):

.. code-block:: text

   group disarm: cluster 41, 21.2 um from the logic it joins (centroid 121.1 149.0 um)
     disarm_data     NOR2   spare_41_nor2_1   A=u_regfile/_0008_  B=u_regfile/_1305_  Y=eco_disarm_data
     disarm_term     NAND2  spare_41_nand2_1  A=eco_disarm_data  B=u_regfile/_1480_  Y=eco_disarm_term_n
     disarm_select   NAND2  spare_41_nand2_0  A=u_regfile/_1268_  B=u_regfile/_1267_  Y=eco_disarm_select_n
     armed_next      AO22   spare_41_ao22_0   A1=u_wt_rx/_0978_  A2=eco_disarm_term_n  B1=u_wt_rx/_0978_  B2=eco_disarm_select_n  Y=eco_armed_next
   group version: cluster 42, 22.0 um from the logic it joins (centroid 189.9 153.8 um)
     version_bit     AO22   spare_42_ao22_0   A1=u_regfile/_0790_  A2=u_regfile/net9844  B1=u_regfile/_0271_  B2=u_regfile/_0271_  Y=eco_rdata_0_next
   load u_wt_rx/swap_armed$_SDFFE_PP0P_/D: u_wt_rx/_0978_ -> eco_armed_next
   load u_regfile/s_axil_rdata[0]$_SDFFE_PP0P_/D: u_regfile/_0271_ -> eco_rdata_0_next
   nets of the patch: 18

The proof before the route (``5_0_spare_prove.txt``) found 161,117 cells
unchanged in master, place and orientation, 19 spare pins and 2 flop D pins
rewired, no port moved, one driver on every net, and two registers reached,
whose next-state cones (131 cells, 49 free leaves each) Yosys proved equal to
those of the resynthesized patched RTL. Its first version passed an XOR2 put
in place of the NOR2, because the wires of the two cones shared names in the
miter; once fixed it failed on that copy. After the review (R32) its fault
run fails on each of three wrong copies (``make eco-check-prove-fault``, run
of 22:57): a wrong AO22 input (not proved), a tied spare buffer as a second
driver of ``u_regfile/_0340_`` (two drivers, spare output on an old net) and
``s_axil_rdata[5]`` moved onto a spare (port moved, port reached).

Route
-----

``flow/eco_spare_route.py`` read the patched DEF into a scratch session, made
58,174 held nets special with their wires as 996,767 special shapes, and
routed the 18 patch nets on M2 to M4 with the router's pin access on M1. The
new wires use M1, M2, M3, M4 and the vias VIA12, VIA23 and VIA34, and the old
wires of the 18 nets used no more. The other wires were never opened in the
patched database, so each keeps its shapes.

The first layout (route of 20:49) had no router violation, but sign-off's
routing check and DRC deck found two M3 corner-to-corner misses of the 20 nm
rule between a new and a held wire:

.. code-block:: text

   FAIL  routing   rules/Corner_Spacing/M3: 2: s_axil_awready and u_wt_rx/_0978_ at 130.023 156.044 um,
                   u_regfile/_0008_ and u_regfile/_1401_ at 139.599 149.741 um
   FAIL  drc       rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (139.60, 149.74)

The router keeps no corner spacing to a special shape. The route is now
followed by the router's own rule check on the routed database, where the
held nets are plain again (``flow/eco_spare_check.tcl``), and repeated with a
keep-out at each marker on a patch net (review R35). On that first layout
the check found exactly the two misses above. In the flow's run of 22:00 the
first attempt found them again and the second, with two keep-outs, none:

.. code-block:: text

   ECO spare check: 2 markers on the patch nets          (attempt 1)
   ECO spare check: 0 markers on the patch nets          (attempt 2, 22:17)
   keep-out on M3 at 130.014 156.043 um
   keep-out on M3 at 139.590 149.741 um
   routing violations 0
   antenna violations 0
   closest to a clock rule: spare_41_low_0 to clk_div2_driven on M3, 11599 against 36 nm

Each attempt took about 8 minutes on eight threads, six of them in the
router's passes over the die, at 2.5 GB.

Frozen figures
--------------

Sign-off run of 22:50 on the 2.1 layout, against the 2.0 final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 2.1
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 18
     - 18
   * - frozen items (ports, pins, pin order, outline, placement, base layers,
       clock tree, V4 to V9, M5 to M9, Pad)
     - unchanged
     - 19 of 19 pass
   * - wire length, vias
     -
     - 303,906 um (+350 um), 519,353 (+205)

Timing before and after
-----------------------

The flow's checks of each mode and corner read the 2.0 final database
(before) and the 2.1 one (after), each with its own extraction; the sign-off
runs time them with 5% OCV. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Flow, before
     - Flow, after
     - Sign-off 2.0 (18:36)
     - Sign-off 2.1 (22:50)
   * - func SS
     - setup
     - +12.80
     - +12.80
     - +12.8
     - +12.8
   * - func SS
     - hold
     - +26.96
     - +26.97
     - +27.0
     - +27.0
   * - func FF
     - hold
     - +5.81
     - +5.81
     - +5.8
     - +5.8
   * - shift SS
     - setup
     - +5,940.5
     - +5,940.5
     - +5,939.8
     - +5,939.0
   * - shift SS
     - hold
     - +18.48
     - +18.48
     - +19.0
     - +19.8
   * - shift FF
     - hold
     - +5.14
     - +5.14
     - +5.1
     - +5.1

No slew or capacitance miss before or after. The new paths end at
``u_wt_rx/swap_armed/D`` (setup slack at SS 676 ps before the patch, 413 ps
after) and ``u_regfile/s_axil_rdata[0]/D`` (622 ps, 522 ps), as the review
read them without OCV. In the Liberty models the setup of ``s_axil_awvalid``
and ``s_axil_wvalid`` at SS grows from 81 to 258 ps and that of
``s_axil_arvalid`` by 45 ps, inside the 1.1 ns AXI4-Lite budget. Clock
arrivals moved by under 0.01 ps through coupling. IR drop (2.26%) and power
(83.3 mW) are those of 2.0 and are estimates.

Function
--------

The bench patch (``eco/disarm_bench.patch``) adds a ``disarm`` test: ``ID``
must read ``VERSION`` 3, a 61-step script from the model with 48 meetings of
a strobe and a ``SWAP`` write, and a directed case for each row of the
interface's table with ``DISARM``, each reset after a disarm, and
disarm-like data written to other addresses, and for each soft reset bit
an ``ARM`` written before the reset starts and one during it, both lost. It
runs chained after
``swapreset``, since the bench list holds twelve runs. On the 2.0 RTL the new
test fails on ``VERSION`` and on every directed case. In the sign-off run of
22:50: bench 16 of 16, coverage 99.74% of lines and 99.61% of branches,
mutants 30 of 30 and 18 of 20 in control logic (the two known survivors),
gatesim 24 of 24. The configured draw put no mutant on a line that the RTL
patch adds; eight extra draws with the unchanged modules held free of
mutants drew eight on added lines of ``fhtx_regfile.sv`` and
``fhtx_wt_rx.sv``, and all were caught.

Runs that decided it
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - resynthesis of the patched RTL (``make eco-synth``, 20:16)
     - 54,361 cells, the netlist of the proofs and of ``equiv``
   * - first proof on the 2.0 database (20:30)
     - passed; a wrong gate passed as well (miter wire names), fixed
   * - first route (20:49) and first complete 2.1 layout (21:07)
     - 18 nets, 0 router violations; flow checks equal before and after
   * - sign-off of the first layout (21:10 to 21:26)
     - frozen, goals of cells, equiv, rtl, slack, LVS pass; routing (2) and
       DRC (1) corner-spacing misses; bench fails on ``VERSION`` (no bench
       patch yet); views not built
   * - design review (R31 to R35, ``doc/design_review.rst``)
     - bench patch, proof faults, a missing interface row, document errors,
       corner spacing to held wires
   * - ``make eco-final`` (21:28 to 21:54)
     - stopped in its checks after the route: the timing ECO's check script
       changed under the running make (review fixes R26 to R29 merged), and
       its macro lacked the round number; run again
   * - ``make eco-final`` (22:00 to 22:29)
     - two route attempts, 0 markers on the second; checks as above
   * - sign-off of 22:34, stopped at 22:51 before its end
     - routing and DRC pass; bench without its patch
   * - ``make views`` (22:35 to 22:50), views committed
     - LEF and shift SDC equal to 2.0's; Liberty and func SDC as above
   * - sign-off with ``--record`` (22:50 to 23:15)
     - SIGNOFF PASS, 30 checks; record N/A (figures written)
   * - release run, ``signoff run signoff/fhtx_eco.toml --release``, in the
       project's checkout on the same layout (23:17 to 23:50)
     - SIGNOFF PASS, 31 checks: lock compared, rebuilt 7 of 7, record 17 of
       17; bench patch of commit c0ba502

Clean build
-----------

``make signoff`` ran in one invocation in a clean clone of commit bebc883
with an empty build folder, from 08:05 to 11:20, with no
change to the checkout, and ended with exit 0. Both configurations read
SIGNOFF PASS, 2.0's ``6_final.def`` and ``6_final.v`` have the released
SHA-1, 2.1's are those of the layout signed off at 22:50 (a40ba13f... and
0a308497...), every committed view equals the one built, and every project
script passed with its fault run failing as it must. A layout run of release
2.2 shared the machine from 08:14 on.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (bebc883)
     - Outcome
   * - 2.0, synthesis to detailed route
     - 08:05 to 08:47
     -
   * - 2.0 timing ECO and final stage
     - 08:47 to 09:39
     - released ``6_final.def`` and ``6_final.v``
   * - 2.1 resynthesis, patch, proof, route (two attempts) and final stage
     - 09:39 to 09:58
     - 2 markers, then 0; layout equal to the one signed off
   * - views and SDF
     - 09:58 to 10:10
     - every committed view equal to the one built
   * - sign-off of ``fhtx`` (2.0)
     - 10:10 to 10:32
     - SIGNOFF PASS, 28 checks
   * - sign-off of ``fhtx-eco`` (2.1)
     - 10:32 to 10:55
     - SIGNOFF PASS, 30 checks, rebuilt 7 of 7, record 17 of 17
   * - release comparison, proof fault run, project scripts
     - 10:55 to 11:20
     - all pass, every fault run fails as it must
   * - release run, ``signoff run signoff/fhtx_eco.toml --release`` on that
       build from a checkout of bebc883 beside the lock
     - 11:33 to 12:00
     - SIGNOFF PASS, 31 checks: lock compared (1 of 1), rebuilt 7 of 7,
       record 17 of 17, frozen 19 of 19, bench 16 of 16, gatesim 24 of 24,
       mutants and coverage pass

An earlier clean build, started at 22:03 on commit 40f03fc, also ended with
exit 0 at 01:55, but its checkout was brought forward twice during the run
(to 4e9e813 and b1f5082, bench patch, views and documents), so it did not
count as the release's build. Its stage times:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Outcome
   * - 2.0, synthesis to detailed route
     - 22:03 to 22:53
     -
   * - 2.0 timing ECO and final stage, with the fixes of R26 to R29
     - 22:53 to 00:02
     - ``6_final.def`` 0dd7aefb... and ``6_final.v`` 953985b9..., the
       released SHA-1
   * - 2.1 resynthesis, patch and proof
     - 00:02 to 00:04
     - the patch table above, ECO PROOF PASS
   * - 2.1 route, two attempts, final report and checks
     - 00:04 to 00:32
     - 2 markers, then 0; ``6_final.def`` a40ba13f... and ``6_final.v``
       0a308497..., equal to those of the layout signed off at 22:50
   * - views of 2.1 and SDF
     - 00:32 to 00:47
     - every committed view equal to the one built
   * - sign-off of ``fhtx`` (2.0)
     - 00:47 to 01:03
     - SIGNOFF PASS, 28 checks (record 17 of 17; lock N/A beside the clone)
   * - sign-off of ``fhtx-eco`` (2.1)
     - 01:03 to 01:27
     - SIGNOFF PASS, 30 checks: rebuilt 7 of 7, record 17 of 17, frozen 19
       of 19, bench 16 of 16, coverage 99.74% and 99.61%, mutants 30 of 30
       and 18 of 20, cells 0, 0, 0, 0 and 18 nets rerouted
   * - release comparison and the proof's fault run
     - 01:27 to 01:28
     - ``6_final.def: OK``, ``6_final.v: OK`` (the odb 408c5d1c..., a
       third value for the same DEF); each fault run fails as it must
   * - project scripts on the 2.1 netlist and layout
     - 01:28 to 01:55
     - scan shift 16 of 16 chains (fault run names chains 3 and 12), reset
       and clock phase on RTL and netlist with SDF at SS and FF, clock tree
       (clk_core latest 342.0 ps, skew 43.5 ps, crossing pairs at most
       65.1 ps), SLVT 2.10%, floorplan and spares on the placed and final
       database, crossing relations, view checks: all pass, every fault run
       fails as it must
   * - ``make signoff``
     - 22:03 to 01:55
     - exit 0, no step failed


CI
--

``bash .ci/run`` with an empty HOME in clean clones, both while a ``make
signoff`` ran on the same machine: 1,772 s (29.5 minutes) at commit b1f5082,
where the two function runs and the placement ran one after another, and
805 s (13.4 minutes) at commit 73345d8, where the function runs go in the
background beside the placement. Both passed.

What was not run
----------------

- The bench tests an ``ARM`` written before and during each soft reset
  (review R33), but not one accepted on the reset's last edge.
- The sign-off run of 22:50 ran the bench patch before that test was added;
  the bench with it passed 16 of 16 runs (``--only design,bench``, 23:30 to
  23:38), and coverage and mutants with it run in the clean build.
- The scratch session keeps no non-default rule for the held clock nets.
  The route fails on a new wire inside a trunk's rule spacing, but only
  after routing.
