.. ==============================================================================
.. integration.rst
.. Integration notes of the nefyn_apd block
.. ==============================================================================

=============================
nefyn_apd integration notes
=============================

1. Hand-off
===========

nefyn_apd is hardened flat and placed in the readhead chip as one hard
macro. The chip top receives the views listed below. All of them come from
the database of one passing sign-off run, and the Makefile builds them.

=================  ============================================================
View               Content
=================  ============================================================
GDS                layout of the block, with the seven SRAM macros
LEF abstract       outline, signal pins on Metal4, supply pins on TopMetal1,
                   obstructions on Metal1 to TopMetal1
netlist            gate-level Verilog with the scan chains inserted
constraints        plain SDC for each mode (func and shift) and corner
timing models      Liberty of both modes at the slow (1.08 V, 125 C) and fast
                   (1.32 V, -40 C) corners
parasitics         SPEF of the routed block
pin order          a file of every pin's offset, layer and width, equal to the
                   interface definition, section 8
=================  ============================================================

The outline, fixed at RTL freeze, is 1,784.16 x 1,115.10 um (1,989,517 um2)
for the die and 1,747.68 x 1,092.42 um for the core (the specification,
section 10.1). ``make handoff`` builds the views (section 6).

Release 1.1 adds THRESHOLD_Y (interface definition, section 4) as an ECO on
the release 1.0 layout. Its pins, pin order, outline, supply pins and
constraints are those of release 1.0, and its views are built the same way
into ``build/handoff-1_1`` (``make handoff-1_1``). Every release 1.0 cell
keeps its place, so a chip top that placed release 1.0 takes release 1.1
without a change of floorplan. The timing models of the two releases differ
only through the routing of the changed nets, and software written for
release 1.0 sees one change: address 0x0A answers as a register instead of
a bad address.

Release 1.2 is a new layout of the release 1.1 function at lower power, in
the same outline. Its LEF abstract has release 1.1's outline, pins, pin
shapes and pin order (``make abstract-pins-1_2`` holds it to them), and its
obstructions differ. Its views are built into ``build/handoff-1_2``
(``make handoff-1_2``). A chip top that placed release 1.1 takes release 1.2
without a change of floorplan or pins, but with its own timing models and its
own clock insertion delay, listed below.

2. Clock, reset and scan
========================

``clk`` is the block's only clock. It runs at 120 MHz in operation and at
25 MHz in scan shift. The block's clock insertion delay is in its timing
models, and every port budget counts from the mean clock arrival at the
block's registers, so the chip balances its clock tree to the block's ``clk``
pin with that latency. The mean arrival and the spread of the port
registers' arrivals in the release run of commit 423f1b4 (sign-off clocks
check) are listed below.

=======================  ===================  =========================================
Corner                   Mean arrival         Port registers, furthest from the mean
=======================  ===================  =========================================
slow (1.08 V, 125 C)     2.297 ns             0.342 ns
typical (1.20 V, 25 C)   1.428 ns             0.205 ns
fast (1.32 V, -40 C)     0.938 ns             0.144 ns
=======================  ===================  =========================================

For release 1.2 (release run of commit 5b8b6e8) the mean arrival is 2.846,
1.723 and 1.086 ns at the slow, typical and fast corners, with the port
registers at most 0.340, 0.187 and 0.182 ns from it, and the worst clock-pin
slew is 104 ps at the typical corner.

The SRAM clock pins are clocked early on purpose, 0.59 to 0.79 ns ahead of
the mean register arrival at the slow corner after the clock-tree stage
(the specification, sections 7.2 and 8.4). Their timing is inside the block
and needs nothing from the chip. The worst clock-pin slew is 115 ps at the
typical corner.

``rst_n`` is asynchronous and active low. It must stay low for at least 4
cycles of a running ``clk``, and it can be released at any time, because a
two-stage synchronizer inside the block times the release (the interface
definition, section 7). The chip needs no synchronizer of its own for this
block. A reset clears every control register and opens every clock gate,
the two port gates included, while it lasts. The pixel pair register, which
has no reset, still loads with ``pix_valid`` during reset, and is read only
behind a valid bit that is reset.

In releases 1.1 and 1.2 the block has eight scan chains of 363 or 364
flip-flops (354 or 355 in release 1.0), from ``scan_in[i]`` to
``scan_out[i]``, shifted at up to 25 MHz. The tester holds ``scan_mode`` high
for the whole test, and ``scan_en`` high through each load and unload. With ``scan_mode`` high the reset synchronizer is bypassed and
``rst_n`` drives the internal reset directly, so the test controller must
hold ``rst_n`` high while it shifts, and every SRAM's memory enables are held
low. ``scan_in``, ``scan_en`` and ``scan_out`` each have 12 ns of the 40 ns
shift period outside the block (section 5). In operation ``scan_en`` and
``scan_mode`` are held low.

