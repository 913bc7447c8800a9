First routed layout
===================

The block went from the placed database of the RTL of 07:54 through the clock
tree, hold repair, global and detailed routing, fill, extraction and GDS on
eight threads. Scan chains are stitched after global placement, and the
clocking unit stands beside the clock pin. Timing below is read one corner a
session on the extracted layout (``make timing-report``), because a session
with both corners gives the divided clocks mixed latencies.

Commands
--------

The placement and tree came from ``make cts``. The tree step then still did
its hold repair with both corners loaded. The two single-corner hold passes
of ``flow/hold_repair.tcl`` (fast, then slow, mode func) were run by hand on
its result, and routing and finishing through the flow's own targets
(``do-route do-finish do-gds``) with ``SKIP_INCREMENTAL_REPAIR = 1``. The
Makefile now runs that order itself, with setup only in the tree step and
the shift pass last.

What the tree needed
--------------------

Left to itself, the tree builder treated the core test mux as a macro with
the whole core tree as its insertion delay. It put nine buffers in front of
the dividers to match, and the divided sinks landed at 700 ps::

   22.2  314.0 ^ delaybuf_8_clk_core/Y (BUFx8_ASAP7_75t_L)
   21.8  335.7 ^ clkbuf_regs_1_clk_core/Y (BUFx8_ASAP7_75t_L)
   ...
   81.5  633.8 ^ u_clocking/u_div2_mux/u_ao/Y (AO22x2_ASAP7_75t_SL)

The builder now gets only the three nets after the test muxes
(``-clk_nets``). The root gate, the muxes, the dividers and the divider's
output inverter (an INVx1 of 119 ps, now INVx3 SLVT) stand in a cluster at
the pin. The 28 ungated flops sit behind a chain of 17 buffers that brings
them to the core tree's mean, and one buffer at the core root puts the
divided means 50 ps behind the core's. The timing-driven placer had put the
clocking unit 113 um north of the pin. It is moved to a strip by the pin after
global placement, because a placement region that small made the global
placer diverge (``GPL-0305``).

With both corners loaded, hold repair after the tree found 5,935 endpoints
and stopped at 998 buffers with -139 ps left (``RSZ-0064``). One corner at a
time, the fast corner had 188 endpoints and took 283 buffers, and the slow
corner had none. The shift pass took 1,214 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - routed and extracted
   * - clk_core setup WNS at SS
     - +6.4 ps
     - +30.7 ps
   * - clk_div2, clk_div4 setup WNS at SS, sideband ports aside
     - not read
     - +246.0, +323.5 ps
   * - hold WNS at SS, at FF (mode func)
     - +41.4, +20.0 ps
     - +24.8, +5.6 ps
   * - hold WNS at SS, at FF (mode shift)
     - not read
     - -4.2, -8.7 ps (4 endpoints)
   * - clk_core sinks at SS (min, mean, max)
     - 305, 335, 370 ps
     - 273, 306, 349 ps
   * - clk_div2 sinks at SS
     - 360, 380, 420 ps
     - 331, 345, 365 ps
   * - clk_div4 sinks at SS
     - 354, 372, 432 ps
     - 307, 322, 376 ps
   * - skew within clk_core, clk_div2, clk_div4 at SS
     - 66, 60, 78 ps
     - 76, 34, 69 ps
   * - crossing skew bound at SS, core to div2 and div4
     - 116, 127 ps
     - 92, 103 ps
   * - global route overflow
     -
     - 0
   * - router violations
     -
     - 0 after 7 iterations (10,231 after the first)
   * - standard cell area, utilization
     - 7,282 um2, 48.8%
     - 7,995 um2, 50.7%

The crossing figure is the spread between the earliest sink of one clock
and the latest of the other, so it bounds every crossing pair from above and
is no measurement of the pairs themselves. Insertion counts the mean of the
early and late arrival at each clock pin.

Runtimes were 6:18 for the tree step, about 2 minutes for the two hold
passes, 9:12 for global routing, 42:17 for the detailed-route step (24
minutes in the router, most of the rest in the antenna checks) and about 5
minutes for fill, extraction, reports and GDS.

Second tree, not yet routed
---------------------------

A second run (variant ``tree2``, RTL of 07:54, ``make FLOW_VARIANT=tree2
cts``) took the flow as the Makefile now has it: test-port buffer trees at
placement, SLVT tree buffers, setup repair only in the tree step, then hold
one corner at a time and mode shift last. Its shift pass was rerun by hand
after a missing ``load.tcl`` in the hold script stopped it. Read after the
tree, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - first layout, after the tree
     - ``tree2``, after the tree
   * - clk_core setup WNS at SS
     - +6.4 ps
     - +43.9 ps
   * - hold WNS at SS, at FF (mode func)
     - +41.4, +20.0 ps
     - +39.0, +19.5 ps
   * - clk_core sinks at SS (min, mean, max)
     - 305, 335, 370 ps
     - 307, 320, 354 ps
   * - clk_div2, clk_div4 latest sinks at SS
     - 420, 432 ps
     - 406, 390 ps
   * - skew within clk_core, clk_div2, clk_div4 at SS
     - 66, 60, 78 ps
     - 48, 53, 62 ps
   * - crossing skew bound at SS, core to div2 and div4
     - 116, 127 ps
     - 99, 84 ps
   * - hold buffers (func fast, func slow, shift)
     - 998 with both corners, then 283, 0, 1,214
     - 7,659, 0, 1,629

The fast-corner pass now meets every path from QN to SI on its own, which
costs about four times the buffers of the first layout.

What failed or is open
----------------------

Eleven output ports fail setup at every corner, by up to -850 ps at SS:
``m_egress_tlast``, ``m_egress_tuser[7:0]``, ``s_axil_bresp[1]`` and
``s_axil_rresp[1]``. Each is a sideband that the reset flag
``u_reset/port_hold`` now forces to 0, and the constraints give the
flag's multicycle only to the VALID and READY outputs, so the path is timed
from a core edge to the next divided edge minus the port budget. The lists in
the constraints need these ports as well.

``scan_en`` and ``test_mode`` drive their loads straight from the pins
(``GRT-0281``, fanout 5,699), because the port buffering and the design repair
skip nets under case analysis. ``flow/test_ports.tcl`` now gives both an
input buffer and a buffer tree, which this layout does not have yet.

The four shift-mode hold misses are input ports of the ungated flops, which
in mode shift arrive about 40 ps after the mean of scan_clk, because their
chain was balanced against the functional core head. Skew within clk_core
(76 ps) and the crossing bound exceed the 50 ps target of the plan. The
latest core sinks (349 ps) sit at the limit.

Not run: the sign-off command, DRC and LVS decks, IR drop and power.
