Clock tree: insertion, skew and the shift clock
===============================================

The first layout missed the clk_core insertion limit at one sink and the
skew limit of scan_clk in mode shift (``signoff/checks/clock_tree.tcl``, at
SS without the OCV derates)::

   clk_core    insertion 356.7 ps at u_clocking/clk_stop_ack (limit 350)
   scan_clk    skew 137.3 ps in mode shift (limit 80)

Both came from the 28 ungated stop and reset flops. They run on the clock
pin's own net, ahead of the root gate, and a chain of buffers brings them to
the core tree's mean. In mode func the chain ended a few ps past the mean.
In mode shift the trees start at scan_clk through the test muxes, without the
root gate and the dividers, so the same chain left the ungated flops 40 ps
late and the divided trees early.

Where the insertion goes
------------------------

Runs ``c1``, ``c2`` and ``c3`` rebuilt the tree from one placement of the
frozen netlist and read it with one corner loaded. At SS a divided tree
starts about 140 ps behind the core tree at its mux, because its head holds
the divider flop, its inverter and a mux that drives the long wire to the
tree's first buffer::

   44.1   52.4 ^ u_clocking/u_root_gate/u_icg/GCLK (ICGx2_ASAP7_75t_SL)
   67.5  120.1 v u_clocking/div2_q$_SDFF_PN1_/QN (DFFHQNx1_ASAP7_75t_SL)
   40.5  160.6 ^ u_clocking/_346_/Y (INVx3_ASAP7_75t_SL)
   77.3  237.9 ^ u_clocking/u_div2_mux/u_ao/Y (AO22x2_ASAP7_75t_SL)

The core mux takes 43 ps for the same job. The divided trees are shallower,
but the clk_div2 sinks lie in the north, 100 to 150 um from the mid-south
root. The core tree therefore gets delay at its root until the crossing
pairs are within the skew limit, and that delay is what pushes its latest
sinks past 350 ps. Two further losses showed in the paths:

- Leaf buffers at the far ends of long tree wires took 70 to 110 ps, with
  input slews of 100 to 150 ps, against 25 ps elsewhere.
- A macro clock pin (25 fF) hung on a leaf slowed every flop of that leaf.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core mean / latest (ps)
     - clk_div2 mean / latest (ps)
     - Outcome
   * - ``c1``
     - macro pins on buffers of their own beside the leaf driver
     - 328 / 376 (a macro)
     - 406 / 438
     - the macro buffer took 73 ps on the slow edge of its input net
   * - ``c2``
     - as ``c1``, tree on M6 and M7, estimate at M6
     - 324 / 363
     - 383 / 410
     - 20 ps off the divided trees
   * - ``c3``
     - leaf clusters of 12 sinks within 25 um, stronger divider flop
     - 357 / 380
     - 395 / 428
     - one more level, and the stronger flop's QN was slower; dropped
   * - ``base`` tree at 12:18
     - ``c2`` with root drivers after the divided muxes, balance at SS alone
     - 350 / 406 (a macro)
     - 384 / 409
     - crossing pairs within 61 ps
   * - ``base`` tree at 12:26
     - tree back on M5 to M7, because the new grid takes most of M7; macro
       buffers two levels above the leaf
     - 370 / 393
     - 414 / 441
     - this tree was routed

Figures of ``c1`` to ``c3`` carry the 5% late derate (``report_checks``);
those of the ``base`` trees come from ``clock_tree.tcl`` without it.

What stays in the flow
----------------------

- Macro clock pins get a BUFx12f of their own, fed two levels above the
  nearest leaf at that net's driver (``flow/cts_post.tcl``).
- Each divided mux drives a BUFx12f beside it, which is its tree's root
  (``flow/cts_pre.tcl``).
- The trees are balanced, and setup repaired, in a session of the slow corner
  alone (``flow/clock_balance.tcl``), because with both corners loaded the
  divided clocks take mixed latencies. Small SLVT buffers at the core root
  bring the later divided tree within 60 ps of the core's mean. The ungated
  flops stop 25 ps ahead of the core mean.
- In mode shift, ``flow/shift_clock.tcl`` delays the scan_clk branch of each
  test mux: the core branch until the ungated flops lead the core tree by at
  least 15 ps, as in mode func, and each divided branch until its tree's mean
  reaches the core tree's. The scan_clk input buffer stands at the muxes.

The crossing pairs, which carry the requirement that every cross-clock path
stays within 80 ps, hold at every corner after the tree (at most 73.1 ps at
SS). The insertion limits do not: at SS the latest clk_core sink is 393 ps and
the latest clk_div2 sink 441 ps. The figures of the routed layout are in the
sign-off record.
