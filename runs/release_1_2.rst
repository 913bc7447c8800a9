Release 1.2
===========

Release 1.2 adds the clipped-sample counter ``ERR_SAT`` as a functional ECO
on the signed-off 1.1 database (``eco_err_sat.rst``). Both configurations
read SIGNOFF PASS: ``fhtx`` on the 1.1 database and ``fhtx-eco`` on the
ECO's layout, and the release run of ``fhtx-eco`` (``--release``, no item
open) passed as well.

What was run
------------

In the development build, on the ECO layout of the run that ended at 04:16
(``make eco-final``; every stage key unchanged since):

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``signoff run signoff/fhtx.toml`` (1.1 database), 04:41 to 04:53
     - SIGNOFF PASS, 29 checks pass; not applicable: frozen, antenna,
       rebuilt, levels, faults; record compared (17 of 17)
   * - ``make views`` from the ECO's database, 04:41 to 04:53; the LEF is
       byte for byte the committed one, the Liberty models and the four SDC
       files were committed from it (commit 0555877)
     - built
   * - scan shift of the ECO netlist and its fault run
     - PASS on all 16 chains; the fault run names the broken chains
   * - four-state reset and clock phase on the patched RTL, clock phase on
       the ECO netlist with SDF at SS and FF, each with its fault run
     - PASS; every fault run fails as it must
   * - clock tree (both modes), Vt share, utilization, with their fault runs
     - PASS (``eco_err_sat.rst``, Clock tree; 2.13% SLVT; 52.4%)
   * - floorplan check on the ECO's database, with its fault run
     - first FAIL: the check named the 28 plain flops of the clock stop
       control as off the root clock, because it did not follow the built
       tree's buffers. Fixed in the check (commit 0555877), then PASS, and
       its fault run names the moved macro and a plain flop hung on
       clk_div2
   * - crossing relations on the resynthesized netlist, with its fault run
     - PASS; the fault run fails as it must
   * - view checks, with their fault runs
     - PASS: both Liberty models agree with the block to 0.00 ps over 1,306
       arcs, the abstract passes, the four SDC files agree with the frozen
       constraints to 0.000 ps; each fault run fails as it must
   * - ``signoff run signoff/fhtx_eco.toml --record``, 05:09 to 05:22
     - SIGNOFF PASS, 30 checks pass; not applicable: antenna, levels,
       faults, record (15 figures written to ``runs/signoff.csv``, commit
       051cb25)
   * - ``signoff run signoff/fhtx_eco.toml --release``, 05:23 to 05:37, on
       commit 051cb25
     - SIGNOFF PASS, 31 checks pass (record compared, 17 of 17); not
       applicable: antenna, levels, faults

A first attempt to run ``--release`` and ``--record`` together stopped at
once with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``; the record run and the release run were
then made one after the other.

Figures of the ECO configuration (run of 05:09)
-----------------------------------------------

::

   figures: bench_egress_samples_per_kcycle=958 bench_latency_cycles=832
   synth_cells=54415 die_area_um2=36891 core_area_um2=36049
   cell_area_um2=7395.1 wire_length_um=3.0622e+05 power_mw=83.397
   period_ns=1 setup_slack_ns=0.020775 hold_slack_ns=0.00106
   timed_endpoints=12787 exceptions=22 excepted_endpoints=13359
   multicycles=10
   frozen: cells_added 443, cells_removed 236, cells_resized 0,
   cells_moved 0, nets_rerouted 1018
   goals: cells_added 443 (at most 1000), cells_moved 0 (at most 0),
   die_area_um2 36891 (at most 36900), samples per kcycle 958 (at least 734)
   ir: VDD 2.26% at u_ingress_rf0/u_macro, VSS 1.79%
   mutants: 30 of 30, control 18 of 20 (group_swap inverted; the
   configuration capture phase)
   coverage: lines 99.74%, branches 99.61%

Slack, power and IR drop rest on the SRAM macros' typical-only timing views
and the lock's assumed macro power, so they are estimates.

Clean build
-----------

``make signoff`` ran in a clean clone of the repository, with an empty
build folder and eight threads, in three invocations:

.. list-table::
   :header-rows: 1

   * - Invocation
     - Outcome
   * - commit 051cb25, 05:27 to 07:37
     - built the 1.1 database (its routed database byte for byte the
       released one, SHA-1 0b8d510c..., final netlist and DEF equal), then
       the ECO's synthesis, patch, repair and route, whose checks after the
       route read the same figures as the development build; then stopped:
       those checks open the before reports of the variant, which the
       development build held from an earlier trial and a clean build does
       not have
   * - commit 440b2aa, 07:40 to 07:47
     - stopped again: the before checks, written from the patched database,
       refused it (``FLW-0801``, 715 loaded drivers without parasitics on
       nets that the route had not drawn yet)
   * - commit 0af9715, 07:47 to 09:16 (88 minutes)
     - passed (exit 0, no step failed). Every 1.1 stage key and the ECO's
       synthesis and patch keys were unchanged and reused; the repair stage
       ran again with its before checks read from the 1.1 final database.
       The ECO's final netlist and DEF, the abstract, both Liberty models
       and the SDC files are byte for byte those of the development build.
       ``signoff run signoff/fhtx.toml``: SIGNOFF PASS, 28 checks;
       ``signoff run signoff/fhtx_eco.toml``: SIGNOFF PASS, 30 checks with
       the record compared (``lock`` is not applicable in the clone, whose
       parent folder holds no lock). Scan shift: all 16 chains shift 854
       cycles, and the fault run names chains 3 and 12. Four-state reset,
       clock phase on the RTL and on the netlist with SDF at SS and FF,
       clock tree, Vt share, utilization, floorplan, crossing relations
       and the view checks passed, and each fault run failed as it must.

What is open
------------

- Hold in mode shift at FF keeps 1.1 ps, under the ECO stage's own margin
  of 5 ps; the worst crossing pair keeps 2.6 ps to its limit of 80 ps.
- The two control mutants listed above survive, reasoned unobservable at the
  ports (``README.md``).
- The lock's macro power takes 4 mW for each of the seven 256x128 macros,
  above the specification's 2 mW for the three not on clk_core; the IR
  figure is pessimistic by that much.
