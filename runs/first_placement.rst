First placement of the full design
==================================

The whole block went through synthesis, scan replacement, floorplan, macros,
pins, power grid, taps, global placement, repair and detailed placement with
``make place``, on eight threads, against the functional constraints. Clocks
are ideal at this stage, so the hold figures at FF only show what the tree
and hold repair will have to mend.

Results
-------

The first column is the first RTL that elaborated. The other two are a later
snapshot of the RTL, with each of the flow's two ABC scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - first RTL, ``ABC_AREA = 1``
     - snapshot, ``ABC_AREA = 1``
     - snapshot, ``ABC_AREA = 0``
   * - logic cells (flops)
     - 86,699 (7,421)
     - 53,409 (5,726)
     - 43,727 (5,726)
   * - ties, taps and endcaps
     - 7,674 and 5,725
     - 6,060 and 5,147
     - 6,064 and 4,983
   * - logic area
     - 10,522 um2
     - 6,898 um2
     - 6,105 um2
   * - die
     - 260.712 x 173.880 um
     - 236.952 x 157.950 um
     - 232.038 x 154.710 um
   * - utilization as planned
     - 52.3%
     - 52.5%
     - 52.2%
   * - clk_core setup WNS at SS
     - +154.1 ps
     - +78.0 ps
     - +66.4 ps
   * - clk_div2, clk_div4 setup WNS at SS
     - +410.1, +1340.9 ps
     - +399.1, +1307.3 ps
     - +317.8, +1370.1 ps
   * - worst hold at SS
     - +20.2 ps
     - +20.3 ps
     - +20.4 ps
   * - worst hold at FF (clk_core TNS)
     - -18.5 ps (-1049 ps)
     - -18.4 ps (-925 ps)
     - -18.4 ps (-832 ps)
   * - SLVT share
     - 0%
     - 0%
     - 0%

``ABC_AREA = 1``, whose script maps to the cells for delay, stays in the
flow. It gives 12 ps more slack on clk_core for 22% more cells, and the
count is well below the bar. The
worst paths at SS all start at ``u_core/u_interp/weights`` and end in the
first multiplier stage of a lane (``tree_sum``, ``tree_carry`` in
``fhtx_lane``). About 200 ps of the 860 ps go to the weight bit's fanout into
the partial products (an XOR with fanout 10, an inverter with fanout 14 and a
buffer), so that stage is what limits the clock::

  ^ u_core/u_interp/weights[88]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       91.39
  ^ u_core/u_lane_array/lane[3].u_lane/_07666_/Y (XOR2x2_ASAP7_75t_L) 233.71
  v u_core/u_lane_array/lane[3].u_lane/_07734_/Y (INVx2_ASAP7_75t_L)  318.19
  ^ u_core/u_lane_array/lane[3].u_lane/tree_sum[54]$_DFF_P_/D         862.84
                                                         78.01   slack (MET)

On the snapshot, synthesis and scan took 1:20 (min:s), the floorplan stage
1:08 and placement 4:42, of which 2:12 went to global placement. The whole
``make place`` took 7:10.

What failed on the way
----------------------

Crossing registers lost their names. Yosys names a register after the module
output that it drives, so ``xo_cfg_nprb`` became ``u_regfile/cfg_nprb``, and
the constraints stopped with ``no register named xo_* on clk_div2``. The
synthesis script now keeps the ``xo_`` and ``xi_`` wires and renames the
flops behind them before the netlist is written (330 renames).

Scan replacement after the floorplan broke the constraints. A replaced flop
is a new instance, so every exception that named the old one was left with
an empty ``-from``, which the next stage could not read
(``STA-0562 get_clocks -to is not a known keyword``). ``swapMaster`` refuses
the swap because the scan flop has two more pins (``ODB-0045``). The swap now
runs on the synthesized database in a session without constraints, before
the floorplan reads them by name.

Cells that placement added had no supply connection: 3,942 supply pins of
timing-driven placement buffers were open, which the floorplan check found.
A ``global_connect`` after detailed placement closed them.

Not checked
-----------

Clock tree, routing, extraction, IR drop and DRC were not run. The power
grid's via pitch between M6 and M7 follows the kit notes but has not been
through the rule deck.
