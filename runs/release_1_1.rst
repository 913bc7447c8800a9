Release 1.1
===========

Release 1.1 hands over the third layout of ``runs/closure.rst`` after the
ECO stage with the whole block routed again and the clock trim. It is signed
off: SIGNOFF PASS.

What was run
------------

``make signoff`` ran as one command in a clean clone of the repository, with
an empty build folder, on eight threads. Synthesis to the routed database
took about an hour; its routed database (``5_route.odb``) was byte for byte
the one of the development build (SHA-1 0b8d510c...), so the stage keys and
the fixed seed and thread count give the same layout from the committed
files. The first full run (commit 4c85e98, ECO from 18:42) read:

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Outcome
   * - ``make final views sdf`` (ECO with clock trim and repair, GDS,
       views, SDF)
     - built; ECO report below
   * - ``signoff run signoff/fhtx.toml``
     - SIGNOFF FAIL on three checks only: ``slack`` and ``electrical``,
       because nothing failed under their pending rows any more, and
       ``rebuilt``, because the committed Liberty models were those of the
       layout before the ECO; 26 checks passed
   * - scan shift of the final netlist
     - PASS: every chain shifts
   * - scan shift fault run
     - could not run: it stitched a copy of the placed database, which a
       clean build has stitched already (FLW-0503). ``make signoff`` now
       runs it on the final netlist.
   * - four-state reset and clock phase on the RTL, and on the netlist with
       SDF at SS and FF, with their fault runs
     - PASS; each fault run fails as it must
   * - clock tree, Vt share, utilization, with their fault runs
     - PASS (clock figures below; 2.14% SLVT); every fault run fails as it
       must
   * - floorplan and crossing relations, with their fault runs
     - PASS; each fault run fails as it must
   * - view checks, with their fault runs
     - PASS for both Liberty models (0.00 ps worst over 1,306 arcs) and the
       abstract; the fault runs fail as they must

The views were committed from that build, the pending rows removed and the
fault run's target fixed (commit 1ea2939), and ``make signoff`` ran again in
the same clone from 19:30 to 20:02. It found every stage key unchanged, built
the views and the SDF again, and every step passed: ``signoff run`` read
SIGNOFF PASS (29 checks pass; ``lock`` is not applicable in the clone, whose
parent folder holds no lock), the scan shift passed on all 16 chains and its
fault run named chains 3 and 12 as broken, and every other script and fault
run read as in the table above. Its log names no failed step, and the
target fails if any step fails.

ECO
---

``build/flow/reports/asap7/fhtx/base/5_eco.rpt`` of the clean build::

                                 worst slack (ps)  under the margin
   mode   corner check        before        after   before    after  fixed
   func   slow   setup         17.23        20.55        0        0      0
   func   slow   hold          17.30        27.61        0        0      0
   func   fast   hold          -2.20         5.44       39        0     39
   shift  slow   setup       5978.88      5984.86        0        0      0
   shift  slow   hold           5.59        17.21        0        0      0
   shift  fast   hold           1.52         5.18        5        0      5

   slew misses at SS, both modes: 3 -> 0; capacitance: 0 -> 0
   Buffers added: 50 (43 hold, 7 slew)
   Clock trim: core root 2 of 7 stages out (31.5 ps), ungated chain 2 of 16
   (40.7 ps), div4 scan_clk branch 2 of 5; predicted clk_core latest sink
   362.9 -> 331.3 ps, crossing pairs 38.1 -> 69.7 ps, shift spread
   91.1 -> 49.8 ps
   Route: 99 nets changed, 58,252 wires drawn again, 0 violations

Clock tree
----------

``signoff/checks/clock_tree.tcl`` on the final layout, at SS without the OCV
derates::

   clock      sinks      min     mean      max  limit   skew  limit
   clk_core    3802    290.0    317.4    331.3    350   41.3     80
   clk_div2     865    334.7    362.1    380.0    420   45.3     80
   clk_div4    1060    350.6    360.6    384.0    420   33.3     80
   crossing pairs: at most 67.5 ps (clk_core to clk_div2), least -56.5 ps
   mode shift: scan_clk skew 61.8 ps (48.4 at TT, 58.1 at FF)

Sign-off
--------

``signoff run signoff/fhtx.toml --record`` in the project's own checkout,
whose build folder held the clean clone's build (run of 20:13), compared the
lock too::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fhtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: setup +20.5 ps (clk_core, func, SS), hold +5.2 ps (shift, FF;
+5.4 ps in func at FF), power 83.3 mW, static drop 2.26% on VDD and 1.79% on
VSS, cell area 7,367 um2, wire 300,168 um, 54,289 synthesized cells.
``runs/signoff.csv`` holds them, and ``runs/fhtx_route.png`` is the picture
of this layout (``make route-image``).
