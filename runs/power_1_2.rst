.. ==============================================================================
.. power_1_2.rst
.. Record of the release 1.2 power work
.. ==============================================================================

==============================
Release 1.2: power of the tree
==============================

Release 1.2 lays out the release 1.1 function again to cut standard-cell
power (release 1.2 change plan). This record gives the figures that chose
its settings. Each figure is standard-cell power at the typical corner from
``scripts/power_breakdown.tcl``, on a gate-level simulation of the same
netlist by ``scripts/power_gate_activity.sh`` over the testbench's window.
Figures at the tree stage use placement parasitics, and are compared with
release 1.0's tree stage taken the same way.

1. Where the power goes
=======================

The release run of commit aef2253 gives the breakdown of the routed release
1.1 layout (change plan, section 2). The clock network draws 1.65 of the
5.23 mW at full load, and its ungated trunk 0.365 of the 0.470 mW at idle.
The trunk buffers lay between the root at (801, 529) um and the fifteen root
gates, which the tree builder had placed by their sinks, the SRAM gates by
the SRAMs in the north band::

    NET delaynet_75_clk drv=delaybuf_75_clk cap=0.2486 loads=4: u_record.u_unit_gate.u_cell
        u_row1_gate.u_cell u_col_odd1_gate.u_cell u_col_odd0_gate.u_cell
    NET clknet_1_1_0_clk drv=clkbuf_1_1_0_clk cap=0.2106 loads=3: u_col_even1_gate.u_cell
        u_col_even0_gate.u_cell clkbuf_leaf_3_clk

(net capacitance in pF, slow corner). The tree behind the gates had 610 leaf
drivers, most of them sg13g2_buf_8 with about five sinks each, and 98 dummy
loads.

2. Tree-stage runs
==================

Four runs took the release 1.2 flow to the clock tree, each with 4 to 8
threads beside other jobs.

A, commit dd73403
    Root gates moved to the hub after global placement, leaves of
    sg13g2_buf_4, clusters within 100 um, no dummy loads. The tree builder
    moved every gate back towards its sinks, so the trunk stayed as long as
    release 1.0's. The gates are now set firm before the tree.

B, commit b7e4350 without its clock sizing
    Gates held at the hub. This run had the post-tree hook of release 1.0 and
    an earlier spare mix (36 sg13g2_dfrbpq_1 and 6 sg13g2_sdfrbpq_1).

C, commit b7e4350
    B with every clock buffer sized down while its pins keep 0.16 ns of slew
    at the slow corner (1,276 steps, 10 taken back up by the slew pass).

D, commit 4268a1c
    C with the ungated tree's old nets destroyed in name order. Its tree
    matches C's in every figure of the log.

The table below sets them against release 1.0's tree stage from the release
run of commit aef2253, in mW.

=====================================  ============  =====  =====  =====
Part, full load                        Release 1.0   A      B      C
=====================================  ============  =====  =====  =====
Clock trunk                            0.343         0.350  0.233  0.159
Clock gates                            0.098         0.097  0.182  0.168
Branch buffers and balancing chains    0.397         0.393  0.362  0.276
Leaf drivers and dummy loads           0.773         0.705  0.706  0.564
Flip-flops, clock pins and data        1.998         2.014  2.015  2.003
Logic, repair and hold buffers         1.484         1.507  1.484  1.483
Standard cells, full load              5.094         5.065  4.982  4.652
Standard cells, idle                   0.448         0.455  0.339  0.264
Standard cells, half rate              2.925         2.923  2.822  2.616
=====================================  ============  =====  =====  =====

The hub took 0.11 mW off the trunk and moved about 0.08 mW onto the gates'
own wires, which toggle only while a gate is open, so idle fell by a
quarter and full load by 0.08 mW. Sizing the tree down took a further
0.33 mW at full load, most of it from the leaves and branches, whose
sg13g2_buf_4 and sg13g2_buf_8 became sg13g2_buf_2 where the slew allowed.

The tree of C and D costs setup and hold at that stage: the worst setup
slack after the tree's repair fell from +0.20 to -0.04 ns, and hold from
-0.03 to -0.04 ns, both before the repairs at global route and on the
routed block. The SRAM clock pins led the mean register arrival by 0.81 to
0.91 ns at the slow corner after the tree (0.64 to 0.68 ns in B), against
the 0.6 to 0.8 ns of the specification, section 7.

3. Routed run B and power recovery
==================================

