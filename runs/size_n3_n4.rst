Cell count at N = 3 and N = 4
=============================

Both syntheses ran on the same RTL (the lanes on Booth trees) with the flow's
settings, ``make synth`` for N = 4 and ``make synth FLOW_VARIANT=n3
VERILOG_TOP_PARAMS="N_CMUL 3"`` for N = 3. The workload run of the testbench
was built once with each default of ``N_CMUL``.

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 3
     - N = 4
   * - synthesized cells (``synth_stat.txt``)
     - 46,218
     - 54,653
   * - of which lanes and lane array
     - 21,085
     - 28,254
   * - interpolator
     - 5,993
     - 7,323
   * - ``FIGURE egress_samples_per_kcycle``
     - 735
     - 958
   * - ``FIGURE latency_cycles``
     - 1,088
     - 832

N = 3 is 900 cells nearer the plan's 50,000, but it leaves one sample per
kcycle of margin on the required 734, so ``N_CMUL`` stays at 4. The N = 3
figures come from a copy of ``rtl/fhtx.sv`` with the other default, built in
the build folder, since the bench may not override parameters. Only the
workload run was made at N = 3.
