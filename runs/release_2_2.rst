Release 2.2: configuration per frame, slot fill and stop capture
================================================================

Release 2.2 mends three faults that release 2.1 showed against its interface
page, and lays the block out again from the mended RTL. The swap disarm of
2.1 is now an ordinary part of ``rtl/``. The design, the mends and the queue
are in the plan (Release 2.2); this record gives the tests, the layout run
and the sign-off.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault in 2.1
     - Cause
     - Mend
   * - A ``CONFIG`` write accepted on or after a frame's first tone changed
       that frame's shift and interpolation, while its length and sections
       kept the old ``NPRB``. With ``SHIFT`` 11 to 8 on the first tone's
       edge, port 0 word 0 of tone 0 read I 16541, Q 32767 for 2068, 15708.
     - The grid port took the length when the frame opened, the scheduler
       took ``NPRB`` and ``SHIFT`` from its own capture of ``CONFIG`` when it
       located the frame, tens to hundreds of cycles later.
     - The grid port takes all three on the edge that accepts the first tone
       and sends the last subband and shift with the frame's first ring
       entry; the scheduler queues them per frame.
   * - Raising ``NPRB`` past a multiple of 8 with the next slot full left
       ``FULL`` at 1 and the stream closed, so a strobe swapped in a slot with
       an unwritten subband. Lowering it left ``FULL`` at 0 with the slot
       complete.
     - The stream hold and ``FULL`` were set by the completing update alone
       and never judged again when the subband count changed.
     - Both follow the mask against the current count on every cycle,
       except while a swap is pending.
   * - A stop request during a soft reset of the weight path (bits 0 and 1)
       was forgotten: ``s_wt_tready`` rose for one cycle at the reset's end,
       up to 40 core cycles after the request, and ``clk_stop_ack`` came up
       to 46 cycles after it.
     - ``fhtx_wt_rx`` reset its stop capture and quiet report with its own
       reset; the other ports use the chip reset.
     - Both registers take the clk_div2 chip reset alone. The grid port, the
       egress port and the register file already did so.

Tests
-----

Each mend has a directed test in the testbench, written from the interface
page by a second engineer and chained into an existing run, since the bench
list is full at 12 runs. Each was run on the 2.1 RTL (the 2.0 sources with
the disarm patch) and on the 2.2 RTL, at ``N_CMUL`` 4 and, in a copy built
with the default set to 3, at ``N_CMUL`` 3 as well.

.. list-table::
   :header-rows: 1

   * - Test, run
     - What it checks
     - 2.1 RTL
     - 2.2 RTL
   * - ``configedge``, ``+test=regs+configedge``
     - twelve frames of the model's ``config_edge`` case, each with its own
       ``NPRB`` and ``SHIFT``; ``CONFIG`` written on the first tone's edge,
       2 to 40 core cycles after it, 2 core cycles before the next first
       tone, and 806 cycles after a first tone held in a full ring; every
       word, ``m_egress_tuser``, length and ``ERR_SAT``
     - fails: eight frames wrong (393, 125, 401, 201, 104, 601, 401 and 201
       words), ``ERR_SAT reads 695, expected 17 to 17``
     - passes
   * - ``slotsize``, ``+test=swap+slotsize``
     - S raised and lowered between 2 and 3 with subbands 0 and 1 written,
       ``SWAP`` read on both sides of each stated edge, ``s_wt_tready`` on
       eight clk_div2 edges after each write, a refused strobe, the slot
       completed by subband 2 and used by the next frame, the pending case,
       and the model's 60-step ``slot_script``
     - fails: 33 misses, such as ``armed strobe after S was raised to 3:
       SWAP reads 0xe, expected 0x4`` and a stuck weight stream
     - passes
   * - ``resetstop``, ``+test=stop+resetstop``
     - 164 stops requested 0 to 40 core cycles after a ``SOFT_RESET`` write
       of bit 1 and of bit 0, on both clk_div2 phases, with the weight
       sender never pausing: no transfer later than 8 core cycles after the
       sampling edge, ``clk_stop_ack`` 17 to 20 cycles after it, the reset's
       remaining cycles after the release
     - fails: 640 misses, such as ``weight beat accepted on edge 17480, 41
       core cycles after clk_stop_req was sampled`` and ``clk_stop_ack rose
       46 core cycles after the edge that sampled clk_stop_req``
     - see below

