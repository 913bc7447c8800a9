Hold buffers by pass and mode
=============================

The ``tree2`` run, the last before RTL freeze to reach the tree, took 7,659
hold buffers in its fast-corner pass of mode func, about 12% of the cells,
and 1,629 more in mode shift. Hold buffers cost area, leakage and supply
current, so we traced where they went before changing the flow.

What the passes repaired
------------------------

The func pass found 5,664 endpoints, and nearly all were SI pins. A typical
path ran from a clk_div4 flop of the egress port into a clk_core flop of the
corner turn, through nothing but the chain wire::

   188.4 ^ u_egress/read_tag[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)  clk_div4
    42.7  231.1 v u_egress/read_tag[5]$_SDFFE_PP0P_/QN
     0.2  231.3 v u_core/u_corner_turn/xo_sect_data[84]$_DFFE_PP_/SI   clk_core
   ...
   -13.7   slack (VIOLATED)

Three things made mode func time such paths:

- The chains were stitched by location across the die, so they passed from
  one clock's flops to another's, and from one tree branch to a far one.
- The kit's SDFH cells have unconditional setup and hold checks on SI and on
  D, besides the checks that depend on SE. Holding scan_en at 0 therefore
  does not switch the SI checks off, and holding it at 1 in mode shift does
  not switch off the D checks.
- The flow's hold margin of 20 ps is larger than the clock-to-QN of a scan
  flop at FF, so a link between two flops on one leaf, with no skew at all,
  still needs a buffer.

Fixes
-----

- Each chain stays inside one clock domain (``flow/scan_stitch.tcl``): ten
  chains for the 3,772 clk_core flops, three each for clk_div2 (867) and
  clk_div4 (1,058). After the tree, ``flow/scan_order.tcl`` reorders each
  chain leaf by leaf, so nearly every link joins two flops of one leaf. That
  also shortened the chain wire from 21,909 to 16,465 um.
- Mode func declares the SI pins of the scan flops false, and mode shift their
  D pins. Each exception follows from the mode's case analysis on scan_en,
  and the constraints prove the premise on the netlist: they stop if any
  scan flop's SE pin does not simulate to the mode's value. Flops that are on
  no chain (the dividers and the stop and reset control) keep every check in
  both modes. ``signoff --early`` accepts both exceptions, and its note lists
  them among those whose proof is the project's.
- The shift pass runs first, with a 5 ps margin, because a link between two
  flops of one leaf needs none of the 20 ps that covers the estimate before
  routing. The func passes follow with 20 ps, one corner at a time.

Buffers by pass
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Exceptions
     - Shift pass
     - Func, FF
     - Func, SS
   * - ``tree2`` (before freeze)
     - by location, across domains
     - none
     - 1,629 (616 endpoints), after func
     - 7,659 (5,664 endpoints)
     - 0
   * - ``c1``
     - by domain, leaf order
     - none
     - 8,279 (6,023 endpoints), first
     - stopped
     - stopped
   * - ``base``, tree at 11:42
     - by domain, leaf order
     - SI in func, D in shift
     - 5,823 (5,114 endpoints), margin 20 ps
     - 1,290 (732 endpoints)
     - 0
   * - ``base``, tree at 12:31
     - by domain, leaf order
     - SI in func, D in shift
     - 1,954 (651 endpoints), margin 5 ps
     - 1,404 (966 endpoints)
     - 1
   * - ``base``, tree at 13:41 (routed)
     - by domain, leaf order
     - as above, and macro inputs in shift
     - 120 (81 endpoints), margin 5 ps
     - 2,733 (1,072 endpoints)
     - 1

In ``c1`` the shift clock's new balance (``flow/shift_clock.tcl``) aligned the
divided trees with the core tree in mode shift, so every functional path
between the clocks, which mode func relaxes with its multicycles, became a
same-edge hold check on D in mode shift. That is what the D exception of mode
shift removes. The 11:42 run still took a buffer for nearly every chain link
because of the 20 ps margin, which led to the 5 ps shift margin.

In the 12:31 tree most of the shift pass went to macro inputs, which have a
hold time of 50 ps in the kit's views::

   u_beam_bank/u_macro/addr_in[0] (fakeram_256x128)  329.4  272.3  -57.1 (VIOLATED)
   u_beam_bank/u_macro/wd_in[10] (fakeram_256x128)   332.1  276.5  -55.7 (VIOLATED)

In mode shift the wrappers hold every macro enable at 0, so those checks are
false there, and mode shift now declares them so, with the premise proved in
the constraints like the others. The same paths are real in mode func, so
the func pass at FF now pays for them instead (2,733 buffers against 1,404).
The routed tree took 2,854 hold buffers in all, against 9,288 in ``tree2``.


After routing, the ECO stage of release 1.1 added 43 hold buffers (39 in mode
func at FF, at grid input registers; 4 in mode shift at FF, at scan inputs)
and 7 buffers for slew, on top of the 2,854 of the CTS stage
(``release_1_1.rst``).