The SRAMs' built-in test is not used. The wrappers tie ``A_BIST_EN`` and
``B_BIST_EN`` low and ``A_DLY`` and ``B_DLY`` high, as the macro datasheet
requires, so no SRAM test pin reaches the block's ports.

3. Supply
=========

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps,
3.2 um wide, alternating, with a 50.4 um pitch for each net, 36 of each over
the whole core height. The block uses no TopMetal2, so the chip's TopMetal2
can run over it. The chip's own TopMetal2 lines over the block must keep the
kit's spacing rule TM2.bR: 5 um between two lines where one is wider than
5 um and they run side by side for over 50 um. The kit's deck misses such
gaps between two wide lines, so the chip should measure them with the
project's ``scripts/tm2_spacing.py`` (``make tm2-spacing``; nefyn_apd
sign-off, section 3.3).

The chip feeds the block from horizontal TopMetal2 lines that alternate
``VSS`` and ``VDD`` every 100 um, one line of each net every 200 um, with the
first ``VSS`` line 50 um and the first ``VDD`` line 150 um above the die's
south edge. The block's straps are fed where these lines cross them: 211
points on ``VSS`` and 172 on ``VDD`` (``signoff/nefyn_apd.sources.toml``,
written by ``scripts/power_sources.py``). No point of a strap is then more
than about 150 um from a feed of its net. The static IR drop inside the
block, from those feeds, at full load and the typical corner, is listed
below with the share of the 3% budget (36 mV) that the block uses. The rest
is the chip's, for its own grid.

=====  ===================  ===================  ========================
Net    Worst drop           Mean drop            Share of the 3% budget
=====  ===================  ===================  ========================
VDD    0.344 mV (0.029%)    0.021 mV             1.0%
VSS    0.868 mV (0.072%)    0.022 mV             2.4%
=====  ===================  ===================  ========================

