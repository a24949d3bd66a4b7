.. ==============================================================================
.. placed_power.rst
.. Power estimate of the placed netlist
.. ==============================================================================

====================================
Power estimate of the placed netlist
====================================

The placed database of the first placement (commit 094213a) was given the
activity of the testbench's workload, idle and half_rate runs by
``make power-estimate`` (``scripts/power_activity.sh`` and
``scripts/power_report.tcl``), at the typical corner with parasitics
estimated from placement and ideal clocks. The register-transfer dump is
matched to the netlist by name. 2,827 of 2,835 flip-flop outputs and all 75
gate outputs take their activity from the dump, and the rest is propagated
through the cells. Power is computed in 2,048-cycle slices and averaged,
since one average over a whole window treats enables and clocks as
unrelated and gave a half-rate share of 23.5%.

The windows and figures are listed below, in mW.

=========  ==========================================  ======  ======  =====  =====  ======
Run        Window                                      Total   Cells   Seq    Comb   Macros
=========  ==========================================  ======  ======  =====  =====  ======
workload   frames 1 to 3, 98,304 cycles                27.331  12.687  4.172  8.306  14.645
idle       one frame time, no traffic                  0.372   0.371   0.343  0.004  0.001
half_rate  two frames with their gaps, 131,072 cycles  14.100  6.760   2.341  4.301  7.340
=========  ==========================================  ======  ======  =====  =====  ======

The script printed:

.. code-block:: none

   Idle / full load, standard cells               2.9%  at most    15%  met
   Half rate / full load, standard cells         53.3%  at most    60%  met
   Flip-flops behind clock gates (2770 of 2835)    97.7%  at least   85%  met

These are estimates. Activity propagated through the multipliers and adders
reaches up to about 9 transitions a cycle on some nets, so the full-load
combinational power (8.3 mW) is probably overstated and the two ratios are
then too low. With the full-load combinational power taken as zero, idle
would be 8.5% and half rate 56%, still within the targets. The clock tree is
not in yet, and it adds most to idle. The 502 pins driven by SRAM read data
get no activity. The figures of record come from the routed netlist with
extracted parasitics, which has not been run.
