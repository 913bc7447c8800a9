Runs
====

One row a run that decided something. Slack at SS for setup and at FF for
hold, in ps, on clk_core unless noted; clocks are ideal before the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - first placement (``first_placement.rst``)
     - first RTL, array multipliers
     - placement
     - +154.1
     - 0
     - -18.5
     - not routed
     - not routed
     - 10,522 um2
   * - placement, ``ABC_AREA = 1`` (``first_placement.rst``)
     - Booth lanes
     - placement
     - +78.0
     - 0
     - -18.4
     - not routed
     - not routed
     - 6,898 um2
   * - placement, ``ABC_AREA = 0`` (``first_placement.rst``)
     - Booth lanes
     - placement
     - +66.4
     - 0
     - not read
     - not routed
     - not routed
     - 6,105 um2
   * - first layout (``first_layout.rst``)
     - sidebands held by the reset flag
     - GDS
     - +30.7 (eleven sideband outputs -850)
     - 0 (sideband outputs -8,662)
     - +5.6
     - 0
     - 0
     - 7,995 um2
   * - first sign-off run (``first_signoff.rst``), on the first layout
     - as the first layout
     - sign-off
     - +30.7, all clocks and modes met
     - 0
     - -0.27 (one shift endpoint at FF)
     - 0
     - 0 (router and deck)
     - 7,845 um2
   * - ``c1``, ``c2``, ``c3`` (``clock_tree.rst``, ``hold_buffers.rst``)
     - frozen RTL
     - clock tree
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - second layout (``closure.rst``), frozen RTL, new grid, tree of 12:26
     - frozen RTL with one ring module and one arithmetic package; state
       registers recoded by synthesis
     - sign-off
     - +31.1, all clocks and modes met
     - 0
     - -18.5 (25 endpoints at ports and scan inputs, SS to FF)
     - 0
     - 0 (router and deck)
     - 7,419 um2
   * - third layout with ECO repair (``closure.rst``)
     - as the second, state registers in their RTL encoding
     - sign-off
     - +17.2
     - 0
     - +5.2 after the ECO
     - 0
     - 0 from the router; sign-off routing 3,279 and deck 23,735 V1
       enclosure faults from the ECO's route
     - 7,367 um2
   * - third layout, ECO repair off (``closure.rst``, ``release_1_0.rst``)
     - as above
     - sign-off
     - +17.2, all clocks and modes met
     - 0
     - -2.2 (two grid inputs at FF in mode func)
     - 0
     - 0 (router and deck)
     - 7,363 um2

   * - third layout, ECO with the whole block routed again (``closure.rst``),
       development build of commit 1d4c317
     - as above
     - sign-off
     - +23.2, all clocks and modes met
     - 0
     - +4.7
     - 0
     - 0 (router and deck)
     - 7,367 um2
   * - third layout, ECO with the clock trim (``clock_tree.rst``),
       development build, trim without its slew margin
     - as above
     - ECO route and clock tree check
     - +22.7
     - 0
     - +4.6 (mode shift at FF)
     - 0
     - 0 from the router; one pin 0.98 ps over the slew limit
     - not read
   * - release 1.1 (``release_1_1.rst``), ``make signoff`` in a clean
       checkout: third layout, ECO with clock trim, repair and full route
     - as above
     - sign-off
     - +20.5, all clocks and modes met
     - 0
     - +5.2 (mode shift at FF; +5.4 in mode func)
     - 0
     - 0 (router and deck)
     - 7,367 um2
   * - ECO trial with ``VERSION`` only (``eco_err_sat.rst``), patch of 11
       cells on the 1.1 database, incremental route of 30 nets
     - 1.1 with ``ID_VERSION`` 2
     - route, sign-off ``drc``, ``routing``, ``lvs``
     - not read
     - not read
     - not read
     - 0
     - 0 (router and deck)
     - not read
   * - release 1.2 ECO, first layout: 424 cells added, 718 nets routed,
       release repair (``eco_err_sat.rst``)
     - 1.1 with ``eco/``
     - route; repair stopped (EST-0104)
     - +20.8
     - 0
     - +3.1 (mode shift at FF)
     - 0
     - 0 from the router; 71 pins over the slew limit at SS, one over the
       capacitance limit at FF
     - not read
   * - release 1.2 ECO, repair on extracted parasitics and a second route
       of 8 nets (``eco_err_sat.rst``)
     - 1.1 with ``eco/``
     - second route stopped (segmentation fault in pin access)
     - +20.8 (before the second route)
     - 0
     - +5.2 (before the second route)
     - 0
     - not routed
     - not read
   * - release 1.2 ECO, repair before the one route with the extractor in
       the repair sessions (``eco_err_sat.rst``)
     - 1.1 with ``eco/``
     - route stopped (segmentation fault in pin access)
     - +20.6 (estimate before the route)
     - 0
     - +5.2 (estimate before the route)
     - 0
     - not routed
     - not read
   * - release 1.2 ECO, repair on a separately extracted SPEF, one route
       of 720 nets (``eco_err_sat.rst``)
     - 1.1 with ``eco/``
     - final; scan shift broken on 4 chains (new flops' outputs unconnected)
     - +20.8
     - 0
     - +3.4 (mode shift at FF)
     - 0
     - 0 from the router
     - not read
   * - release 1.2 ECO with the new flops connected, one route of 718 nets
       (``eco_err_sat.rst``), sign-off of 03:42 on a copy
     - 1.1 with ``eco/``
     - sign-off
     - +20.8
     - 0
     - +1.2 (mode shift at FF; +5.3 in mode func)
     - 0
     - 0 (router and deck); 11 pins over the slew limit at SS
     - 7,392 um2
   * - release 1.2 ECO, repair on a 1.5 times wire estimate for the changed
       nets, one route of 735 nets (``eco_err_sat.rst``), ECO stage checks
       of the run that ended at 04:16
     - 1.1 with ``eco/``
     - final
     - +20.8
     - 0
     - +1.4 (mode shift at FF; +5.3 in mode func)
     - 0
     - 0 from the router; no slew or capacitance miss
     - not read
   * - the same layout, sign-off of 05:09 with its views (release 1.2,
       ``release_1_2.rst``)
     - 1.1 with ``eco/``
     - sign-off: SIGNOFF PASS
     - +20.8
     - 0
     - +1.1 (mode shift at FF; +5.3 in mode func)
     - 0
     - 0 (router and deck); no slew or capacitance miss
     - 7,395 um2
   * - release 2.0 first trial, development build: tree balanced before the
       ungated flops left the clock pin's net (``clock_tree.rst``,
       Release 2.0), stopped in detailed route
     - 2.0
     - global route
     - not read (the tree stage's balance was stale)
     - not read
     - not read
     - 0
     - not routed
     - not read
   * - timing ECO with the incremental route on the 1.1 routed database
       (``eco_route.rst``)
     - 1.1
     - ECO stage
     - +17.5
     - 0
     - +5.3 (mode shift at FF)
     - 0
     - 0 from the router; drc not run
     - not read
   * - first 2.0 layout, clean build of bb24d02, ECO in one round
       (``release_2_0.rst``)
     - 2.0
     - ECO stage, stopped on its checks
     - -12.5
     - not read
     - -12.3 (mode func at FF, a bank address pin)
     - 0
     - 0 from the router
     - not read
   * - the same layout after a second ECO round, sign-off of 13:49
       (``release_2_0.rst``)
     - 2.0
     - sign-off: SIGNOFF PASS
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0 (router and deck); no slew or capacitance miss
     - 7,449 um2
   * - release 2.0, ``make signoff`` in a clean clone from an empty build
       folder, checkout brought forward during the run
       (``release_2_0.rst``, Clean build)
     - 2.0
     - sign-off: SIGNOFF PASS; scripts pass (floorplan by hand)
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0 (router and deck); no slew or capacitance miss
     - 7,449 um2
   * - release 2.0, ``make signoff`` in a clean clone of commit 0073238
       from an empty build folder, one invocation; release run on it
       (``release_2_0.rst``, Clean build of the release)
     - 2.0
     - sign-off: SIGNOFF PASS (29 checks; release run 30); every script
       passes
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0 (router and deck); no slew or capacitance miss
     - 7,449 um2
   * - release 2.0 final stage rebuilt from its route database with the
       fixes of review findings R26 to R29 (``eco_rounds.rst``)
     - 2.0
     - final stage: ``6_final.def`` and ``6_final.v`` equal to the
       release's, ``5_eco.rpt`` lists both rounds
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0 (router); deck not run again
     - 7,449 um2
   * - release 2.1, first complete layout of the metal-only ECO on the clean
       2.0 build (``release_2_1.rst``)
     - 2.1 patch
     - sign-off: routing 2 and DRC 1 corner-spacing misses; bench without
       its patch
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 2 router-check markers, 1 deck marker (M3 corner spacing)
     - 7,449 um2
   * - release 2.1, route repeated with keep-outs at the rule check's
       markers; sign-off of 22:50 (``release_2_1.rst``)
     - 2.1 patch
     - sign-off: SIGNOFF PASS (30 checks), 0 cells added, removed, moved or
       resized, 18 nets rerouted
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0 (router check and deck)
     - 7,449 um2
   * - ``make signoff`` from an empty build folder, started on commit
       40f03fc and brought forward to b1f5082 during the run
       (``release_2_1.rst``, Clean build)
     - 2.0 and 2.1 patch
     - sign-off: SIGNOFF PASS for fhtx (28) and fhtx-eco (30); every script
       passes; 2.0 DEF and netlist the released ones
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0 (router check and deck)
     - 7,449 um2
   * - ``make signoff`` of commit bebc883 in one invocation from an empty
       build folder, and the release run on it (``release_2_1.rst``, Clean
       build)
     - 2.0 and 2.1 patch
     - sign-off: SIGNOFF PASS for fhtx (28) and fhtx-eco (30); release run
       SIGNOFF PASS (31, lock compared); every script passes
     - +12.8
     - 0
     - +5.1 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0 (router check and deck)
     - 7,449 um2
   * - release 2.2, first layout, three core root stages
       (``release_2_2.rst``)
     - 2.2
     - sign-off physical groups pass; clock tree check fails (clk_div2 to
       clk_core pair 93.9 ps)
     - +18.2
     - 0
     - +5.0 (mode shift at FF; +5.8 in mode func)
     - 0
     - 0
     - 7,514 um2
   * - release 2.2, five core root stages (``release_2_2.rst``)
     - 2.2
     - sign-off of 12:42: SIGNOFF PASS (29 checks); clock tree check and every script pass (clk_core latest 341.9 ps, pairs at most 62.0 ps)
     - +6.5
     - 0
     - +5.1 (modes func and shift at FF)
     - 0
     - 0
     - 7,517 um2
   * - release 2.2, slot fill mend, first layout (``release_2_2.rst``)
     - 462142e
     - final; clock tree check fails (latest clk_core sink 353.7 ps)
     - +32.8
     - 0
     - +5.0 (mode shift at FF; +7.7 in mode func)
     - 0
     - 0
     - not kept
   * - release 2.2, slot fill mend, second layout (``release_2_2.rst``)
     - 2c9869d
     - final, sign-off 28 checks pass (rebuilt and record fail); clock tree
       check fails (clk_div4 skew 80.1 ps, crossing pairs 82.8 and -84.0 ps)
     - +10.2
     - 0
     - +5.1 (mode shift at FF; +5.6 in mode func)
     - 0
     - 0
     - 7,527 um2
   * - release 2.2, clock tree stage only, four threads (``release_2_2.rst``)
     - 2c9869d
     - tree stage; on the placement estimate the worst crossing pair goes
       from 73.6 to 58.6 ps with the split at 1.0, macros by arrival and
       the crossing leaves
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not kept
   * - release 2.2, first run with the new tree (``release_2_2.rst``)
     - 2c9869d, flow of fa781c9
     - routed; the ECO stopped on SPEF node names (FLW-0801)
     - +8.2 (before the ECO)
     - 0
     - -9.2 (before the ECO)
     - 0
     - 0
     - not kept
   * - release 2.2, layout of the release, from an empty folder (``release_2_2.rst``)
     - 2c9869d, flow of af0022b
     - final; clock tree check passes (worst crossing pair 77.4 ps)
     - +7.6
     - 0
     - +5.1 (mode shift at FF; +5.3 in mode func)
     - 0
     - 0
     - 7,498 um2
