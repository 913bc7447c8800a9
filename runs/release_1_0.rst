Release 1.0
===========

Release 1.0 hands over the third layout of ``runs/closure.rst``. It is not
signed off.

What was run
------------

``make signoff`` was not run as one command from an empty build folder,
because that takes about two hours on eight threads. Its parts were run on
the build folder in which every stage of ``make`` had run from the committed
scripts. The stage keys of that folder (``build/flow/stamps/base``) hash every
input of every stage, and ``make final`` on commit c36deaf found all of them
unchanged, so the folder holds what ``make`` builds from that commit. Later
commits touch only documents, records, the committed views and the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Outcome
   * - ``make final views sdf`` (synthesis to GDS, ECO stage in report mode,
       views, SDF)
     - built; stage keys equal to commit c36deaf
   * - ``signoff run signoff/fhtx.toml``
     - SIGNOFF OPEN: 28 checks pass (among them rtl, equiv, lvs, drc, routing, ir, clocks, gatesim, rebuilt, record), slack and electrical are open under their pending rows
   * - scan shift of the final netlist, and its fault run
     - PASS: all 16 chains shift (the longest 377 flops); the fault run fails
       as it must
   * - four-state reset and clock phase on the RTL, with their fault runs
     - PASS; each fault run fails as it must
   * - clock phase on the netlist with SDF at SS and FF, with its fault run
     - PASS at both corners; the fault run fails as it must
   * - clock tree, Vt share, utilization, with their fault runs
     - clock tree FAIL (clk_core insertion 362.9 ps, scan_clk skew 91.1 ps,
       both pending); Vt share PASS (2.14% SLVT); utilization PASS (52.4%);
       every fault run fails as it must
   * - floorplan and crossing relations, with their fault runs
     - PASS; each fault run fails as it must
   * - view checks, with their fault run
     - PASS for both Liberty models (0.00 ps worst over 1,306 arcs) and the
       abstract; the fault runs fail as they must

The release run
---------------

``signoff run signoff/fhtx.toml --release`` holds the release bars, under
which nothing may be open::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_wt_rx/beam_ce$_SDFF_PP0_/SI 0.3853 ns (at most 0.32), u_regfile/_2067_/B 0.3687 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst u_wt_rx/beam_ce$_SDFF_PP0_/SI 0.3853 ns (at most 0.32), u_regfile/_2067_/B 0.3687 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail hold/func/FF: -0.002205 ns (at least 0), s_grid_tdata[39] to u_grid_port/ring_wdata[39]$_DFFE_PP_/D; 2 of 6648 endpoints miss, by 0.003397 ns in all
   SIGNOFF FAIL fhtx (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults

Every other check passes under the release bars too. The figures of
``runs/signoff.csv`` were recorded by the run of 15:12 (``--record``) on the
same layout with the ECO's repair, and the release layout's figures lie
within their tolerances (``record`` passes).

Open items
----------

These are the items of ``signoff/pending``, with their figures:

- clk_core insertion 362.9 ps at SS against 350 ps, and scan_clk skew
  91.1 ps in mode shift against 80 ps (``clock_tree.rst``).
- Hold -2.2 ps at FF in mode func at two grid inputs, and three pins over
  the slew limit at SS; the ECO stage that fixed them broke the routing
  elsewhere, so its repair is off (``closure.rst``).