The first version of ``resetstop`` also held every READY of a reset path low
from the sampling edge on, as the first wording of the new Requests-that-meet
row said. On 2.2 it failed with 20 misses: with the request sampled 1 to 3
core cycles before the reset's end, ``s_wt_tready`` rises for one clk_div2
cycle at the end, and ``s_grid_tready`` does so at 1 to 4 cycles. That is
inside the 8 core cycles after the sampling edge in which every port may
still accept a transfer (interface, Clock stop), as for a port that is not in
reset, and no beat is taken later. The row now says so, and the check
follows it.

Layout runs
-----------

Both layouts are full runs of the flow from ``rtl/`` at eight threads in the
development build, beside the clean build of release 2.1 on the same
machine.

The first run kept every setting of 2.0. Global route had no overflow,
detailed route ended with 0 violations (24 minutes, 22.3 GB), and the timing
ECO closed in two rounds with setup at SS +18.2 ps and hold at FF +5.8 ps
(func) and +5.0 ps (shift). The signoff command's physical groups passed on
it (run of 10:07 to 10:25), but the project's clock tree check failed:

.. code-block:: text

   clock      sinks      min     mean      max  limit   skew  limit
   clk_core    3947    263.0    292.1    312.7    350   49.7     80
   clk_div2     893    330.3    350.0    377.6    420   47.3     80
   crossing               endpoints  pairs    least     most  limit
   clk_div2 to clk_core         115    111    -93.9    -18.2     80
   FAIL: clk_div2 to clk_core skew -93.9 ps from u_wt_rx/u_reconstruct/xo_row_data[27]$_DFFE_PP_/CLK
         to u_core/u_wbank_ctrl/xi_row_data[27]$_DFFE_PP_/CLK is over 80 ps

The balance at CTS chooses the core root's delay stages on the placement
estimate. It had stopped at three, because a fourth would have taken the
estimated latest clk_core sink from 336.0 ps past the 350 ps limit. Routed,
that sink came at 312.7 ps, 23 ps earlier than estimated, so the core tree
stood too early against the divided trees. On 2.0 the same estimate had
matched the routed tree within 0.2 ps. A stage adds about 14.7 ps
(``4_2_clock_balance.log``), so with two more stages the routed figures
predicted 342 ps for the latest core sink and 64 ps for the worst pair. The
Makefile now fixes the count at five (``CLOCK_CORE_STAGES``), and the second
run started again from the tree stage. On its routed database the clock
tree check passed before the ECO: latest clk_core sink 341.0 ps, worst pair
62.9 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - First run (three stages)
     - Second run (five stages)
   * - synthesis
     - 54,710 cells
     - the same netlist
   * - tree, balance estimate
     - latest clk_core 336.0 ps, worst pair 68.5 ps
     - latest clk_core 365.4 ps, worst pair 39.1 ps
   * - global route
     - no overflow (M2 33.4%, M3 23.7% used)
     - no overflow
   * - detailed route
     - 0 violations
     - 0 violations
   * - timing ECO, setup at SS (func)
     - +18.2 ps
     - +6.5 ps
   * - timing ECO, hold at FF (func, shift)
     - +5.8, +5.0 ps
     - +5.1, +5.2 ps
   * - routed clock tree, SS
     - latest clk_core 312.7 ps, pair 93.9 ps: fails
     - latest clk_core 341.9 ps, pairs at most 62.0 ps: passes

The second run's ECO report (``5_eco.rpt``):

.. code-block:: text

                                 worst slack (ps)   endpoints under the margin
   mode   corner check        before        after   before  any round    after  fixed
   func   slow   setup          6.34         6.54        0          0        0      0
   func   slow   hold           0.99        13.73        1          1        0      1
   func   fast   hold         -10.38         5.09       38         38        0     38
   shift  slow   setup       5974.15      5974.02        0          0        0      0
   shift  slow   hold         -20.54         7.01        2          2        0      2
   shift  fast   hold         -17.28         5.15       50         50        0     50

