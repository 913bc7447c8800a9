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
