.. ==============================================================================
.. release_signoff.rst
.. Release sign-off runs with the port gates
.. ==============================================================================

=====================================
Release sign-off runs with port gates
=====================================

Two runs of ``make signoff`` were made, each from a clean clone placed
beside the locked limits, with 8 threads. The first, at commit d7de2e4 (the
port gates of ``runs/port_gates.rst`` and the manifest that takes the
project checks), rebuilt the block and passed every check but one::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 5794, recorded as 5832 (within 0.02)
    SIGNOFF FAIL nefyn_apd (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

``runs/signoff.csv`` still held the figures of the build before the port
gates. They were recorded again from this build (``signoff run ... --only
... --record``, commit 423f1b4), and the second run, at commit 423f1b4, is
the release run. Every other file that the flow and the checks read is the
same in both commits.

The release run started at 13:01:32 and ended at 15:42:40, and make
exited 0. Its routed and ECO databases have the same SHA-256 as those of the
d7de2e4 run (``03ef8abc...`` for the judged database), so the two builds are
the same layout. The command's last line and the record check::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS nefyn_apd: 31 passed; not applicable: frozen, rebuilt, levels

The stages took the times below, from the build's file times (8 threads,
beside a continuous-integration run for the first 18 minutes).

=========================  ============
Stage                      Time
=========================  ============
synthesis and floorplan    1 min 51 s
placement                  6 min 22 s
clock tree                 4 min 0 s
global route               5 min 33 s
detailed route             21 min 3 s
finish                     2 min 48 s
ECO                        11 min 49 s
sign-off command           1 h 36 min 35 s (DRC 5,741 s)
project checks             6 min 59 s
hand-off and its checks    4 min 3 s
total                      2 h 41 min 8 s
=========================  ============

The project checks' record lists every check as passed on the judged
database, and the hand-off manifest heads the views "SIGNED OFF".

Figures
=======

The figures below are those of the release build. Power is at the typical
corner on gate-level activity of the routed netlist (``make
power-routed``), without glitch power.

=============================================  ===================================================
Figure                                         Value
=============================================  ===================================================
setup, slow corner, func                       +0.077 ns
hold, worst of every corner and mode           +0.055 ns (fast corner, func)
setup, shift at 25 MHz                         +1.401 ns (slow corner)
clock slew, typical corner                     115 ps (limit 150 ps)
port-register skew, func, slow corner          0.342 ns from the mean arrival (limit 0.5 ns)
mean clock arrival, slow / typical / fast      2.297 / 1.428 / 0.938 ns
static IR drop, VSS / VDD                      0.868 mV (0.072%) / 0.344 mV (0.029%)
cells                                          42,865 synthesized (34,335 logic cells), 40,012 placed
cell area                                      522,525 um2, 55.1% of the core with the SRAMs
wire length                                    1,625,898 um, 254,562 vias, 0 router violations
DRC, LVS, antennas                             0 violations, clean, 0 nets
coverage                                       100% of lines, 97.9% of branches
mutants                                        27 of 30 and 16 of 20 caught, the same survivors
power, full load (sign-off)                    10.692 mW
power, full load (project check)               10.675 mW, 5.224 mW in standard cells
idle / full load                               8.9% (0.466 mW), limit 15%
half rate / full load                          57.6% (3.010 mW), limit 60%
gated flip-flops                               99.5% (13 ungated of 2,835)
=============================================  ===================================================

The project checks passed: the scan shift through all eight chains, the
four-state reset run, the power ratios, the TopMetal2 spacing (no
TopMetal2 in the block), and the floorplan and scan targets (52.69% of the
frozen core at the floorplan). Every hand-off check passed and failed on its
damaged copy: the tool's own abstract (208 problems), a LEF with one pin
moved, a pin order with two pins swapped, a model with one arc removed, an
SDC with one budget changed, and a record of the project checks with the
power check failed, whose manifest says "NOT SIGNED OFF".

Antennas, stricter deck
=======================

Sign-off's antenna check reads the router's view. The kit's antenna deck
was also run on the release GDS of the first run (which the second run
repeats, see above) with its diode credit removed for drivers that only a
higher metal joins, a copy made at run time and not kept in the
repository. It ran for 13 minutes and reported no violation.

Continuous integration
======================

``.ci/run`` on a clean clone with an empty HOME passed on commit d7de2e4 in
16 min 46 s and on commit 423f1b4 in 17 min 59 s, each beside a release run.
Commit 64ca1c2 had failed it: the floorplan target check read 53.36% of the
frozen core, against 53%.