Sign-off of the layout of 8da85dc
---------------------------------

This layout was made before the slot fill mend, and its sign-off no longer
stands for the release (see Sign-off of the release).
``signoff run signoff/fhtx.toml --record`` on the second layout (12:42 to
13:06) read SIGNOFF PASS with 29 checks and wrote its 15 figures to
``runs/signoff.csv``. The project's scripts on the same layout (12:32 to
12:52) all passed with their fault runs: scan shift through all 16 chains,
four-state reset, clock phase on the RTL and on the netlist with SDF at SS
and FF, clock tree in both modes, SLVT share 2.06%, floorplan and spares on
the placed and final database (835 spares, none in use), crossing relations
and the view checks. The views of this layout are committed; the abstract is
byte for byte that of release 1.2.

.. code-block:: text

   figures: bench_egress_samples_per_kcycle=958 bench_latency_cycles=832 synth_cells=54710
            die_area_um2=36891 core_area_um2=36049 cell_area_um2=7516.6 wire_length_um=2.9905e+05
            power_mw=83.098 period_ns=1 setup_slack_ns=0.006536 hold_slack_ns=0.005085
   SIGNOFF PASS fhtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (sign-off of 22:50)
     - 2.2 (sign-off of 12:42)
   * - setup at SS, func
     - +12.8 ps
     - +6.5 ps
   * - hold at SS, func and shift
     - +27.0, +19.8 ps
     - +13.7, +6.3 ps
   * - hold at FF, func and shift
     - +5.8, +5.1 ps
     - +5.1, +5.1 ps
   * - latest clk_core sink at SS, worst crossing pair
     - 342.0 ps, 65.1 ps
     - 341.9 ps, 62.0 ps
   * - scan_clk spread in mode shift, SS and FF
     - 54.9, 66.4 ps
     - 74.5, 67.2 ps
   * - IR drop, VDD
     - 2.26%
     - 2.25% (15.8 mV)
   * - power on the workload, TT
     - 83.3 mW
     - 83.1 mW
   * - cell area
     - 7,449 um2
     - 7,517 um2
   * - coverage, lines and branches
     - 99.74%, 99.61%
     - 99.74%, 99.62%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

The control mutant of the configuration capture's phase, one of 2.1's two
survivors, is gone with that capture; the inverted ``group_swap`` register
survives as before. CI (``bash .ci/run``, empty HOME, clean clone of
7d0bee6) passed in 837 s.

Slot fill mend
--------------

The review of the change found that a strobe could make the swap pending
with the hold open (R36), that lowering ``S`` could close the hold in
mid-packet (R37) and that ``FULL`` could rise early after two quick writes
(R38). Commit 462142e of ``fhtx_wt_rx`` judges a strobe on its acting edge
as well, raises the hold from the mask only between packets and lets
``FULL`` follow the hold. Its review (R39 to R41) found that a strobe acting
on the flip edge was dropped uncounted, and two weak assertions; commit
2c9869d mends both. The testbench follows the new timing, and tests
``slotrace``, ``slotpacket``, ``flipstrobe`` and ``headeredge`` each fail on
the RTL before the mend they check, except ``headeredge``, whose rule only
the page changed: it fails on a copy of the RTL that checks a header against
the count straight from ``CONFIG`` (design review, Slot fill mend).

.. list-table::
   :header-rows: 1

   * - Test, run
     - On the RTL before its mend
   * - ``slotrace``, ``+test=swap+slotsize+slotrace+slotpacket``
     - 8da85dc: ``strobe 2 clk_div2 edges after S was raised from 2 to 3:
       SWAP reads 0x2 on the second clk_div2 edge after the strobe, expected
       0x0``, then ``ERR_SWAP reads 0, expected 1``
   * - ``slotpacket``, same run
     - 8da85dc: ``S lowered from 3 to 2 in an update of subband 2:
       s_wt_tready is 0 on the clk_div2 edge 8 core cycles after edge 7911``
       and a stale mask bit in the slot after; all six cases fail
   * - ``flipstrobe``, ``+test=swapreset+disarm+flipstrobe``
     - 462142e: ``armed strobe acting 0 core cycles from the flip, after the
       flip: ERR_SWAP reads 0, expected 1``
   * - ``headeredge``, ``+test=errors+headeredge``
     - altered copy: ``header of subband 2 1 clk_div2 edges after NPRB 24 to
       16: ERR_WT reads 1, expected 0``

