ECO: clipped-sample counter ERR_SAT (release 1.2)
=================================================

Release 1.2 adds ``ERR_SAT`` as a functional ECO on the signed-off 1.1
database. The frozen RTL and scripts are untouched, so ``make`` still builds
the 1.1 database, and the sign-off run of the 1.1 configuration on it read
SIGNOFF PASS again (29 checks, run of 23:52, ``build/signoff/fhtx``). The
change itself is three patches in ``eco/``: the RTL
(``err_sat_rtl.patch``), and the model, generator, cases and testbench
(``err_sat_bench.patch``), which ``make eco-source`` applies to a copy under
``build/eco/src``.

Flow
----

``make eco-final`` synthesizes the patched RTL with the release's settings
(variant ``eco``) and hands the netlist and the 1.1 final database to
``flow/eco_patch.py``:

1. Every net of both netlists gets a structural key over registers, macros,
   ports and constants. Buffers are passed through, inverter pairs cancel and
   commutative inputs are sorted, so that repair leaves a key unchanged. The
   1.1 synthesized netlist against the 1.1 final database gives 0 differing
   endpoints.
2. An endpoint (register or macro input, output port) whose key differs but
   whose cone has the same registers and ports in both is proved by Yosys
   (``equiv_make``, ``equiv_simple``, ``equiv_induct`` on the cells' Liberty
   functions). Synthesis of the patched RTL restructured 661 endpoints of
   unchanged function, in modules the patch did not touch too, and all but
   two were proved equal. The two left, ``s_axil_rresp[1]`` and
   ``s_axil_bresp[1]``, and the 16 ``s_axil_rdata`` bits whose cones reach
   the new counter, are the changed endpoints.
3. The cone of each changed endpoint is copied, with new registers made as a
   cone reaches them. A net of the cone is taken from the database where one
   has its key, or else where random simulation proposes a database net of
   the same function and Yosys proves the pair (366 of 413 candidates). The
   rest is copied. Inputs of new cells then move to the nearest buffered copy
   of their database net.
4. New flops become scan flops after the nearest chain member on the same
   clock, and take the nearest leaf net of their clock.
5. Database gates that lose every load are removed.

``flow/eco_function.tcl`` applies the patch to the 1.1 final database, locks
every start cell while the new ones are legalized, destroys the wires of the
touched nets and runs the incremental global route. Four repair sessions
(``flow/eco_function_repair.tcl``: hold at FF in modes shift and func, then
slew, capacitance and setup at SS) work on that database, whose changed nets
keep their placement estimate and all others their extracted values.
``flow/eco_function_route.tcl`` then routes the nets without wires around the
routed block, once, and the release's checks (``flow/eco.mk``, ``eco-after``)
time every mode and corner on the extracted result. The stage fails on any
slack under zero or any slew or capacitance miss.

What failed on the way
----------------------

- A first trial with only ``VERSION`` changed (2 endpoints, 11 cells added,
  13 removed, 30 nets) routed in 18 minutes with 0 violations, and sign-off's
  ``drc``, ``routing`` and ``lvs`` passed on it. Its ``frozen`` check listed
  the 13 removed cells as placement changes, which is how the exception list
  below was found to be needed.
