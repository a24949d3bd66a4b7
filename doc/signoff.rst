.. ==============================================================================
.. signoff.rst
.. Sign-off flow and project checks of nefyn_apd
.. ==============================================================================

==========================
nefyn_apd sign-off
==========================

1. Sign-off run
===============

The block is signed off by the installed ``signoff`` command on the routed
layout after its ECO stage, and by the project's own checks of the targets
that the command does not measure. ``make signoff`` runs both from a clean
checkout, in the order below, and fails if any of them fails. Only a
``SIGNOFF PASS`` of the command with every project check passing signs the
block off.

=====  =========================  ==============================================
Step   Target                     Content
=====  =========================  ==============================================
1      ``finish``                 synthesis, scan, floorplan, placement, clock
                                  tree, routing, fill and GDS (flow variant
                                  ``base``)
2      ``eco``                    timing and slew repair on the routed block
                                  (flow variant ``eco``), final report and GDS
3      ``signoff-run``            ``signoff run signoff/nefyn_apd.toml``, every
                                  group, modes func and shift, slow, typical
                                  and fast corners
4      ``own-checks``             scan shift, four-state reset, power ratios,
                                  TopMetal2 spacing, floorplan and scan targets
5      ``handoff``                the hand-off views from the judged database,
                                  their checks and their damaged copies
=====  =========================  ==============================================

Steps 3 and 4 run whatever fails before them, one check after another, and
step 5 runs whatever they gave. Step 4 records each check's result (pass or
fail) beside the SHA-256 of the database that it judged, in
``build/own-checks.status``. The manifest of step 5 names the command's
verdict and that record, and says plainly that the views are not signed off
unless the verdict is ``SIGNOFF PASS`` and every project check passed on the
same database (the integration notes, section 6). The command's
items that fail stand in ``signoff/pending`` with their figures, and so do
the project checks that fail, under keys without a colon.

The block is flat. There is no hierarchy below it, so flat timing across a
hierarchy does not apply, and the block's timing is the command's timing of
the whole netlist. The SDC sets no clock slew limit
(``set_max_transition -clock_path``), so the project has no clock slew check
of its own. The command holds the clock pins to 0.15 ns at the typical
corner, and the flow sizes the tree for it (the specification, section 8.4).

The command's power check runs the workload on the final netlist. Its window
is the workload's steady frames, the same as the project's full-load window,
which the testbench prints as ``power_from_ns`` and ``power_to_ns``. Its IR
drop check feeds each supply at the crossings of its TopMetal1 straps with
the chip's TopMetal2 lines, 200 um apart for each net
(``signoff/nefyn_apd.sources.toml``, written by ``scripts/power_sources.py``
from the final database, and the integration notes, section 3).

2. ECO stage
============

The flow's estimates use layer resistance and capacitance fitted to the
kit's extraction, with the capacitance scaled per corner as sign-off scales
it (``flow/hooks/layer_rc.tcl``, written by ``scripts/rc_fit.py``; the stock
values had let the first routed layout meet setup by +0.016 ns in the flow
and miss it by 0.39 ns in sign-off). The last repair is still made against
extracted parasitics. The ECO stage extracts the routed block with the kit's rules, scales the
capacitance by 1.12 for the slow corner and by 0.88 for the fast corner,
reads the project's SDC against the built tree, and repairs slew,
capacitance, setup and hold with 0.05 ns of margin. Only the new and resized
cells may move, and only the nets whose pins changed lose their wires and
are routed again. Antennas are repaired and fill is placed again, and the
flow's final report and GDS merge run on the result.

2.1 Release 1.1 ECO
-------------------

Release 1.1 is a functional ECO on the judged release 1.0 database, made by
``make eco-layout`` (flow variant ``v1_1``, the release 1.1 change plan). The
patch in ``eco/`` is applied to a copy of ``rtl/``, ``tb/`` and ``model/``
under ``build/v1_1/src``, the case generator writes the cases again there,
and the patched RTL is synthesized by the release 1.0 script as the
reference for equivalence. ``eco/axis_threshold.tcl`` copies the new
registers' cones from that synthesis, makes the hand edits, builds the clock
and reset branches, puts the new flip-flops into the scan chains and routes
the changed nets. ``eco/axis_repair.tcl`` then repairs the extracted layout
as the release 1.0 ECO does, with every release 1.0 cell kept at its size
and place.

``make signoff`` runs ``signoff run signoff/nefyn_apd_1_1.toml`` beside the
release 1.0 run. That configuration includes the locked limits file
unchanged, reads ``eco/design.json`` (the patched sources and bench), and
holds the layout to its start by a [frozen] table with goals on the cells
added, moved and removed. Its faults are the two release 1.0 bench faults,
fourteen damaged copies of the patched RTL and one of its bench. The
project checks then run on both layouts, and each release gets its hand-off
views, ``build/handoff`` for release 1.0 and ``build/handoff-1_1`` for
release 1.1, each with its own record of the project checks (``build/own-checks.status`` and
``build/own-checks-1_1.status``). Last, the probe bench runs on the patched
copy (``eco-bench-probes``), and its two damaged copies are made from the
patched RTL (``eco-bench-probes-fails``).

3. Project checks
=================

Each project check is listed below with its target and the damaged input
on which it is seen to fail.