With the bench of commit 5f8204c, ``signoff run --only design,bench`` on
2c9869d passed 16 of 16 runs, and ``--only coverage,mutants`` (16:12 to
16:37) passed both, with the ``group_swap`` survivor alone. The bench with
``flipstrobe`` and ``headeredge`` passed 16 of 16 as well.

Layouts of the mend
~~~~~~~~~~~~~~~~~~~

Both are full runs from ``rtl/`` with five core root stages, at eight
threads in the development build. Neither passes the clock tree check, so
neither was signed off, and the committed views stay those of the layout of
12:42.

.. list-table::
   :header-rows: 1

   * - Figure
     - 462142e (13:43 to 14:57)
     - 2c9869d (15:15 to 16:45)
   * - global route, detailed route
     - no overflow, 0 violations
     - no overflow, 0 violations
   * - setup at SS after the ECO, func
     - +32.8 ps
     - +10.2 ps
   * - hold at SS after the ECO, func and shift
     - +10.5, +11.7 ps
     - +14.0, +12.3 ps
   * - hold at FF after the ECO, func and shift
     - +7.7, +5.0 ps
     - +5.6, +5.1 ps
   * - clk_core sinks at SS (final)
     - 315.6 to 353.7 ps: fails (limit 350)
     - 274.0 to 333.9 ps
   * - clk_div4 sinks at SS (final)
     - 350.8 to 392.8 ps, skew 42.0 ps
     - 329.9 to 410.1 ps, skew 80.1 ps: fails (limit 80)
   * - worst crossing pairs at SS (final)
     - +60.6 ps (clk_core to clk_div4), -59.5 ps (clk_div4 to clk_core)
     - +82.8 ps and -84.0 ps: fail (limit 80)

For 462142e the latest core sink was the ``u_wbank_a_odd`` macro, 3.7 ps
over the limit, with the pairs 19 ps inside theirs. One core stage less
(about 15 ps) would have left the pairs near 75 ps. The clock trim on the
extracted trees (``make eco-clock ECO_CLOCK=1``) proposed exactly that on the
routed database before the ECO: latest core sink 363.4 to 345.5 ps, worst
pair 58.1 to 73.7 ps. It was not used, because the tree means compared with
the check at the time were the trim's reading in mode shift, which looked
like a disagreement. On the routed database of 2c9869d the trim's mode func
figures equal the check's on the same database and SPEF (334.9 ps and
83.5 ps), so that reason was wrong. Why the latest core sink of 462142e read
363.4 ps before the ECO and 353.7 ps after it was not examined. The next
review finding needed a new netlist in any case. On 2c9869d the trim takes
no core stage out, since the core tree would have to come later.

``signoff run signoff/fhtx.toml`` on the layout of 2c9869d (16:56 to 17:47,
its views built but not committed) passed 28 checks, among them slack,
clocks, electrical, routing, DRC, LVS, gatesim (24 of 24), bench, coverage,
mutants, power (83.5 mW *est.*) and IR. It failed two, as it must on a
layout that is not the recorded one: ``rebuilt`` (the committed views are
those of the layout of 12:42) and ``record`` (``excepted_endpoints`` 13,551
against 13,560 in ``runs/signoff.csv``).

.. code-block:: text

   figures: synth_cells=55073 cell_area_um2=7526.8 wire_length_um=3.0013e+05 power_mw=83.461
            setup_slack_ns=0.010232 hold_slack_ns=0.005116 excepted_endpoints=13551
   SIGNOFF FAIL fhtx (not signed off): 28 passed; failed: rebuilt, record

The tree of 2c9869d came out different. Its core mean is 22 ps earlier with
the same five stages, and the clock tree check on the routed database
(before the ECO) already failed as on the final one. A per-sink dump of the
final tree at SS shows where:

.. code-block:: text

   register group                       clock     arrival (ps)  x (um)  y (um)
   u_grid_port/fptr_q, xo_ring_wflags   clk_div4  385.5..387.1  82..88  128..136
   u_core/u_scheduler/xo_ring_fptr      clk_core  303.2..305.0  82..87  128..130
   u_core/u_scheduler/xi_ring_wflags    clk_core  303.1..304.2  87..89  130..131
   clk_div4 flops, all                  clk_div4  348.8..410.1
   u_egress_bank1 macro                 clk_div4  329.9

The ring pointer and flag crossings sit on one spot, where the clk_div4 tree
arrives 20 ps after its mean and the core tree 6 ps before its own. A sixth
core stage would bring the pairs to about 69 ps but the latest core sink to
about 348.6 ps, 1.4 ps from its limit, and it would leave the clk_div4 skew,
which comes from the egress bank macro hung on an early leaf (19 ps ahead of
the earliest clk_div4 flop). Four stages would make the pairs worse. The
stage count alone therefore has no setting that passes on this netlist, so
no further run was started. The next step is in the tree itself: hang each
macro on a leaf by its arrival rather than its distance, and give the
grid port's crossing registers a clk_div4 leaf of their own near the
divided root, or move the balance's margins to the routed tree.

Clock tree of the mended netlist
--------------------------------

