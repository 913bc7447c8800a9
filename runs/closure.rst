Closure of the frozen RTL
=========================

Two layouts were built from the frozen RTL (with the one change of its RTL
freeze section) through sign-off. Both run every stage from the committed
scripts through ``make``, on eight threads with the router's seed fixed.

Second layout
-------------

The second layout took the new grid, the chains by clock domain, the trees
balanced at SS and the shift clock's balance, and routed with no overflow
and no router violation. Sign-off read (run of 13:10, ``signoff run
signoff/fhtx.toml``)::

   FAIL  electrical   9 of 14 items passed
           fail slew/func/SS: 4 pins over; worst u_core/u_wbank_ctrl/wbank_addr[24]$_DFF_P_/SI 0.446 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
           fail hold/func/FF: -0.01534 ns (at least 0), s_grid_tdata[123] to u_grid_port/ring_wdata[123]$_DFFE_PP_/D; 15 of 6655 endpoints miss
           fail hold/shift/FF: -0.0159 ns (at least 0), scan_in[9] to u_core/u_lane_array/out_sample[5]$_SDFF_PP0_/SI; 8 of 6679 endpoints miss
   OPEN  rtl          4 of 6 items passed
           fail registers: 383 of 5873 registers' next states differ from the RTL: u_wt_rx.bank_wdata_q[0], ...
           note: 12 registers of the final netlist have no partner: u_wt_rx.merge_step[2], u_wt_rx.state[2], u_wt_rx.state[3], ...
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row fhtx:ir:drop/*: remove the row

The drop met its limit with the new grid: 2.25% on VDD at 83.6 mW. Setup
was met in both modes at every corner (+31.1 ps on clk_core at SS). Three
causes were left:

- The hold misses were a few ps at input ports and scan inputs, which the
  estimate before routing had passed with its margin. The flow had no stage
  for them, so ``flow/eco.mk`` now runs after routing: it extracts the
  layout, reads every mode and corner, puts buffers on hold misses under
  5 ps, repairs slew and capacitance at SS, sizes for setup, and reroutes
  only the nets it touched.
- The ``rtl`` failure was not a working-tree snapshot, as the first sign-off
  record had supposed. Synthesis recoded the weight receiver's state
  registers to one-hot (``merge_step`` became three flops), so they had no
  partner in the RTL. ``flow/synth_keep.tcl`` now keeps every state
  register's RTL encoding.
- In mode shift about 1,950 hold buffers went to macro inputs whose enables
  the wrappers hold at 0; see ``hold_buffers.rst``.

Third layout
------------

The third layout is the second one's flow with those fixes. It routed with
no overflow and 0 router violations, and the ECO stage read::

   mode   corner check   before (ps)   after (ps)   misses     left  fixed
   func   slow   setup         17.23        17.23        0        0      0
   func   slow   hold          17.30        17.30        0        0      0
   func   fast   hold          -2.20         5.23       39        0     39
   shift  slow   setup       5978.88      5978.88        0        0      0
   shift  slow   hold           5.59         9.99        0        0      0
   shift  fast   hold           1.52         5.25        5        0      5

It added 44 hold buffers and 3 buffers on one long net that was over the
slew limit in mode shift, and rerouted 92 nets in two passes. Its router
check read 0 violations, but sign-off read the whole layout (run of 15:14)::

   FAIL  drc          2 of 7 items passed
           fail rule/M3.S.6: 969 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none
           fail rule/V1.M2.EN.2: 23735 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   FAIL  routing      5 of 16 items passed
           fail rules/Corner_Spacing/M3: 2606 in .../routing/violations.txt
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 170.436 51.255 um, ...

The route that did this holds every other net as special wiring around the
change, with the stored access points cleared. The faults lie far from the
rerouted nets, and we did not find which part of that scheme causes them in
the time left. The ECO stage's repair is therefore off (``ECO_REPAIR = 0`` in
``flow/eco.mk``): it still extracts the layout and reports every mode and
corner, and passes the routed database on.

With the repair off, the third layout read, before any change after routing::

   ECO before func slow: worst setup slack 17.23 ps, 0 endpoints under the margin of 5 ps
   ECO before func fast: worst hold slack -2.20 ps, 39 endpoints under the margin of 5 ps
   ECO before shift fast: worst hold slack 1.52 ps, 5 endpoints under the margin of 5 ps

and sign-off (run of 15:40, with the pending rows)::

   OPEN  slack        fail hold/func/FF: -0.002205 ns (at least 0), s_grid_tdata[39] to u_grid_port/ring_wdata[39]$_DFFE_PP_/D; 2 of 6648 endpoints miss
   OPEN  electrical   fail slew/func/SS: 3 pins over; worst u_wt_rx/beam_ce$_SDFF_PP0_/SI 0.3853 ns (at most 0.32)

Every other check passes, among them rtl (the state registers now match),
ir, drc, lvs, routing, equiv, gatesim, clocks and rebuilt. The clock tree
check gives the same figures as above, because the ECO changed no clock net.

ECO with the block routed again
------------------------------

The ECO's route session now draws the whole block again on the kept global
route guides, as the trap list of the signoff command's closing help
(section asap7, at 20,000 cells and more) reports for an ECO on a routed
block: every signal and clock wire is destroyed, the guides stay, the changed
nets take the guides of the incremental global route, and the detailed
router runs with the route stage's arguments. The checks also count slew and
capacitance misses now, and the report fails on any slack under zero or any
electrical miss after the route.

On the third layout (commit 1d4c317, development build, ECO run of 16:33) the
same 47 buffers as before went in, and the route took 26 minutes with 0
violations::

   mode   corner check        before        after   under the margin
   func   slow   setup         17.23        23.24      0 -> 0
   func   slow   hold          17.30        17.18      0 -> 0
   func   fast   hold          -2.20         4.69     39 -> 3
   shift  slow   hold           5.59         9.49      0 -> 0
   shift  fast   hold           1.52         4.94      5 -> 2
   slew misses at SS, both modes     3 -> 0

Sign-off on it (run of 17:40, ``build/signoff/eco_full``) passed drc,
routing and lvs, which the held-net route had failed, and slack (setup
+23.2 ps, hold +4.7 ps) and electrical; it failed only on the two pending
rows that nothing failed under any more, and on the committed views, which
the ECO had changed. The five endpoints between 0 and 5 ps show that the
route moves slack by up to about 5 ps, which the margins cover.

Clock trim in the ECO
---------------------

The ECO stage then took on the clock tree's two misses at their cause (see
``clock_tree.rst``, fourth attempt): it trims the delay chains that the CTS
stage built on the placement estimate, using the extracted trees. On the
third layout (ECO run of 17:38, clock tree check of 18:25) the trim and the
repair ended with every slack at or above zero (setup +22.7 ps, hold +5.1 ps
in mode func and +4.6 ps in mode shift at FF), and the clock tree check
passed at every corner in both modes. One pin, ``u_reset/_272_/A``, came out
of the route 0.98 ps over the slew limit, having been under it before;
``repair_design`` in the ECO now keeps a 5% margin to the slew and
capacitance limits, as the hold repair keeps 5 ps.

Release 1.1
-----------

``make signoff`` in a clean checkout rebuilt the third layout byte for byte
to the routed database and ran the ECO with the clock trim, the repair with
its slew margin and the full route. Sign-off reads SIGNOFF PASS on it, and
every project script passes (``release_1_1.rst``). Figures of the table
below for the release are those of that build.

.. list-table:: First layout, third layout and release 1.1
   :header-rows: 1

   * - Figure
     - first layout
     - third layout, repair off
     - release 1.1
   * - setup, clk_core at SS
     - +30.7 ps
     - +17.2 ps
     - +20.5 ps
   * - hold at FF, func / shift
     - +5.6 / -0.27 ps
     - -2.2 / +1.5 ps
     - +5.4 / +5.2 ps
   * - static drop, worst rail
     - 10.7%
     - 2.26% (VDD)
     - 2.26% (VDD)
   * - slew misses
     - 5,719
     - 3
     - 0
   * - clk_core insertion at SS
     - 356.7 ps
     - 362.9 ps
     - 331.3 ps
   * - scan_clk skew in shift
     - 137.3 ps
     - 91.1 ps
     - 61.8 ps
   * - crossing pairs at SS
     - 62.6 ps
     - 38.1 ps
     - 67.5 ps
   * - hold buffers
     - about 1,500
     - 2,854
     - 2,897 (43 in the ECO)
   * - cell area
     - 7,845 um2
     - 7,363 um2
     - 7,367 um2
   * - rtl
     - fail
     - pass
     - pass