Run B was routed and extracted (ECO stage input). Its sign-off-style timing
before repair read setup +0.11 ns and hold +0.02 ns. Its standard cells drew
5.094 mW at full load and 0.338 mW at idle, with the tree stage's activity,
so about 0.11 mW above its tree-stage figure.

On that database ``repair_timing -recover_power 100`` with the repair's
margins sized 419 cells down, took setup to +0.06 ns and left hold at
+0.02 ns. It saved 0.04 mW at full load, most of it in repair buffers, and
nothing at idle.

4. Routed run D
===============

Run D (commit 4268a1c, with the power recovery of commit 6b62054 in its
repair stage) was routed, repaired and judged by sign-off's timing, power,
clock and electrical checks, and by the project's power report:

==========================================  =============  ============  ==========
Figure                                      Release 1.1    Run B         Run D
==========================================  =============  ============  ==========
Standard cells, full load                   5.231 mW       5.109 mW      4.718 mW
Standard cells, idle                        0.470 mW       0.338 mW      0.263 mW
Idle / full load                            9.0%           6.6%          5.6%
Half rate / full load                       57.6%          56.6%         56.2%
Sign-off power_mw                           10.699 mW      10.579 mW     10.186 mW
Setup, func, slow corner                    +0.068 ns      +0.205 ns     +0.039 ns
Hold, worst corner and mode                 +0.052 ns      +0.053 ns     +0.047 ns
==========================================  =============  ============  ==========

Run D missed the targets of 4.70 and 10.17 mW by 0.02 mW, and sign-off
failed it on two checks::

    fail slew/func/slow_1p08V_125C: 55 pins over; worst u_row1.u_macro/A_DIN[3] 2.093 ns (at most 0.5952)
    fail port_skew/func/slow_1p08V_125C/clk: 0.61515 ns (at most 0.5), u_config.cfg_ready$_DFF_PN0_/CLK
         at 3.387, mean 2.772; 6 of 190 port registers over

Power recovery sizes drivers down without looking at slew, and the drivers
of the long nets to the row SRAMs' data pins became too weak. The design
rules are now repaired again after recovery. The clock sizing had also taken
the ungated branch down, whose chain was tuned to the mean register arrival
before it, and the port registers on that branch (``cfg_ready``,
``word_valid``, ``pixel_valid``, ``pixel_start`` and the unit enables) came
out 0.6 to 0.7 ns late at the slow corner. The ungated branch now keeps its
sizes (commit 1fd6ad0).

The seven SRAM pin buffers (0.073 mW in run C) are sized down with the rest
of the tree from commit f25bd0e, and the clock-gating patch of the change
plan, section 5, is in the RTL from commit 3eb3d21. Neither was in run D.

5. Flow against sign-off
========================

``make flow-correlation-1_2`` on run D compares the flow's global-route
estimate of its route before repair with sign-off's timing of the same
layout, by path class, in ns::

    class                            setup reference     error        hold reference     error
    SRAM read data to register       0.487     0.493    -0.006       1.726     1.741    -0.015
    register to register             0.125     0.080    +0.045       0.095     0.041    +0.054
    register to SRAM input           0.278     0.371    -0.093       0.100     0.048    +0.052
    input port to register           1.048     1.254    -0.206       0.140     0.097    +0.043
    register to output port          3.069     3.023    +0.046       0.101     0.124    -0.023
    clock-gate enable                0.296     0.534    -0.238       0.236     0.255    -0.019

