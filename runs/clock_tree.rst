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
  nearest leaf at that net's driver (``flow/cts_post.tcl``). The balance
  then moves the buffer's input up the tree or gives it delay stages until
  the macro comes at most 7 ps before its tree's mean flop arrival
  (``flow/clock_balance.tcl``, from release 2.2).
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

Fourth attempt: trim on the extracted trees
-------------------------------------------

The routed third layout showed where the balance went wrong. Read at SS
without the derates, one database against three sources of wire parasitics
(5% late derate on, so the figures are higher than the check's)::

   mean arrival (ps)        clk_core   clk_div2   clk_div4
   placement estimate          388.1      428.7      405.2
   global-route estimate       392.8      422.2      409.3
   extracted (routed)          366.1      381.5      379.7

Both estimates put the divided trees further behind the core tree than
extraction did: their leads on the core mean are 40.6 and 17.1 ps on the
placement estimate, 29.4 and 16.5 ps on the global-route estimate, and 15.4
and 13.6 ps extracted. The routed clock nets run on M2 to M6 with 0.139 fF/um
of wire and coupling capacitance on average, where the estimate takes M5's
0.172 fF/um for all of them. The CTS balance, which works on the placement
estimate, read leads of 45.6 and 19.1 ps when it stopped, against 14.6 and
12.8 ps on the routed layout. It therefore gave the core root seven delay
stages (15 ps each at SS) where the routed trees needed fewer, and the
ungated flops, meant to lead the core mean by 15 to 25 ps, came 6.5 ps after
it. In mode shift the div2 branch ended 35 ps early and the div4 branch 7 ps
late against their func positions.

The fix is in the ECO stage, where the extracted trees are known
(``flow/eco_clock.tcl``, ``eco_clock_measure.tcl``). One session reads the
trees in mode shift; a session of mode func at SS then measures each delay
stage of the core root chain, the ungated chain and the three scan_clk
branches, and every register pair across the functional clocks, as the clock
tree check pairs them (846 pairs). It takes out the numbers of core root and
ungated stages that leave the largest smallest margin to the clk_core
insertion limit, the skew limit and the crossing limit, and takes out or adds
branch stages until the spread of all sinks in mode shift is smallest. It
changes nothing where every figure keeps 15 ps to its limit. The removed
stages' nets and the new ones are routed with the rest of the ECO.

On the third layout (ECO run of 17:38 on the development build, the ECO without
its later slew margin) it took out two core root stages (31.5 ps), two
ungated stages (40.7 ps) and two div4 shift stages. Predicted and measured
by ``signoff/checks/clock_tree.tcl`` on the routed result::

   figure (SS, no derate)          before   predicted   routed
   clk_core latest sink             362.9       331.3    331.1
   clk_core skew                     41.4        41.4     41.5
   crossing pairs, largest           38.1        69.7     68.4
   scan_clk spread in mode shift     91.1        49.8     60.8

clk_div2 and clk_div4 reached 380.8 and 382.7 ps (limit 420), and scan_clk in
mode shift 47.2 ps at TT and 59.9 ps at FF. The clock tree check passed at
every corner in both modes. The shift figure came out 11 ps over the
prediction: the ungated flops, now the earliest sinks in mode shift, moved
further than their chain's stage delays said.

The trade is visible in the crossings: the core tree now leads the divided
trees by 45 ps on the mean, so the pairs reach 68 ps of the 80 ps limit,
against 38 ps before. Both the insertion and the crossing figures keep at
least 11 ps to their limits.

Release 2.0: balance on a calibrated estimate
---------------------------------------------

Why the 1.1 balance was wrong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage of release 1.1 balanced the trees on the placement estimate,
which took M5's wire values (19.3 ohm/um, 0.172 fF/um) for the clock nets.
``flow/clock_wire_model.py`` on the 1.1 final layout shows what the router
made of the tree: 844 clock nets and 14,670 um of wire, 25.7% of it on M2,
24.1% on M3, 7.5% on M4, 21.5% on M5, 20.7% on M6 and 0.5% on M7, with
0.142 fF/um of wire and coupling capacitance and 51.7 ohm/um of resistance,
vias included. (The section above gives 0.139 fF/um from an earlier count;
the difference does not change the conclusion.) The estimate therefore put
too much capacitance on the trees, and the most delay on the long wires of
the divided trees, which run 100 to 150 um north from the root at mid-south.

``flow/clock_wire_fit.tcl`` reads the 1.1 routed database before its ECO
with a list of wire models and with its extracted SPEF, at SS without
derates (``make clock-wire-model``, run of 10:57 on the release 1.1 build)::

   model (ohm/um, fF/um)   core mean  core latest  div2 lead  div4 lead  worst pair
   19.3, 0.172 (1.1)           366.3        382.5       38.7       16.8        78.0
   19.3, 0.142                 358.3        372.9       24.9        7.2        60.1
   15.0, 0.142                 355.9        369.7       14.8        2.7        43.5
   12.0, 0.142                 354.2        368.1        7.7       -0.4        34.4
   extracted                   348.8        362.9       14.6       12.8        38.1

On the 1.1 estimate the worst crossing pair read 78.0 ps where extraction
found 38.1 ps. The balance added core root stages until the later divided
tree was within 60 ps of the core mean on that estimate, which took seven.
The routed core tree then reached 362.9 ps at its latest sink, over the
350 ps limit, while its worst pair kept 42 ps to the 80 ps limit. The trim
after routing took two core stages out again. That brought the core tree to
331 ps, but the 31 ps it gave back to insertion it took from the crossing
pairs, which rose from 38 to 68 ps.

The estimate and the balance in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean resistance of 51.7 ohm/um is dominated by the via stacks at the
leaf ends and is no use for a trunk. We took 15 ohm/um and 0.142 fF/um
(``flow/set_rc.tcl``). With it the estimate reads the latest core sink
6.8 ps and the worst pair 5.4 ps above extraction, so the two figures that
the balance weighs come out slightly pessimistic. Single clock pairs still
err both ways (core to clk_div4 19.4 ps against 30.4 ps, clk_div4 to
clk_div2 43.3 ps against 26.7 ps), and the estimator gives the clock values
only to the trees' upper nets, so the figure is an effective one (design
review, findings R19 and R20).

