Static IR drop and the power grid
=================================

The first routed layout (``build/flow/results/asap7/fhtx/base/6_final.odb``)
missed the static drop limit of 3% on both rails. The sign-off command's own
check, run alone with ``signoff run signoff/fhtx.toml --only ir``, repeats the
figures of the full run exactly::

   OPEN  ir           0 of 2 items passed, 483 s
           fail drop/VDD: 10.731 % (at most 3), 75.1 mV at u_ingress_rf0/u_macro (19.26, 68.208)
           fail drop/VSS: 6.0943 % (at most 3), 42.7 mV at u_ingress_rf1/u_macro (19.26, 96.288)
           note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 11 points of power.sources

The check takes the workload's power at TT (82.7 mW, of which 53.4 mW is in
the macros), holds each feed point of ``[power] sources`` at its rail, and
solves the supply net with ``analyze_power_grid`` at the kit's resistances.
A feed point becomes a square of its strap's width. We run the same solver
script in our own sessions, with the instance powers of that run, so that
we can rebuild the grid and read the drop on each layer (the solver's
``IRDrop`` heat map, dumped per layer in a GUI session on an offscreen
display). On the old grid it gives 10.73% and 6.09% again, to the tenth of a
millivolt.

Diagnosis
---------

The drop sat almost entirely in M7. The VDD bump over the keep-out, at
(27.585, 33.435), had one M7 strap under its 16 um pad, because the straps
stood 10.8 um apart. That strap alone carried the bump's current 19 um north
across the keep-out, where nothing below M7 may join it, and it lost 50 mV on
the way. The ingress register files stand just north of the keep-out, at the
west edge. Below M7 the register files added 5 mV of their own, because the
core grid's M5 straps cross each 8.36 um macro only once or twice per net,
with two V5 cuts at each M6 crossing.

.. list-table:: Old grid, drop on VDD on the way to ``u_ingress_rf0`` (single 2 um bins of the heat map)
   :header-rows: 1

   * - Place
     - Layer
     - Drop
   * - bump site over the keep-out
     - M7
     - 0 mV
   * - same strap at the keep-out's north edge
     - M7
     - 49.7 mV
   * - strap beside the register file
     - M7
     - 70.4 mV
   * - over the register file
     - M6
     - 71.3 mV
   * - over the register file
     - M5
     - 73.2 mV
   * - register file's M4 pins
     - M4
     - 75.1 mV

VSS showed the same pattern at ``u_ingress_rf1`` (M7 35 to 38 mV, M6 39.6,
M5 41.0, M4 42.7 mV). The rest of the die was weak too, with a mean drop of
29 mV on M1, since every pad fed one or two straps and the whole current of a
bump entered each strap through a 0.544 um square.

Fix
---

``flow/pdn.tcl`` now builds the grid as follows.

* M7 straps of 0.544 um (the widest that the technology's width table
  allows) stand 0.104 um apart over the keep-out's width, one pair every
  1.296 um, and one pair every 2.16 um east of it. A pad in the west column
  now covers 12 or 13 straps of its rail and any other pad 7 or 8, against
  one or two before, so the keep-out bump's current crosses the keep-out on
  13 straps instead of one.
* M6 straps are 0.544 um instead of 0.288 um, still every 5.4 um. The wider
  crossing takes an M5 to M6 via array of 16 cuts in place of 2, and a
  14-cut M6 to M7 array at the cut pitch of 0.34 by 0.08 um that the rule
  deck needs.
* Macros narrower than two M5 pitches (the two ingress register files) get a
  macro grid of their own with M5 straps every 1.08 um per net, joined to
  their M4 bars and to the core grid's M6.
* M1 and M2 rails, the core M5 straps and the large macros' M4 to M5 vias are
  as before.

pdngen reports no warning on the placed or the floorplan database, and
``check_power_grid`` finds every shape connected on both nets. The floorplan
check (``flow/check_floorplan.tcl``) finds no supply wiring below M7 over the
keep-out and no supply pin off M7.

Results
-------

