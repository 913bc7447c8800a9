First full sign-off run
=======================

``signoff run signoff/fhtx.toml`` ran once on the first routed layout
(``build/flow/results/asap7/fhtx/base/6_final.odb``, described in
``first_layout.rst``), in both modes at SS, TT and FF, with eight threads, in
23 minutes. The project's own scripts ran on the same layout. The verdict
was SIGNOFF FAIL, with 23 checks passed::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.00027 ns (at least 0), symbol_strobe to u_clocking/xi_stop_strobe$_SDFFE_PN0P_/D
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 5719 pins over; worst u_wt_rx/update_delta[0][135]$_DFF_P_/SE 99.71 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_clk, scan_in[0]
   PASS  bench        15 of 15 items passed
   PASS  crossings    2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained, exceptions, sdc, corners, parasitics, macros
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   FAIL  rtl          4 of 6 items passed
           fail outputs: 1 of 182 outputs differ from the RTL: s_wt_tready
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 10.731 % (at most 3), 75.1 mV at u_ingress_rf0/u_macro (19.26, 68.208)
           fail drop/VSS: 6.0943 % (at most 3), 42.7 mV at u_ingress_rf1/u_macro (19.26, 96.288)
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   figures: setup_slack_ns=0.030688 hold_slack_ns=-0.00027 power_mw=82.668 cell_area_um2=7845.2 die_area_um2=36891

Diagnosis and what follows
--------------------------

- **rtl.** The layout was synthesized at 07:37 from the working tree while the
  weight receiver's reset fixes were being written, so its netlist matches
  neither RTL commit around it. Equivalence with its own synthesized netlist
  passes. The next layout is built from the frozen RTL by ``make``.
- **structure.** Nine constant outputs (read-data bits that no register sets,
  and bit 0 of both responses) and 35 unread inputs (write-data bits outside
  every field, the write strobes, bits 59 to 48 of a weight beat) are what
  the interface page specifies. They are now listed under ``[[allow]]`` with
  that reason.
- **electrical.** All 5,719 slew misses are on ``scan_en``, which this layout
  drives from its pin. The flow's port buffering and repair skip nets that
  case analysis holds. ``flow/test_ports.tcl`` now inserts an input buffer
  and a buffer tree on ``scan_en`` and ``test_mode`` at placement, and buffers
  ``scan_clk`` and the scan inputs; the ``tree2`` run has them, but is not
  routed.
- **slack.** One shift-mode hold miss of 0.27 ps at the ungated strobe flop.
  The 28 ungated flops sit behind a delay chain that puts them at the core
  tree's mean in mode func; in mode shift they see scan_clk about 40 ps late.
- **ir.** VDD drops 10.7% and VSS 6.1%, worst at the two ingress register
  files in the west column, against 3%. The likely causes are the distance
  from those macros to the nearest VDD site of the 45 um checkerboard and the
  few M5 straps over the narrow register files; neither has been examined
  in the drop map yet, and the grid is not reworked.
- **record.** runs/signoff.csv did not exist; a second run with ``--record``
  writes it.

Own scripts on the same layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``signoff/checks/clock_tree.tcl``
     - FAIL: clk_core insertion 356.7 ps at SS at ``u_clocking/clk_stop_ack``
       (limit 350); scan_clk skew 137.3 ps at SS and 90.4 ps at TT in shift
       (limit 80). Within-clock skew at SS 74.9, 34.1 and 69.8 ps; crossing
       pairs at most 62.6 ps at SS, 55.1 at TT, 51.6 at FF
   * - ``signoff/checks/vt_share.tcl``
     - PASS: SLVT 0.20% of 64,891 cells
   * - ``flow/check_floorplan.tcl`` (utilization)
     - PASS: 52.4%
   * - ``tests/scan`` scan shift of ``6_final.v``
     - PASS: 16 chains flushed
   * - ``tests/sim`` reset-x and clock-phase (RTL)
     - PASS, and both fault runs fail as they must

Not run on this layout: the hand-off Liberty views against a timing run of
their own, and the tree2 variant beyond the tree.

Second run, with the listed items
---------------------------------

After the ``[[allow]]`` entries and ``signoff/pending`` were written, the same
layout ran again with ``--record``, which wrote ``runs/signoff.csv``::

   SIGNOFF OPEN fhtx (not signed off): 24 passed; open: rtl, ir, slack, electrical

Structure now passes, and every failing item is one of the pending rows.

A later run showed that the ``rtl`` failure of this record was not caused by
the working-tree snapshot. Synthesis had recoded two state registers of the
weight receiver to one-hot; see the closure record (``closure.rst``).
