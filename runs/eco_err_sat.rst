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
touched nets and runs the incremental global route.
``flow/eco_function_route.tcl`` routes the nets without wires around the
routed block. The release's timing ECO (``flow/eco.mk``, with the clock trim
off) then checks every mode and corner, repairs, and the same route script
draws what the repair changed.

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
- On that layout, the first repair session stopped with ``EST-0104``
  (inconsistent parasitics state). New nets whose names had the prefix in
  front of the hierarchy (``eco_u_core/...``) were written into the SPEF and
  not found when it was read back. The prefix now goes on the last part of a
  name. The same layout read 86 input pins over the slew limit at SS, all on
  new cells fed by a register output without its buffer tree, which is why
  new inputs now take the nearest buffered copy.