The flow reads register-to-register setup 0.045 ns better than sign-off,
against about 0.3 ns for releases 1.0 and 1.1 (run record "Flow estimates
against sign-off timing"). The three worst setup paths of each layout (func
mode, slow corner, sign-off's timing) are listed below.

=================  ===========================================================  =========
Layout             Path                                                         Slack
=================  ===========================================================  =========
release 1.1        u_front_end.bank_held[1] to u_correlator.sample[17]          +0.068 ns
release 1.1        u_front_end.bank_held[1] to u_correlator.sample[18]          +0.100 ns
release 1.1        u_front_end.bank_held[1] to u_correlator.sample[16]          +0.142 ns
run B              u_front_end.bank_held[1] to u_correlator.sample[18]          +0.205 ns
run B              u_front_end.bank_held[1] to u_correlator.sample[17]          +0.290 ns
run B              u_front_end.bank_held[1] to u_correlator.sample[16]          +0.393 ns
run D              u_decoder.state[0] to u_decoder.line_y[8]                    +0.039 ns
run D              u_front_end.bank_held[1] to u_correlator.sample[17]          +0.045 ns
run D              u_decoder.state[0] to u_decoder.line_y[7]                    +0.047 ns
=================  ===========================================================  =========

Release 1.1 is the release run of commit aef2253. In run D the power
recovery took the decoder's line registers down to the bank select's slack.

6. Routed run E
===============

Run E is commit 1fe7792, with every lever of the change plan: the hub, the
sized-down tree with its SRAM pin buffers, the clock-gating patch, power
recovery with the design rules repaired after it, and the ungated branch at
its own sizes. It was built by ``make v1_2-layout`` from a clean clone with
8 threads and other runs on the machine (1 h 11 min 45 s), and judged by
sign-off's logic, layout, timing, power and IR checks, without DRC, LVS and
the testbench checks, and by the project's power, spare-cell, target and
equivalence checks.

==========================================  =============  ==========  ===========
Figure                                      Release 1.1    Run E       Target
==========================================  =============  ==========  ===========
Standard cells, full load                   5.231 mW       4.316 mW    4.70 mW
Standard cells, idle                        0.470 mW       0.304 mW    0.35 mW
Idle / full load                            9.0%           7.0%        15%
Half rate / full load                       57.6%          57.4%       60%
Gated flip-flops                            99.6%          99.6%       85%
Sign-off power_mw                           10.699 mW      9.783 mW    10.17 mW
Setup, func, slow corner                    +0.068 ns      +0.011 ns   0
Hold, worst corner and mode                 +0.052 ns      +0.061 ns   0
==========================================  =============  ==========  ===========

Every power target is met. Idle is above run D's 0.263 mW, in which the
ungated branch had been sized down at the cost of its port skew. Sign-off
failed the run on two checks::

    fail port_skew/func/slow_1p08V_125C/clk: 0.53256 ns (at most 0.5), u_front_end.pixel_pair[8]$_DFFE_PP_/CLK
         at 2.301, mean 2.833; 20 of 189 port registers over
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_row0.u_macro/A_ADDR[6] 0.6027 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_row1.u_macro/A_DOUT[16] 65.62 fF (at most 64)

The pixel pair's capture registers sit behind the pixel port gate at the hub,
whose branch reaches them 0.53 ns ahead of the mean register arrival
(2.833 ns, against 2.772 ns in run D). One row SRAM address pin and one
data output are over their limits by 1% and 3%, after the repair that
follows power recovery. Setup is +0.011 ns. Section 7 gives the fixes.


The picture ``6_final_1_2.png`` (``make layout-image-1_2``) shows run E's
layout with its spare cells in orange. The grid spans every row south of the
SRAM band, so the spares at the west and east ends lie beside empty rows
rather than among the logic.

7. Repair runs F1 and F2
========================

Runs F1 and F2 repeat only the repair stage (``flow/v1_2/eco.tcl``) on run
E's routed database, in a copy of its build, with 8 threads. Run F1's stage
was a working copy that was never committed. Both were judged by sign-off's
placement, electrical, slack, corner, clock, constraint, exception, SDC and
power checks.

Run F1 added two steps to the stage. After each root gate with port
registers, sg13g2_buf_2 cells were put one at a time until its earliest port
register was within 0.30 ns of the mean arrival: three after the pixel gate,
two after the configuration word gate and two after the result record's
unit gate. Each SRAM pin was held to 85% of the SRAM's own slew and
capacitance limits: nine address drivers were sized up and five data outputs
got a buffer at the pin. Recovery's margin was raised from 0.1 to 0.2 ns.
Sign-off then passed the clock and electrical checks (port skew 0.311 ns at
the slow corner), but setup failed::

    fail setup/func/slow_1p08V_125C: -0.038989 ns (at least 0), u_front_end.bank_held[1]$_DFFE_PN0P_/Q
         to u_correlator.sample[17]$_DFF_PN0_/D; 1 of 6210 endpoints miss

Recovery does not hold its margin: the stage's own timing had that path at
+0.103 ns before recovery and +0.061 ns after it, with 404 cells sized down.
On the routed result a sg13g2_nand2_1 on the path drove 206 fF with a slew of
1.9 ns.

Run F2 (commit bd4890a) keeps every cell on a path within 0.3 ns of its
limit out of recovery (54 cells), and sizes for setup to a margin of 0.2 ns
before recovery and again after the SRAM pin step. Sign-off passed every
check that it ran:

==========================================  ==========  ==========
Figure                                      Run E       Run F2
==========================================  ==========  ==========
Port skew, func, slow corner                0.533 ns    0.311 ns
Worst SRAM pin slew, slow corner            0.603 ns    0.492 ns
Pins over a slew or capacitance limit       2           0
Setup, func, slow corner                    +0.011 ns   +0.127 ns
Hold, worst corner and mode                 +0.061 ns   +0.042 ns
Sign-off power_mw                           9.783 mW    9.791 mW
Cell area (um2)                             530,900     531,064
==========================================  ==========  ==========

Hold is now the pixel pair's scan input (``fill_black_level[0]`` to
``pixel_pair[13]``, SCD) at the fast corner, which the later pixel clock
brings 0.02 ns closer.