- With structural keys alone, the clip flag's cone copied the finishing-lane
  select and both shifters of the output stage: 822 cells added, 366 of them
  in the lane array. Matching by function took the lane array down to four
  cells (the design review's finding R16).
- The first route stopped after 20 minutes on a pin without an access point
  (``DRT-1231``) of ``u_core/u_interp/channel[1].tree_carry[27]``, a net that
  the ECO had not touched. The retry destroyed that net's wire as well and
  routed. The pin now stands in ``flow/eco_release_nets.txt``, so that the
  first route runs once.
- On that layout the release's repair (``flow/eco.tcl``) stopped in its
  first session with ``EST-0104`` (inconsistent parasitics state). A small
  session reproduced it: ``repair_timing -hold`` after
  ``estimate_parasitics -placement`` stops on the 1.1 final database and on
  the ECO's routed one, and runs on the 1.1 routed database of the route
  stage and on the patched database before its route. Taking the
  parasitics from extraction alone avoided it. The same layout read 86
  input pins over the slew limit at SS, all on new cells fed by a register
  output without its buffer tree, which is why new inputs now take the
  nearest buffered copy, and one pin over the capacitance limit at FF.
- With the repair on extracted parasitics (1 hold buffer, 3 buffers and one
  resized cell for slew), the second route of 8 nets stopped three times in
  its pin access with a segmentation fault, after ``Error2: bp.y() >=
  ep.y()`` on zero-length segments of the first route's wires and
  ``pin not visited`` on nets that neither step had touched
  (``u_wt_rx/beam_q[77]``, ``active_slot``). Moving the repair ahead of the
  one route did not help while the repair sessions ran the extractor
  themselves: the route stopped the same way. A database that the extractor
  has run on comes back with wires that the router cannot start from (the
  1.1 ECO met the same when it kept the old wires, see ``closure.rst``). The
  repair sessions now read a SPEF that a session of its own extracted, and
  all repair comes before the ECO's one route.
- That layout routed (720 nets, 0 violations) and met every check of the
  ECO stage, but the scan shift of its netlist found chains 5, 6, 7 and 12
  broken: ``scan_out[5] follows no scan input through up to 758 flops``.
  The patch made the new flops' output nets without connecting the flops to
  them, so the 20 new registers drove nothing and their loads, the scan
  successors among them, hung on undriven nets. Timing did not see it,
  since an undriven input starts no path. The patch now connects them, and
  the layout was made again.

- ``make signoff`` in a clean clone with an empty build folder (commit
  051cb25) rebuilt the 1.1 database byte for byte (``5_route.odb``, SHA-1
  0b8d510c..., and the same final netlist and DEF) and the ECO up to its
  route, then stopped in the checks after the route: they read the checks
  before the ECO of the same variant, which the development build held from
  an earlier trial and the clean build did not have. Written from the
  patched database they stopped too (``FLW-0801``: 715 loaded drivers
  without parasitics, the nets that the route had not drawn yet). The
  repair stage now writes them first from the ECO's start, the 1.1 final
  database with its parasitics (commit 0af9715); the repair sessions and
  the route are unchanged.

Results on the first complete ECO layout
----------------------------------------

The patch (``build/flow/reports/asap7/fhtx/eco/5_0_patch.txt``)::

   endpoints_restructured 661
   endpoints_proven_equal 659
   endpoints_changed 18
   nets_to_copy 802 functional_candidates 413 functional_proven 366
   registers_new 20
   cells_added 424
   cells_removed 236

The repair added two buffers for a capacitance miss at FF, and the route
drew 718 nets with 0 violations. Sign-off ran on a copy of that layout
(variant ``ecosnap``, run of 03:42, ``build/signoff/ecosnap``) with the ECO
configuration less its committed views::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 236 changes
           note: clock_tree: frozen.except allows 20 changes
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst u_regfile/_2217_/C 0.3303 ns (at most 0.32)
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL fhtx-eco (not signed off): 28 passed; failed: electrical, record

Its frozen figures are 426 cells added, 236 removed, 0 resized, 0 moved and
1,000 nets rerouted. Equivalence with the resynthesized netlist, RTL,
gate-level simulation, DRC, LVS, routing, crossings, coverage and mutants
passed. The scan shift of its netlist passed on all 16 chains.

.. list-table:: Worst slack in ps, release 1.1 (run of 23:52) and the ECO (run of 03:42)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - 1.1
     - ECO
   * - func
     - SS
     - setup
     - +20.5
     - +20.8
   * - func
     - SS
     - hold
     - +27.6
     - +28.0
   * - func
     - FF
     - hold
     - +5.4
     - +5.3
   * - shift
     - SS
     - hold
     - +17.2
     - +16.4
   * - shift
     - FF
     - hold
     - +5.2
     - +1.2

The worst shift hold path at FF runs from ``scan_in[12]`` to
``u_regfile/err_swap_count[2]``, the flop after which the chain takes the
new counter bits. The clock tree check was not run on an ECO layout; the
ECO adds 20 sinks to existing leaf nets and changes no tree cell (the
frozen check's clock tree item lists only the 20 new sinks).

Results on the released ECO layout
----------------------------------

The eleven slew misses above belonged to one read-decode net of the register
file whose loads the copied read multiplexer added. The repair saw it by its
placement estimate and left it with a 5% margin and again with 15%. The
repair now scales the estimate's wire resistance and capacitance by 1.5 for
the changed nets only (the others keep their extracted values); in mode
shift at SS it then buffered eight nets (16 buffers), and at FF three
buffers went in for a slew and a capacitance miss. The route drew 735 nets
with 0 violations, and the ECO stage's checks on the extracted layout (ECO
run of 04:16, ``make eco-final``) read::

   ECO after func slow: worst setup slack 20.77 ps, 0 endpoints under the margin of 5 ps
   ECO after func slow: 0 pins over the slew limit
   ECO after func fast: worst hold slack 5.28 ps, 0 endpoints under the margin of 5 ps
   ECO after shift slow: worst hold slack 16.30 ps, 0 endpoints under the margin of 5 ps
   ECO after shift fast: worst hold slack 1.36 ps, 1 endpoints under the margin of 5 ps
   ECO after shift fast: 0 pins over the capacitance limit

Sign-off of the ECO configuration on that layout, with the views built from
it (``signoff run signoff/fhtx_eco.toml --record``, 05:09 to 05:22,
``build/signoff/fhtx-eco``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 236 changes
           note: clock_tree: frozen.except allows 20 changes
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fhtx-eco: 30 passed; not applicable: antenna, levels, faults, record

Its frozen figures are 443 cells added (424 by the patch, 19 by the
repair), 236 removed, 0 resized, 0 moved and 1,018 nets rerouted. The worst
slew is 294.1 ps at SS (limit 320 ps), the worst capacitance 16.0 fF
(limit 23.0 fF). Equivalence, RTL, gate-level simulation of the synthesized
and final netlists (24 runs), DRC, LVS, routing, crossings, coverage (99.7%
of lines) and mutants (30 of 30, control 18 of 20, the two known survivors)
passed.

.. list-table:: Worst slack in ps, release 1.1 (sign-off run of 04:41) and the ECO (sign-off run of 05:09)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - 1.1
     - ECO
   * - func
     - SS
     - setup
     - +20.5
     - +20.8
   * - func
     - SS
     - hold
     - +27.6
     - +27.7
   * - func
     - FF
     - hold
     - +5.4
     - +5.3
   * - shift
     - SS
     - hold
     - +17.2
     - +16.2
   * - shift
     - FF
     - hold
     - +5.2
     - +1.1

The worst shift hold path at FF runs from ``scan_in[12]`` to
``u_regfile/err_swap_count[2]``, the flop after which the chain takes the
new counter bits; it keeps 1.1 ps, under the ECO stage's own margin of 5 ps
and above sign-off's zero.

Clock tree
----------

``signoff/checks/clock_tree.tcl`` on the 1.1 layout (``make signoff`` of
release 1.1) and on the ECO's (``build/eco/checks``, 04:50), at SS:

.. list-table:: Clock figures at SS in ps (insertion from the clk_core pin)
   :header-rows: 1

   * - Clock
     - Sinks 1.1
     - Sinks ECO
     - Latest 1.1
     - Latest ECO
     - Skew 1.1
     - Skew ECO
   * - clk_core
     - 3,802
     - 3,806
     - 331.3
     - 331.8
     - 41.3
     - 41.3
   * - clk_div2
     - 865
     - 881
     - 380.0
     - 395.7
     - 45.3
     - 60.7
   * - clk_div4
     - 1,060
     - 1,060
     - 384.0
     - 384.4
     - 33.3
     - 33.1
   * - scan_clk, mode shift
     - 5,727
     - 5,747
     - 352.8
     - 361.9
     - 61.8
     - 70.6

The 20 new flops hang on existing leaf nets (16 on clk_div2, 4 on clk_core)
and no tree cell changed. The latest clk_div2 sink is now a new one,
``u_regfile/err_sat_count[7]``, which raised that clock's skew by 15.4 ps and
the worst crossing pair (clk_core to clk_div2) from 67.5 to 77.4 ps, against
the limit of 80 ps. Insertion stays under its limits (350 ps and 420 ps).
Sign-off's port skew of clk_div2 is 30.1 ps at SS, also at that flop
(limit 100 ps).

Project scripts on the ECO
--------------------------

Run on the ECO's final netlist and database (04:41 to 05:12, and the floorplan
check again at 05:12 after its change): scan shift through all 16 chains
passed and its fault run named the broken chains; four-state reset and clock
phase on the patched RTL and clock phase on the final netlist with SDF at SS
and FF passed, each fault run failing as it must; clock tree, Vt share
(2.13% SLVT) and utilization passed with their fault runs; the crossing
relation check passed on the resynthesized netlist with its fault run; the
view checks passed for both Liberty models, the abstract and the four SDC
files, with their fault runs.

The floorplan check first failed on the ECO's database: it allowed plain
flops only on the ``clk_core`` net itself and the root gate's output, which
holds on a placed database but not behind a built clock tree, and named the
28 plain flops of the clock stop control. The check now follows both nets
through the tree's buffers; on the ECO's database it reads 5,712 scan flops
and 28 plain flops on the root clock and passes, and on the 1.1 placed
database its figures are unchanged. Its fault run on the ECO also hangs one
plain flop on a clk_div2 leaf net, and the check names it.