The core root now gets delay stages while the smaller of two margins grows,
that of the latest core sink to 350 ps and that of the worst crossing pair to
80 ps, each pair measured as the clock tree check measures it
(``flow/clock_balance.tcl``). A first trial on the development build (tree
stage of 10:29) stopped at four stages with both margins negative on the
estimate, the latest core sink at 357.2 ps and the worst pair at 77.9 ps. The
ungated flops were still on the clock pin's net while the stages were
chosen, and the buffer that later took them off sped the root gate, and so
every tree behind it, up by 31 ps. The ungated flops now get their first
buffer before the balance. The same tree balanced that way (session of
10:33) stopped at five stages, at 338.1 ps and 63.0 ps.

The 2.0 layout, at CTS and routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 2.0 placement the balance stopped at five core stages again, with the
latest core sink at 340.4 ps and the worst pair at 62.7 ps on the estimate
(tree stage of the clean build of commit bb24d02, 10:58 to 11:00). The clock tree
check read the tree stage's database on the estimate and the final layout on
its extraction (``signoff/checks/clock_tree.tcl``, SS without derates, ps;
the final layout is the first 2.0 layout after its two ECO rounds, check of 13:40)::

   figure                          aim    limit    at CTS    routed
   clk_core latest sink            340      350     341.8     342.0
   clk_div2 latest sink            410      420     406.0     388.1
   clk_div4 latest sink            410      420     393.2     393.0
   clk_core skew                    70       80      29.4      43.5
   clk_div2 skew                    70       80      59.2      50.9
   clk_div4 skew                    70       80      38.7      45.9
   worst crossing pair              70       80      62.6      65.1
   scan_clk skew, mode shift, SS    70       80      61.5      54.9
   scan_clk skew, mode shift, FF    70       80      92.4      66.4

The estimate that the balance worked on predicted the latest core sink
within 0.2 ps and the worst crossing pair within 2.5 ps of the routed layout,
where release 1.1's estimate had been 40 ps off on the pair. No stage after
routing added or removed a clock buffer; the ECO's two rounds added only
data-path buffers, so the routed tree is the tree that the balance built.

The core tree misses its aim by 2.0 ps: it keeps 8.0 ps to the 350 ps limit,
while the crossing pairs keep 14.9 ps. The root stages come in steps of
about 15 ps, and the fifth stage was the best that the step allows. Four
stages would have put the worst pair over 77 ps on the estimate, five put the
core tree at 340.4 ps. A finer last stage (a faster cell in place of the
fifth BUFx2) would share the 23 ps between the two margins. It is not in
this release.

The estimate was furthest off for the clk_div2 tree's latest sink (18 ps
high) and for the scan_clk spread in mode shift at FF, which read 92.4 ps on
the estimate, over the 80 ps limit, where the routed tree has 66.4 ps. The
check at the tree stage is a forecast, and only the routed figures are
judged.