A walk of the routed trees of 2c9869d at SS (every tree buffer's input
arrival and each leaf's sinks, on ``6_final.spef``) showed where the skew
came from. The clk_div4 tree's top split had given its western branch, at
x = 95 um, the 213 grid port sinks and about 200 egress flops at x = 176 to
205 um, because the tree builder lets one branch take at most 60% of a
region's sinks. Those egress leaves hung on wires of 90 to 125 um from
their level-4 buffers and came at 400 to 410 ps, against 349 to 360 ps for
the eastern leaves, and the grid port's leaves on the same branch at 381 to
387 ps. The macros, hung by distance, came early: ``u_wbank_a_even`` at
274.0 ps against clk_core flops from 300 ps, ``u_egress_bank1`` at 329.9 ps
against clk_div4 flops from 348.8 ps. That layout also failed the check in
mode shift, with a scan_clk spread of 84.3 ps at SS (``u_wbank_a_even`` to
``err_swap_count[7]``), which the earlier record did not list.

Three changes went into the flow (plan, Release 2.2, Clock tree), and the
post-route clock trim is now on by default:

- the tree builder splits a region by the sinks' places alone
  (``-clustering_unbalance_ratio 1.0``);
- each macro clock buffer moves up the tree or gets delay stages until the
  macro comes at most 7 ps before its tree's mean flop arrival;
- after the five root stages, each clk_core leaf with a crossing register
  gets delay stages while that lowers its worst pair over 40 ps and keeps
  it at or before the latest clk_core sink.

They were judged on the tree stage alone, on the placement estimate at SS
(clock tree check on ``4_cts.odb``, four threads, 20:02 to 20:35). On this
estimate the routed trees of 2c9869d had read about 12 ps worse in every
crossing direction and 9 ps worse in mode shift.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - clk_core sinks
     - clk_div4 skew
     - worst crossing pair
     - scan_clk spread
   * - 2c9869d as laid out
     - 291.7 to 341.4 ps
     - 72.7 ps
     - 72.7 ps
     - 75.5 ps
   * - macros by arrival, split at 0.6
     - 305.0 to 339.1 ps
     - 57.6 ps
     - 73.6 ps
     - 74.7 ps
   * - macros by arrival, split at 0.9
     - 304.4 to 342.1 ps
     - 49.1 ps
     - 69.5 ps
     - 74.4 ps
   * - macros by arrival, split at 1.0
     - 302.9 to 342.1 ps
     - 47.0 ps
     - 72.1 ps
     - 55.2 ps
   * - the same with the crossing leaves
     - 311.8 to 342.1 ps
     - 47.0 ps
     - 58.6 ps
     - 55.2 ps

Two first versions of the crossing-leaf step were wrong and were seen to
be: padding ahead of the root stages gave 80 leaves two or three stages and
pushed the latest clk_core sink to 381.6 ps, and padding a net that also
drives tree buffers delayed the subtree below it (latest clk_core sink
366.0 ps). The step now runs after the root stages and gives registers on
such a net a stage of their own.

The first full run with these changes (fa781c9, 20:36 to 21:10) routed with
no violation, but its ECO stopped at the first check: the delay nets had
the names of their buffers (``crossing_leaf_delayN``), which broke the
SPEF's node names, and five loaded drivers read without parasitics
(FLW-0801). The nets now have names of their own (af0022b). Its routed
trees before the ECO read the same as the layout below.

Layout of the release
~~~~~~~~~~~~~~~~~~~~~

The layout of af0022b was built once, from an empty build folder in a clean
clone (``make final views sdf`` under ``env -i``, eight threads, 21:15 to
22:40, exit 0); synthesis, floorplan and placement equal those of 2c9869d,
since neither the RTL nor those stages changed. The views in ``views/``
come from it (e1e8d04). The tree stage's balance read the latest clk_core
sink at 339.7 ps and the worst crossing pair at 60.1 ps after the crossing
leaves (eight leaves with one stage, and the crossing registers of
``clknet_6_21__leaf_clk``, a net that also drives tree buffers, with two).

.. list-table::
   :header-rows: 1

   * - Figure
     - af0022b, routed, before the ECO
     - af0022b, final
   * - detailed route
     - 0 violations
     - 0 violations after the ECO's route
   * - setup at SS, func
     - +8.2 ps
     - +7.6 ps
   * - hold at FF, func and shift
     - -1.6, -9.2 ps
     - +5.3, +5.1 ps
   * - clk_core sinks at SS
     - 295.1 to 342.3 ps
     - 294.0 to 341.4 ps
   * - clk_div2, clk_div4 skew at SS
     - 63.7, 43.7 ps
     - 64.1, 44.0 ps
   * - worst crossing pairs at SS
     - +76.2 ps (clk_core to clk_div2), -70.5 ps (clk_div2 to clk_core)
     - +77.4 ps, -71.7 ps
   * - scan_clk spread in mode shift, SS and FF
     - 76.0 ps at SS
     - 64.1 ps, 73.3 ps

The ECO took one round: 63 hold and setup buffers, 125 nets rerouted, no
miss left (``5_eco.rpt``). The clock trim left the func trees alone, since
no core stage out would raise the smallest margin, and put one buffer on
the scan_clk branch of the clk_div4 test mux, which it predicted to bring
the spread in mode shift from 76.0 to 63.7 ps. The clock tree check on the
final database passes at every corner in both modes (22:29). On the
placement estimate of the same tree stage the worst pair had read 58.6 ps
and the clk_core to clk_div2 pairs 55.3 ps, so the routed clk_div2 tree
came out 22 ps later at its late end than the estimate said. The worst
pair runs from ``u_core/u_scheduler/xo_flip_toggle`` (clk_core, 316.8 ps)
to the ``u_wt_rx/written`` flags (clk_div2, up to 393.0 ps).

Sign-off of the release
-----------------------

``make signoff`` ran in the clean clone of the layout above, brought to
82de020, which differs from af0022b only in the testbench (test
``shiftbeams``), ``design.json``, the views, ``runs/signoff.csv`` and
documents, none of them a stage input. Its stage keys were unchanged, so it
rebuilt no stage, built the views and SDF again and ran the sign-off and
every project script (22:47 to 23:24, exit 0, no step failed).

.. code-block:: text

   figures: bench_egress_samples_per_kcycle=958 bench_latency_cycles=832 synth_cells=55073
            die_area_um2=36891 core_area_um2=36049 cell_area_um2=7498.3 wire_length_um=3.0139e+05
            power_mw=83.59 period_ns=1 setup_slack_ns=0.00757 hold_slack_ns=0.005134
            timed_endpoints=12985 exceptions=22 excepted_endpoints=13551 multicycles=10
   SIGNOFF PASS fhtx: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The scripts passed with their fault runs: scan shift through all 16
chains, four-state reset, clock phase on the RTL and on the netlist with
SDF at SS and FF, the clock tree check in both modes at every corner, SLVT
share 2.14%, utilization 53.0%, floorplan and spares on the placed and
final database (835 spares, none in use), crossing relations, and the view
checks (both models within 0.00 ps of the block over 1,306 arcs, the
abstract equal to the 1.2 one, the four SDC files against the frozen
constraints). The figures were recorded before, by ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions,design
--record`` on the same build (22:40 to 22:47).

The release run (``signoff run signoff/fhtx.toml --release``) in the
project's checkout at 957e720 on that build (23:24 to 23:34) read SIGNOFF
PASS with 30 checks: lock 2 of 2, rebuilt 7 of 7, record 17 of 17.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (sign-off of 22:50)
     - 2.2 (make signoff of 22:47)
   * - setup at SS, func
     - +12.8 ps
     - +7.6 ps
   * - hold at SS, func and shift
     - +27.0, +19.8 ps
     - +16.2, +13.6 ps
   * - hold at FF, func and shift
     - +5.8, +5.1 ps
     - +5.3, +5.1 ps
   * - latest clk_core sink at SS, worst crossing pair
     - 342.0 ps, 65.1 ps
     - 341.4 ps, 77.4 ps
   * - scan_clk spread in mode shift, SS and FF
     - 54.9, 66.4 ps
     - 64.1, 73.3 ps
   * - IR drop, VDD
     - 2.26%
     - 2.26% (15.8 mV)
   * - power on the workload, TT
     - 83.3 mW
     - 83.6 mW
   * - cell area
     - 7,449 um2
     - 7,498 um2
   * - coverage, lines and branches
     - 99.74%, 99.61%
     - 99.75%, 99.62%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

The sign-off ``make signoff`` above rebuilt no stage, since its build
folder came from the invocation at af0022b. ``make signoff`` in a clean
clone of 957e720 with an empty build folder (``env -i``, eight threads)
then ran the whole chain in one invocation, 23:25 to 01:10, exit 0, no step
failed. Its ``4_cts.odb``, ``5_route.odb``, ``6_final.def`` and
``6_final.v`` equal those of the build above byte for byte, its sign-off
read SIGNOFF PASS with 29 checks and the same figures, and every project
script passed with its fault run.

CI (``bash .ci/run``, empty HOME, clean clones) passed on 82de020 and on
a33b709 in 11 minutes each.

What is open
------------

- The worst crossing pair, 77.4 ps at SS, is 2.6 ps inside the limit and
  over the flow's aim of 70 ps. The routed clk_div2 tree spreads by 64.1 ps
  and its late end came 22 ps after the estimate's; the crossing-leaf step
  reads the estimate and cannot delay a clk_core leaf past the latest
  clk_core sink. A step on the routed trees, in the clock trim, is the
  next place for it.
- A review of the balance's new steps left findings R42 to R46 open
  (design review, Clock tree of 2.2), among them the register files' write
  clocks, which the balance and the clock tree check do not see.
- The core root's five stages are set in the Makefile, not found by the
  balance, because its estimate of the core tree erred by 23 ps on the
  netlist of 8da85dc. The same five stages gave latest core sinks of
  341.9, 353.7, 333.9 and 341.4 ps on the four layouts of 2.2.
- ``resetstop`` offers traffic on the weight port only, so its checks of
  grid and AXI4-Lite acceptance after the 8-cycle window have not been seen
  to fail.
- The bench runs at ``N_CMUL`` 4; the runs at 3 were made by hand in a copy
  of the RTL.
- The extra mutant draw with ``--seed 22`` catches 28 of 30 and 19 of 20
  in control logic with the test ``shiftbeams``, which checks that weight
  packets offered in mode shift leave the beams and the active slot as
  they were. Its three other survivors change
  nothing that a port shows in a case that the specification defines (a
  ring read let through in mode shift, ``ring_ren`` stuck at 1, and the
  interpolator ring's reset stuck at 0 in ``row_read_line``); the README
  gives the reason for each.
