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

What is open
------------

The eleven slew misses belong to one read-decode net of the register file
whose loads the copied read multiplexer added. The repair saw it by its
placement estimate and left it with a 5% margin and again with 15%. The
repair now scales the estimate's wire resistance and capacitance by 1.5 for
the changed nets only (the others keep their extracted values); in mode
shift at SS it then buffered eight nets (16 buffers), and at FF three
buffers went in for a slew and a capacitance miss. The route drew 735 nets
with 0 violations, and the ECO stage's checks on the extracted layout (run
of 04:23) read::

   ECO after func slow: worst setup slack 20.77 ps, 0 endpoints under the margin of 5 ps
   ECO after func slow: 0 pins over the slew limit
   ECO after func fast: worst hold slack 5.28 ps, 0 endpoints under the margin of 5 ps
   ECO after shift slow: worst hold slack 16.30 ps, 0 endpoints under the margin of 5 ps
   ECO after shift fast: worst hold slack 1.36 ps, 1 endpoints under the margin of 5 ps
   ECO after shift fast: 0 pins over the capacitance limit

No sign-off run has read that layout yet, and the views, the clock tree
check, ``make signoff`` and ``signoff run --release`` on it are not done.
