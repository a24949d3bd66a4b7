.. ==============================================================================
.. release_1_2.rst
.. Release 1.2 change plan
.. ==============================================================================

==========================================
nefyn_apd release 1.2 change plan
==========================================

1. Change
=========

Release 1.2 is a new layout of the release 1.1 function at lower
standard-cell power. The readhead draws its supply over the encoder cable,
and its heat moves the optics. The model and the testbench are those of
release 1.1, and the RTL is release 1.1's (the release 1.0 sources with the
per-axis threshold patch) with a clock-gating patch that keeps the behaviour
at the ports (section 5). The layout keeps the frozen outline, the macro places and orientations,
and the pins of release 1.1, so that the chip takes it as a drop-in. Its LEF
abstract has release 1.1's outline, pin shapes and pin order. Obstructions
may differ.

Every SRAM input and every gate that an SRAM output drives carries an
antenna diode (specification, section 10.6), so that the layout meets the
kit's antenna rule with the SRAMs' own metal counted.

Release 1.2 is built by the flow from synthesis onwards with settings and
hooks of its own (``flow/v1_2``), beside those of release 1.0, which still
build and sign off releases 1.0 and 1.1. Its sign-off configuration is
``signoff/nefyn_apd_1_2.toml``, which includes the locked limits unchanged.

The targets are listed below. Power is measured exactly as for release 1.1:
gate-level activity of the routed netlist over the testbench's window, at
the typical corner, with extracted parasitics.

==========================================  ===================  ==============
Figure                                      Release 1.1          Release 1.2
==========================================  ===================  ==============
Standard-cell power, full load              5.231 mW             at most 4.70 mW
Standard-cell power, idle                   0.470 mW             at most 0.35 mW
Idle / full load                            9.0%                 at most 15%
Half rate / full load                       57.6%                at most 60%
Gated flip-flops                            99.6%                at least 85%
Sign-off power (goal power_mw)              10.699 mW            at most 10.17 mW
Setup and hold, both modes, every corner    +0.068, +0.052 ns    at least 0
Frame, latency, dropped pixels              32,768, 2,635, 0     32,768, at most 3,200, 0
==========================================  ===================  ==============

The sign-off goal is release 1.1's figure less the 0.53 mW that the
standard-cell target takes off, since the SRAMs' share (5.45 mW) follows
the function and does not change.

2. Where the power goes
=======================

The table below splits release 1.1's standard-cell power by part
(``scripts/power_breakdown.tcl`` on the routed netlist, its extracted
parasitics and its gate-level activity from the release run of commit
aef2253). Each cell carries its internal and leakage power and the
switching power of the net that it drives. The flip-flops' clock-pin part is
their power with every other pin held.

============================================  ============  ========  ========  ========
Part                                          Cells         Full, mW  Idle, mW  Half, mW
============================================  ============  ========  ========  ========
Clock trunk, ungated, port to the root gates  22            0.365     0.365     0.365
Clock gates of the SRAMs                      7             0.040     0.012     0.026
Clock gates of the registers                  71            0.055     0.014     0.035
Clock branch buffers behind the gates         221           0.302     0.000     0.155
Clock balancing chains behind the gates       63            0.086     0.000     0.044
Clock leaf drivers                            610           0.801     0.000     0.402
Clock dummy loads                             98            0.005     0.000     0.003
Flip-flop clock pins                          2,908         1.490     0.070     0.784
Flip-flop data (D, Q and scan pins)           2,908         0.505     0.004     0.339
Logic                                         31,758        1.016     0.004     0.573
Repair buffers (placement, routing)           2,980         0.533     0.000     0.270
Hold buffers                                  256           0.033     0.000     0.021
Standard cells                                              5.231     0.470     3.015
============================================  ============  ========  ========  ========

The clock network ahead of the flip-flops' pins draws 1.65 mW at full load,
a third of the total, and the trunk is 0.365 of the 0.470 mW at idle. The
trunk is long because the tree builder places each root gate near its
sinks: the unit gates sit in the south half and the seven SRAM gates by
their macros in the north band, up to 900 um from the root, and the trunk
buffers and wires that reach them toggle in every cycle. The flip-flops'
clock pins follow the gating of the RTL, and the logic and repair buffers
follow the data. Half of the repair buffers' power is the fanout trees of
the correlator's sample broadcast, which the kit's fanout limit of 8 sets.

3. Clock hub
============

The fifteen root gates (six unit gates, the two port gates and the seven
SRAM gates) move to a hub, as the specification's clocking section plans
them, near the clock root. The hub lies on the corridor's centre line, 10 um
below the row SRAMs' south edge, at about (892, 561) um, where the logic
meets the corridor to the SRAM band. The port's wire runs from the south
edge to the hub, and each gate's own wire, to its registers or to its SRAM,
toggles only while the gate is open.

The gates are moved after global placement, so that the placement repair
buffers their long enable nets, legalized by detailed placement and then
held firm, because the tree builder otherwise moves each gate back towards
its sinks. The ungated flip-flops keep their branch of delay cells and small
buffers from release 1.0.

At idle the trunk then draws the wire from the port to the hub and the
fifteen gates' clock pins. The estimate is 0.10 to 0.15 mW for the trunk, so
that idle falls to about 0.25 mW.