==========================  =======================  ==================================================
Check                       Target                   Damaged inputs, each of which must fail
==========================  =======================  ==================================================
scan shift                  ``scan-shift``           ``scan-shift-fails``: nine cases, among them a
                                                     moved scan input, a closed clock gate and a
                                                     bypassed reset
four-state reset            ``reset-xcheck``         ``reset-xcheck-fails``: a record-valid flop
                                                     without reset
power ratios                ``power-routed``         ``power-routed-fails``: a missing dump, a dump of
                                                     another netlist, too few annotated pins
TopMetal2 spacing           ``tm2-spacing``          ``tm2-spacing-fails``: three TM2.bR gaps, a
                                                     missing or truncated GDS
strict antennas             ``antenna-strict``       ``antenna-strict-fails``: a gate under a Metal3
                                                     plate with no diode, and with a diode joined
                                                     only through Metal4, a missing or truncated
                                                     GDS, a missing top cell
floorplan and scan targets  ``check-targets``        ``check-targets-fails``: a rotated SRAM, a pin
                                                     on the wrong edge, a grown die, a netlist that
                                                     no longer fits the frozen core
operand hold, SRAM          ``bench-probes``         ``bench-probes-fails``: an operand gate held
accesses                                             open, column reads in Y segments
hand-off views              ``handoff``              ``handoff-fails``: a moved LEF pin, swapped
                                                     pins in the pin order, a model without an arc,
                                                     an SDC with one budget changed, a record of the
                                                     project checks with the power check failed
==========================  =======================  ==================================================

The probe bench runs in continuous integration on both releases' RTL, and
the others in ``make signoff``.

3.1 Scan shift
--------------

``scripts/scan_chains.py`` traces each chain through the final netlist from
``scan_in[i]`` to ``scan_out[i]``, through buffers and inverters, and fails
if a chain breaks, branches, joins another or differs from the flow's chain
report. Every flip-flop must be on a chain except the two stages of the reset
synchronizer (the specification, section 11). ``tb/scan_shift_tb.sv`` then
holds ``scan_mode`` and ``scan_en`` high, resets the block with the clock
stopped, and shifts 611 bits into all eight chains at once: 32 ones, 32
zeros, 32 alternating bits and a pseudo-random sequence for each chain. The
first bits out of each chain must be its reset state, and the rest must
equal the input of exactly one chain length earlier. An unknown bit fails,
and so does a memory enable that goes high during the shift.

The simulation runs in Icarus Verilog 13 without delays, on a copy of the
kit's cell models with 0.1 ns on every flip-flop output, because models that
switch in zero time lose bits behind a clock tree. It says nothing about
shift timing, which the command's timing covers in the shift mode.

3.2 Power ratios
----------------

``scripts/power_gate_activity.sh`` simulates the routed netlist in
Verilator with the testbench's workload, idle and half_rate runs, cells
modelled from the typical Liberty and no delays, and counts every net into a
SAIF file over each run's window. ``scripts/power_report.tcl`` reads the
routed database with the flow's extracted parasitics and that activity, at
the typical corner (1.20 V, 25 C). It gives the power of each run by group,
the clock power split into the ungated trunk and the gated branches, the
idle and half-rate ratios of the standard-cell power to the full load, and
the share of flip-flops behind clock gates, and lists the ungated
flip-flops. At least 95% of the pins must take their activity from the
simulation, and every net with a load must carry extracted parasitics.
Glitch power is not counted. The placed design's early estimate
(``power-estimate``) still propagates register activity through the logic.

3.3 TopMetal2 spacing
---------------------

The block uses no TopMetal2, which is left to the chip. ``scripts/tm2_spacing.py``
measures the kit's rule TM2.bR on the final GDS, flattened through every cell
and macro: two TopMetal2 lines that run side by side for more than 50 um,
one of them wider than 5 um, must be at least 5 um apart. It fails
separately if the block holds any TopMetal2 shape. The kit's deck runs this
rule with shielding on, so it never flags two wide lines closer than 5 um
(``make tm2-kit-deck`` shows it on the test layout). The project's check
turns shielding off.

3.4 Strict antennas
-------------------

Sign-off's antenna check reads the router's view, which holds neither the
metal nor the gates inside the SRAMs. ``scripts/antenna_strict.py`` runs the
kit's KLayout antenna deck on the final GDS, flattened through every cell
and SRAM, with two changes that it writes into a copy in the build folder at
run time. The cumulative limit without a diode (Ant.b, 200) applies to every
gate, and on each layer a net's metal is left out of the ratio only where a
diode or a driver's diffusion is joined to the gate by the layers up to that
one. A driver that only a higher metal joins is not yet joined while the
lower layers are etched. The check fails on any item of the report, and also
if the kit's deck no longer takes the changes, a rule is missing from the
report, the report cannot be read or the deck did not run to its end. Each
item is printed with its rule, place, ratio and the instance that holds it.
It runs on release 1.2 only (``final-antenna-1_2``), and took 15 min with 8
threads on the development build of commit 3f2f480 and 18 min in the
release run of commit 5b8b6e8.

4. Results
==========

The results are recorded in ``runs/`` with the run that made them, and the
README's table gives the figures of the latest full run. Items that fail
stand in ``signoff/pending`` with their figures.