.. list-table:: Static drop, worst instance, 82.7 mW at TT
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Method
   * - old
     - 10.731 % (75.1 mV, ``u_ingress_rf0/u_macro``)
     - 6.0943 % (42.7 mV, ``u_ingress_rf1/u_macro``)
     - ``signoff run signoff/fhtx.toml --only ir`` on the first routed layout
   * - old
     - 10.73 %
     - 6.09 %
     - solver script, grid stripped from the first routed layout and rebuilt
       from the old ``flow/pdn.tcl``
   * - new
     - 2.28 % (16.0 mV, ``clkbuf_leaf_110_clk``)
     - 1.67 % (11.7 mV, ``clkbuf_leaf_235_clk``)
     - solver script, grid rebuilt from the new ``flow/pdn.tcl``, signal
       wiring removed
   * - new
     - 2.2799 % (16 mV, ``clkbuf_leaf_110_clk``)
     - 1.664 % (11.6 mV, ``u_clocking/ungated_delay11608``)
     - ``signoff run --only ir`` on ``build/ir/cand/final_routed2/6_final.odb``
       (old routing, new grid), with a copy of the configuration whose
       ``[power] sources`` come from ``flow/power_sources.tcl`` on that
       database (69 VDD and 58 VSS points), 82.6 mW
   * - new, fed at the 23 old points only
     - 5.55 % (38.9 mV, ``u_ingress_rf0/u_macro``)
     - 3.54 % (24.8 mV, ``clkbuf_leaf_235_clk``)
     - solver script, each old feed point moved onto the nearest new strap of
       its net

The sign-off check on the new grid::

   PASS  ir           2 of 2 items passed, 552 s
           note: static, with ideal supplies: VDD at the 69 points of power.sources; VSS at the 58 points of power.sources

   drop/VDD: 2.2799 % (at most 3), 16 mV at clkbuf_leaf_110_clk (24.57, 81.27)
   drop/VSS: 1.664 % (at most 3), 11.6 mV at u_clocking/ungated_delay11608 (116.505, 3.78)

The last row of the table separates the grid from the feed. Fed at one
point per old strap, the new grid halves the drop, and the rest comes from
the pads now covering more straps. The feed rule itself (a pad feeds every
strap of its rail under it) is unchanged.

On the new grid the worst VDD cell sits at the register files' east edge.
M7 above it reads 11.9 mV, and the keep-out crossing accounts for most of
that (8.5 mV on M7 at the keep-out's north edge above the bump). The last
4 mV are in the cell's M1 and M2 rails, which run 4.5 um past their last via
stack to the register file's halo. On VSS a rail end of the same kind
beside ``u_wbank_b_odd`` and the clocking cells at mid-south come within
0.1 mV of each other. Core M5 straps every 2.7 um would shorten those rail
ends. In the solver script they took VDD to 2.23% and VSS to 1.51%, for
about 8 more points of M5 tracks, and that step was left out.

The grid takes these shares of each layer's routing tracks (track length
within a wide wire's spacing of a supply shape, over the core less the
keep-out). Global routing of the first layout used 3.3% of M5's capacity,
13.7% of M6's and 0.05% of M7's, and its signal wiring had 197 um on M7 out
of 302 mm.

.. list-table:: Tracks taken by the grid
   :header-rows: 1

   * - Layer
     - Old grid
     - New grid
   * - M2
     - 9.6 %
     - 9.6 %
   * - M3
     - 0.4 %
     - 0.4 %
   * - M4
     - 0.8 %
     - 0.8 %
   * - M5
     - 8.6 %
     - 9.1 %
   * - M6
     - 15.7 %
     - 25.0 %
   * - M7
     - 13.2 %
     - 72.7 % (100 % west of the keep-out's edge, 67 % east of it)

Not checked
-----------

The flow has not been rerun with the new grid, so placement, the clock tree
(which routes on M6 and M7), routing, timing, DRC and LVS of a real layout
are still to come. The database that the sign-off check measured keeps the
old signal wiring under the new straps. The solver reads only the supply
nets, so the drop stands, but that database is no layout. The supply shapes
alone (M3 to M7, flat) were run through the kit's DRC deck for both grids.
Each shows only the V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2 markers on its
vias, which the first layout's sign-off DRC also had and passed, and no
width or spacing marker. The same run on two V6 cuts 34 nm apart gave
V6.S.1-2-3, so those rules do fire. Current density was not judged, as the
kit gives no limits. The feed points in ``signoff/fhtx.toml`` must be
printed again (``make power-sources``) from the rebuilt layout, because the
straps have moved. The supply pins of the block are these M7 straps, so the
chip sees 90 straps in the west quarter and 162 east of it in place of 44.