Run F2's layout was then judged by sign-off's DRC, LVS, equivalence, RTL,
structure and crossing checks (all passed, DRC 4,909 s with 4 threads), and
its figures were recorded with ``signoff run --record`` and committed in
f4b7708.
The project's power check on it gave 4.323 mW at full load and 0.306 mW at
idle in standard cells (7.1%), and 57.4% at half rate.

8. Release run
==============

The release run of commit f4b7708 (release notes, section 1.2) rebuilt the
layout from a clean clone, and its routed database and every file of its
repair stage were the same as run F2's. It gave
``SIGNOFF PASS nefyn_apd_1_2: 31 passed; not applicable: frozen, rebuilt,
levels``, with every project check passed, in 3 h 13 min 27 s. A second
clean clone of the same commit gave the same file at every stage.

Its three worst setup paths (func, slow corner) are ``bank_held[1]`` to the
correlator's ``sample[17]`` at +0.127 ns, ``u_phase.refine_k_x[1]`` to bin
1's ``u_nco.phase[18]`` at +0.201 ns and ``bank_held[1]`` to ``sample[18]``
at +0.205 ns. Release 1.1's were ``bank_held[1]`` to ``sample[17]``,
``sample[18]`` and ``sample[16]``, at +0.068, +0.100 and +0.142 ns.

``make flow-correlation-1_2`` on the release build compares the flow's
global-route estimate with sign-off's timing of the routed database before
the repair stage (worst slack by class, setup at the slow corner and hold at
the fast corner, in ns)::

    class                            setup reference     error        hold reference     error
    SRAM read data to register       0.683     0.738    -0.055       1.581     1.597    -0.016
    register to register             0.115     0.429    -0.314       0.078     0.067    +0.011
    register to SRAM input           0.498     0.979    -0.481       0.100     0.029    +0.071
    input port to register           1.497     1.655    -0.158       0.099     0.037    +0.062
    register to output port          2.696     2.778    -0.082       0.104     0.087    +0.017
    clock-gate enable                0.418     0.720    -0.302       0.119     0.118    +0.001

On this layout the flow reads register-to-register setup 0.314 ns worse
than sign-off, where on run D it read 0.045 ns better, and on releases 1.0
and 1.1 about 0.3 ns better. The repair stage then works on sign-off-like
extracted parasitics, and sign-off's +0.429 ns before it falls to +0.127 ns
after power recovery.

9. Power limits in the power check
==================================

The power check of release 1.2 judged only the three ratios and the gated
share, so a layout over 4.70 mW at full load or 0.35 mW at idle in standard
cells would have passed it, as run D would have (4.718 mW, with its ratios
within their limits). Commit 0e0dcc9 has
the report judge both figures against the change plan's limits, which
``make final-power-1_2`` reads from the plan's targets table, and then runs
the report once more with both limits 0.01 mW below the figures just
measured, which must miss both rows.

The release run of 0e0dcc9 (release notes, section 1.2) gave the judged
lines below, on the database of the release run of f4b7708::

    Standard-cell power, full load          4.323 mW  at most 4.700 mW  met
    Standard-cell power, idle               0.306 mW  at most 0.350 mW  met
    Idle / full load, standard cells          7.1%   at most   15%   met
    Half rate / full load, standard cells    57.4%   at most   60%   met
    Flip-flops behind clock gates            99.6%   at least  85%   met

With the limits set below the figures, the report stopped as it must::

    limits below the measured figures: full load 4.313 mW, idle 0.296 mW
    Standard-cell power, full load          4.323 mW  at most 4.313 mW  MISSED
    Standard-cell power, idle               0.306 mW  at most 0.296 mW  MISSED
    POWER FAIL: 2 power target(s) missed

The same two results came first from a 6-thread build of the same flow
inputs in a development checkout, before the release run reached its
checks. Its 49 stage files equal the release run's.