The figures are those of the release run (commit 423f1b4, sign-off ir
check, full load over the workload's steady frames).

Fed along the whole length of every strap instead, as the first sign-off
runs did, the drop was 0.69 mV on the first routed layout. Metal fill and
density are left to the chip: the block's layout carries no fill shapes
beyond the filler cells, and the block's DRC does not check density.

The block draws the power below in the release run (commit 423f1b4,
``make power-routed``, gate-level activity, typical corner, without glitch
power). The supply current follows at 1.2 V.

==========  ==========  ================  =============  ========
Load        Total       Standard cells    SRAMs          Current
==========  ==========  ================  =============  ========
full load   10.68 mW    5.22 mW           5.45 mW        8.9 mA
half rate   3.71 mW     3.01 mW           0.70 mW        3.1 mA
idle        0.47 mW     0.47 mW           0.00 mW        0.39 mA
==========  ==========  ================  =============  ========

Idle is 8.9% and half rate 57.6% of full load in standard cells, against
the specification's 15% and 60%. The pixel and configuration capture
registers are gated by ``pix_valid`` and ``cfg_valid``, so ``pix_data`` and
``cfg_data`` moving while their valid is low cost only the input buffers'
switching. The bench's idle run holds them steady.

4. Pins
=======

Every pin sits on the south edge on Metal4, in the hub's pin order from west
to east, which the interface definition gives in its section 8. The 208 pins
are spaced 3.36 um apart and span 695.52 um centred on the edge, from
x = 544.32 um to 1,239.84 um (the specification, section 10.3). The
hand-off's pin-order file gives each pin's offset, layer and width.

5. Port timing
==============

Every input is assumed to be driven by a sg13g2_buf_4, and every output to
carry 20 fF, in both modes. The port budgets are listed below. They count
from the mean clock arrival at the block's registers, and their minimum
delays are 0 ns.

==========================================================  =========  =====  ========
Ports                                                       Direction  Mode   Budget
==========================================================  =========  =====  ========
pix_valid, pix_sof, pix_data                                input      func   3.30 ns
cfg_valid, cfg_data, rsp_ready, res_ready                   input      func   3.75 ns
cfg_ready, rsp_valid, rsp_data, res_valid, res_data         output     func   3.75 ns
scan_in, scan_en                                            input      shift  12.0 ns
scan_out                                                    output     shift  12.0 ns
==========================================================  =========  =====  ========

Every pixel and configuration input is captured by a flip-flop at the
port. ``rsp_ready`` and ``res_ready`` drive only the enables of their
output registers, and every output is driven from a register, so no
combinational path runs from an input to an output. ``rst_n`` is asynchronous
and carries no budget. ``scan_mode`` is constant in each mode and carries
none either. ``scan_en`` is held low in the func mode, and in the shift mode
it falls and rises between the loads and the capture cycles, so it carries
the scan budget there. The reason for the scan budgets is given in the
specification, section 11.

6. Hand-off views
=================

``make signoff`` builds the views below into ``build/handoff`` from the
database that the sign-off command has just judged (flow variant ``eco``),
after its verdict, and checks them. ``make handoff`` builds them alone from
an existing layout. Neither runs a flow stage, and both stop, naming the
file, if the layout has not been built.

=======================================  =================================================================  =============
File                                     Content                                                            Corner
=======================================  =================================================================  =============
nefyn_apd.gds                            layout, with the seven SRAM macros
nefyn_apd.lef                            abstract: outline, 208 signal pins on Metal4 at the south edge,
                                         ``VDD`` and ``VSS`` as the TopMetal1 straps, obstructions on
                                         Metal1 to TopMetal1
nefyn_apd.pin_order                      one row per pin: name, direction, side, offset from the west
                                         die edge, layer and width
nefyn_apd.v                              netlist with the scan chains, without filler and decap cells
nefyn_apd.pg.v                           the same netlist with ``VDD`` and ``VSS`` on every cell
nefyn_apd_slow.spef                      parasitics of the routed block                                     slow
nefyn_apd_fast.spef                      parasitics of the routed block                                     fast
nefyn_apd_slow.func.lib                  timing model of the func mode                                      1.08 V, 125 C
nefyn_apd_fast.func.lib                  timing model of the func mode                                      1.32 V, -40 C
nefyn_apd_slow.shift.lib                 timing model of the shift mode                                     1.08 V, 125 C
nefyn_apd_fast.shift.lib                 timing model of the shift mode                                     1.32 V, -40 C
nefyn_apd_slow.func.sdc and the three    constraints of each mode at each corner                            as named
others
nefyn_apd.manifest                       the commit, the sign-off verdict, the project checks' results,
                                         and each view with its source, corner, mode and SHA-256 checksum
=======================================  =================================================================  =============

The manifest states whether the views are signed off: only when the
command's verdict is ``SIGNOFF PASS``, every project check of the same run
passed (scan shift, four-state reset, power, TopMetal2 spacing, floorplan and
scan targets, and for release 1.2 also the strict antenna check, the spare
cells and the patch proof, listed in the manifest), and the judged database and the
constraints are the files that the views were built from. Otherwise it says
plainly that they are not signed off, and why.

The abstract obstructs every layer that the block uses, so the chip routes
over it on TopMetal2 only. The obstructions are opened by one track pitch
around each signal pin and exactly over each supply strap, because an
obstruction over a pin leaves the chip's router no access point.

The parasitics are extracted with the kit's rules and via resistances, which
are nominal only, and the capacitance is scaled by 1.12 at the slow corner
and 0.88 at the fast corner, as in sign-off. Each timing model is written in
an OpenROAD session that holds only its own corner's libraries and
parasitics, because with both loaded the fast model takes the slow
clock-to-output. The models are written without ``set_driving_cell`` and
``set_load``, so the chip's drivers and loads apply. They carry the block's
clock insertion delay, so they must be timed with a propagated clock, and no
on-chip variation, which the chip must apply. In each model ``clk`` has only
its insertion-delay arcs, ``rst_n`` has a setup arc only (its hold side is cut
in the constraints), inputs held by case analysis in the mode have no arcs
(``scan_en`` and ``scan_mode`` in func, ``scan_mode`` in shift), and the five
response bits that are tied low (``rsp_data[31]`` and ``rsp_data[29:26]``)
have no arc.

The constraints are plain SDC with numbers only. The block's port budgets
count from the mean clock arrival at its registers, which differs by corner,
so there is one file for each mode and corner. Each gives the input and
output delays as the budget plus or minus that arrival, read from the final
database at its corner (late arrival for ``-max``, early for ``-min``), and a
comment names the reference and both arrivals.

The build checks every view, and each check is seen to fail once on a
damaged copy (``make handoff-fails``). The checks are listed below.

=========================  ==============================================================  ============================
Check                      What it compares                                                Damaged copy
=========================  ==============================================================  ============================
LEF                        every pin's name, use, direction, layers and boxes, supply      a pin moved by 2 um
                           straps included, with the database
pin order                  the pin-order file with the interface definition, section 8     two pins swapped
constraints                worst slack by port group and by path class with the hand-off   the pixel budget 100 ps later
                           SDC and with the project's, on the final database, within 1 ps
models                     each port of the LEF has its pin, every input its setup and     an input's setup arc removed
                           hold arcs and every output its clock-to-output arc, and the
                           port slacks of the model agree with the block's within 2 ps
=========================  ==============================================================  ============================