A gate at the hub is clocked earlier than its registers by its branch's
insertion delay, about 1 to 1.5 ns at the slow corner, and its enable
travels up to 900 um. Every root gate's enable is registered one cycle
ahead, except the port gates', whose enables come from the pins with about
4.6 ns of budget, so the gating checks keep positive slack. The SRAM clock
pins must still lead the mean register arrival (specification, read
timing section). The gate for each SRAM now drives a longer wire, and the
tap choice of release 1.0 still sets its lead.

The small port gates (pixel pair, configuration word, result record) have
short branches, and at the hub their port registers are clocked early: in
routed run E the pixel pair came 0.533 ns before the mean register arrival
at the slow corner, over the port-skew limit of 0.5 ns. The repair stage
therefore puts sg13g2_buf_2 cells after such a gate's output, one at a time,
until its earliest port register is within 0.30 ns of the mean (slow corner,
with the repair's own parasitics). A cell is added only while the gate's
latest port register is at most 0.12 ns after the mean. A port register is one that a data input reaches, or that
reaches an output, through logic alone. The added cells are behind the gate,
so they draw nothing at idle.

4. Gated tree
=============

The tree behind the gates is built with sg13g2_buf_4 leaves, clusters of up
to eight sinks within 100 um, and no dummy loads. The balancing chains stay
behind their gates, as in release 1.0. Each change is judged by the clock
network's power at the tree stage, on a gate-level simulation of that
netlist with placement parasitics.

5. Clock gating in the RTL
==========================

The gate-level activity of release 1.1 shows front-end flip-flops that are
clocked in every cycle of a frame while their value changes a few times a
row: of the 297 flip-flop clock edges of an average full-load cycle, the
upper pair count, the row stage, the row address, the lane flags and the
frame, bank and count flags take 45, and the row SRAMs' capture registers,
clocked in every cycle that their SRAM is, take 19. Each edge costs about
26 fJ at the flip-flop and a share of its leaf buffer.

An RTL patch of its own, applied after the release 1.1 patch, puts these
registers behind three new register-group gates (specification, section
8.5): an event gate in the front end, whose enable is an OR of six
registers, and a read-capture gate below each row SRAM gate. The behaviour
at the ports is unchanged cycle for cycle, the locked testbench passes on
the patched RTL, and each changed module is proved equal to its release 1.1
form register by register, with the gates taken as load enables. The RTL
simulation of the workload gives 234 edges an average cycle against 297,
about 0.3 mW less at full load and 0.16 mW at half rate, and no change at
idle.

6. Sizing down
==============

After routing and the timing repair of release 1.0's ECO stage, cells with
setup slack to spare are sized down on the routed database with the
extracted parasitics of each corner, in a scripted stage (``flow/v1_2/eco.tcl``).
No margin of the locked limits is spent:

- setup is repaired by sizing to a margin of 0.2 ns before recovery and
  again after it, and hold to 0.05 ns;
- recovery leaves alone every cell on a path within 0.3 ns of its limit,
  since on its own it took the worst path below its margin, and the routed
  result then failed setup at sign-off (run F1 of the run record);
- the design rules are repaired after recovery, and each SRAM pin is then
  held to 85% of the SRAM's own slew and capacitance limits at the slow
  corner (0.5952 ns, 64 fF): an input pin's driver is sized up, and an
  output pin's net gets a buffer at the pin. Run E had one address pin and
  one data output over those limits after recovery.

7. Spare cells
==============

The layout carries 300 spare cells, about 1% of the logic cells, spread on a
grid of 30 by 10 over the logic area south of the SRAM band, so that a later
functional fix can be metal-only. They are added after global placement,
with their inputs tied to tie cells beside them and their outputs open. The
logic spares are dont_touch. The flip-flops are scan flip-flops left out of
the chains, free to move, with their clocks tied low, so that the tree
builder does not take them as sinks. A fix that uses one joins it to a chain
by metal, since its scan pins are tied like its other inputs.

================  =====
Spare             Count
================  =====
sg13g2_sdfrbpq_1  42
sg13g2_nand2_2    70
sg13g2_nor2_2     60
sg13g2_inv_2      50
sg13g2_mux2_1     40
sg13g2_buf_2      38
total             300
================  =====

Their ties hold every input, so they draw leakage alone, and they are
counted in the cell and power figures.

8. Fill
=======

The release 1.1 netlist fills 52.75% of the frozen core at the floorplan
(cells, with flip-flops at their scan size, and macros), against the 52%
that set the outline. The spares and their ties add about 0.4 points. The
fill is reported, as the targets set it, and the floorplan stops only above
54%. Every other item
of the target check stays: keep-outs, pin sides, macro orientation, chains
and routing layers.

9. Repeatability
================

Release 1.2 is built twice from one commit at its pinned thread count on
one machine, and each stage's database is compared. The first stage that
differs is traced to its cause and fixed, so that a rebuild gives the same
checksums.

10. Verification
================

The release 1.1 testbench is locked and passes unchanged on release 1.2's
RTL, which is release 1.1's with the clock-gating patch of section 5, and on
its netlists. Each module that the patch changes is proved equal to its
release 1.1 form (``make power-patch-equiv``, in CI and in the project's
checks of ``make signoff``). The sign-off run checks equivalence of the final
netlist with the synthesized one and with the patched RTL, and the project's
checks (scan shift through every chain, the four-state reset simulation,
standard-cell power at full load and at idle against the limits of section 1,
the power ratios and gated share, TopMetal2 spacing, the strict antenna
check, the target check, the spare cells) run on the release 1.2 layout. The abstract's pins are compared with
release 1.1's.
