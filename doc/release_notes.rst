.. ==============================================================================
.. release_notes.rst
.. Signed-off releases of nefyn_apd
.. ==============================================================================

===========================
nefyn_apd release notes
===========================

nefyn_apd has three signed-off releases. Release 1.0 is the block hardened
from the frozen RTL. Release 1.1 gives each axis a slicer threshold of its own
(THRESHOLD_Y at address 0x0A, interface definition, section 4) and is a
functional ECO on the routed release 1.0 layout, which keeps every release 1.0
cell in its place. Release 1.2 is a new layout of the release 1.1 function, pin
for pin as release 1.1, at lower standard-cell power. Each release was signed
off by one ``make signoff`` from a clean clone of its commit, placed beside the
locked limits.

1. Release 1.2
==============

1.1 Change
----------

Release 1.2 is signed off on commit 5b8b6e8 (section 1.2). It is a new
layout of exactly the release 1.1 function, in the frozen outline and pin
for pin as release 1.1, at lower standard-cell power (release 1.2 change
plan). Its RTL is release 1.1's with
the clock-gating patch ``flow/v1_2/power_gating.patch`` applied after the
release 1.1 patch. The flow, its hooks, the repair stage and the project
checks of release 1.2 sit in ``flow/v1_2``, beside those of release 1.0, and
releases 1.0 and 1.1 still build and sign off (section 4). The plan was
reviewed before the layout changed, and its RTL patch after it was written
(design review, section 6, findings F1 to F6 and G1).

The levers, from the breakdown of release 1.1's power (section 1.4), and
the fixes that the hub and the SRAMs' antennas needed:

- the fifteen root gates at a clock hub by the root, so that the ungated trunk
  is short (specification, section 8.5);
- a clock tree with no dummy loads, sg13g2_buf_4 leaves, and its buffers
  sized down after the tree as far as slew allows;
- three register-group gates in the RTL patch: the front end's event gate
  and a read-capture gate below each row SRAM gate;
- sizing down on the routed database in the repair stage, kept off every
  path within 0.3 ns of its limit;
- delay cells after the port gates at the hub, so that the port registers
  stay within the port-skew limit (specification, section 8.5);
- an antenna diode at every SRAM input and at every gate that an SRAM output
  drives (specification, section 10.6), held by the strict antenna check of
  the project (sign-off description, section 3.4).

The layout also carries 300 spare cells (specification, section 10.5).

The layouts of the earlier release runs of release 1.2, on commits f4b7708
and 0e0dcc9 (judged database ``4874a1519773e848…``), have no SRAM diodes and
break the kit's cumulative antenna ratio at ``A_ADDR[7]`` of both row SRAMs
(226.8 and 201.6 against 200, run record "Release 1.2: antenna diodes at
the SRAMs"). Their views are replaced by those of section 1.5.

1.2 Release run
---------------

The release run was one ``make signoff`` from a clean clone of commit
5b8b6e8 placed beside the locked limits, with 8 threads, beside a CI run,
the power breakdown and the kit's antenna deck on the development build. It
ran 4 h 30 min 42 s (14:52:22 to 19:23:04), make exited 0, and it gave the verdict line
below.

::

    SIGNOFF PASS nefyn_apd_1_2: 31 passed; not applicable: frozen, rebuilt, levels

Commit 5b8b6e8 differs from commit 3f2f480, which added the SRAM diodes and
the strict antenna check, only in documents and in the sign-off record
(``runs/signoff.csv``), which holds the figures of a development build of
3f2f480 (section 1.6). The judged database has SHA-256
``950489f8f94c7613…``.

The lock was judged, and every project check passed on the layout: the scan
shift through all eight chains (363 or 364 flip-flops each, on the netlist
less its spares), the four-state reset run, the power targets and limits,
the TopMetal2 spacing, the strict antenna check (no item, 18 min with
8 threads), the target check (fill 53.01% at the floorplan, reported), the
spare cells and the patch proof. The power check stopped, as it must, with
both limits set 0.01 mW below its figures (4.323 and 0.295 mW), and the
antenna check failed on every damaged input of its test layout. The
hand-off manifest heads the views "SIGNED OFF". Every hand-off check passed,
the abstract's outline, pins and pin order equal release 1.1's, every
damaged copy failed, and the probe bench passed on the patched RTL and failed
on both of its damaged copies. Nothing stood in ``signoff/pending`` or
``tb/pending``.

The stages took the times below, from the time of each stage's last file.

=================================================  ====================
Stage                                              Time
=================================================  ====================
flow, synthesis to the routed database             1 h 3 min 55 s
repair stage, with its extraction, route and GDS   40 min 25 s
sign-off command                                   1 h 48 min 9 s
project checks                                     33 min 3 s
hand-off and its checks                            7 min 45 s
probe bench and its damaged copies                 17 min 25 s
total                                              4 h 30 min 42 s
=================================================  ====================

The repair stage put eight delay cells after three port gates (two after
the word gate, four after the pixel gate and two after the record gate;
sign-off reads the port skew as 0.340 ns at the slow corner), kept 28 cells
out of recovery, which sized down 399, sized up the drivers of 36 SRAM input
pins (17 of them at the table SRAM) and put a buffer at two SRAM data
outputs. Its diode step added two diodes at new gates that an SRAM output
drives and moved one back to its pin's net. It added 63 cells in all and
routed 848 nets again.

1.3 Targets and results
-----------------------

The figures of the release run are in the README's targets table, and those
of release 1.1 in section 2.7. The release 1.2 targets are met as below
(standard cells, typical corner, gate-level activity of the routed netlist
over the testbench's window, ``make final-power-1_2``).

==============================  ================  ================  ========================
Figure                          Release 1.1       Release 1.2       Target
==============================  ================  ================  ========================
Standard-cell power, full load  5.231 mW          4.333 mW          at most 4.70 mW
Standard-cell power, idle       0.470 mW          0.305 mW          at most 0.35 mW
Idle / full load                9.0%              7.0%              at most 15%
Half rate / full load           57.6%             57.4%             at most 60%
Gated flip-flops                99.6%             99.6%             at least 85%
Sign-off power (goal power_mw)  10.699 mW         9.803 mW          at most 10.17 mW
Setup, func, slow corner        +0.068 ns         +0.205 ns         at least 0
Hold, worst corner and mode     +0.052 ns         +0.042 ns         at least 0
Strict antenna check            not run           no item           no item
Frame, latency, dropped pixels  32,768, 2,635, 0  32,768, 2,635, 0  32,768, at most 3,200, 0
==============================  ================  ================  ========================

1.4 Power by part
-----------------

``scripts/power_breakdown.tcl`` splits the standard-cell power by part, on
the routed netlist with its extracted parasitics and its gate-level activity
(full load, in mW). Release 1.1 is the release run of commit aef2253, and
release 1.2 the development build of commit 3f2f480, whose stage files the
release run repeated (section 1.6).

============================================  ===========  ===========  ===========  ===========
Part                                          1.1, full    1.2, full    1.1, idle    1.2, idle
============================================  ===========  ===========  ===========  ===========
Clock trunk, ungated, port to the root gates  0.365        0.200        0.365        0.200
Clock gates of the SRAMs                      0.040        0.072        0.012        0.013
Clock gates of the registers                  0.055        0.059        0.014        0.014
Clock branch buffers behind the gates         0.302        0.243        0.000        0.000
Clock balancing chains behind the gates       0.086        0.079        0.000        0.000
Clock leaf drivers                            0.801        0.381        0.000        0.000
Clock dummy loads                             0.005        0.000        0.000        0.000
Flip-flop clock pins                          1.490        1.162        0.070        0.070
Flip-flop data (D, Q and scan pins)           0.505        0.594        0.004        0.004
Logic                                         1.016        1.005        0.004        0.004
Repair buffers (placement, routing)           0.533        0.513        0.000        0.000
Hold buffers                                  0.033        0.025        0.000        0.000
Standard cells                                5.231        4.333        0.470        0.305
============================================  ===========  ===========  ===========  ===========

The leaf drivers halve with sg13g2_buf_4 leaves and no dummy loads, the
flip-flop clock pins fall with the three new gates and the trunk with the
hub. The SRAM gates now drive the long wires to their SRAMs, which the trunk
drove before. Flip-flop data rises by 0.09 mW, and its cause was not
traced.

1.5 Hand-off views
------------------

The release 1.2 manifest (``build/handoff-1_2``) names the judged database,
SHA-256 ``950489f8f94c7613…``, and the views listed below. The pin order
equals release 1.1's, and the LEF abstract has release 1.1's outline, pins
and pin shapes, with other obstructions. The LEF abstract and the pin order
have the digests of the earlier release runs of release 1.2; the netlist,
the timing models and the GDS, which carry the diodes, differ from theirs.

=========================  ==========================
View                       SHA-256 (first 16 digits)
=========================  ==========================
nefyn_apd.gds              65409d111524640a
nefyn_apd.lef              47b9f0f98af1f513
nefyn_apd.pin_order        49ed60279200a974
nefyn_apd.v                e76b549e02ab21b2
nefyn_apd_slow.func.lib    f71c33dc267dad00
nefyn_apd_fast.func.lib    d09ff222d3602b83
=========================  ==========================

1.6 Repeatability
-----------------

The layout was built twice from the flow inputs of commit 3f2f480, which
commit 5b8b6e8 keeps: by the release run, with 8 threads, and in a
development checkout. The development build took its stages up to the
clock tree from a build of commit 9679a5f with 8 threads, whose flow inputs
up to that stage are the same, and ran global routing onwards with 6
threads. ``scripts/compare_builds.py`` (``make compare-builds-1_2``) found
all 36 stage files of the flow and all 13 of the repair stage the same,
the judged database among them, with the GDS write dates, the SPEF ``*DATE`` lines and the
synthesized netlist's source paths, which name the build folder, left out.

Earlier builds of release 1.2 matched file for file in pairs too, but the
global-route database of run E (commit 1fe7792) gave 67 access points of
antenna cells, at the same places and layers, other ids than a later build
of the same flow inputs. The router's pin access makes them with several
threads. This was not fixed, and a rebuild may therefore differ in that one
file.

1.7 Continuous integration
--------------------------

``.ci/run`` passed on a clean clone of commit 5b8b6e8 with an empty HOME in
13 min 59 s, beside the release run's flow; the later commits change
only documents and the layout picture. It covers
release 1.2 in full up to placement (bench, coverage, mutants, the flow
through global placement with its gates, the early sign-off run, the target
check, the patch proof and the probe bench), runs the strict antenna check
on its test layout and its damaged copies, and holds the inputs of releases
1.0 and 1.1 to their digests, the interface definition by its pin order
section alone.

1.8 Open items
--------------

- Hold is +0.042 ns, at the fast corner on the scan input of a correlator
  flip-flop from the pixel pair.
- The flip-flop data part of the power rose by about 0.09 mW against
  release 1.1, and its cause was not traced.
- The global-route database is not repeatable file for file (section 1.6).
- The spares at the west and east ends of the grid stand beside empty rows.
- The strict antenna check runs in ``make signoff`` only, since it takes
  15 to 18 minutes; CI runs it on its test layout alone.
- The strict antenna check was not run on the layouts of releases 1.0 and
  1.1, which have no SRAM diodes. The kit's unchanged antenna deck is no
  project check: it was run once, on the GDS of the development build of
  3f2f480, and reported no item in its 31 rules.
- Every other known weakness in the README stands.

2. Release 1.1
==============

2.1 Change
----------

Release 1.1 is commit aef2253. The change leaves ``rtl/`` as frozen for release
1.0, and the release 1.0 RTL, testbench, model and flow scripts still build
release 1.0. The RTL of release 1.1 is the patch ``eco/axis_threshold.patch``,
with the ECO scripts beside it (release 1.1 change plan). Its plan was
reviewed before the layout was changed (design review, section 5, findings
E1 to E9). The release 1.1 testbench keeps every release 1.0 run. Only the
config run's probe of a bad address moved from 0x0A to 0x0B, because 0x0A is
now a register.

2.2 Release run
---------------

The release run of commit aef2253 built release 1.0 from the checkout, built
the release 1.1 ECO on it and signed off both side by side (run record
"Release 1.1 ECO: per-axis threshold", section 4). It gave the verdict lines
below.

::

    SIGNOFF PASS nefyn_apd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS nefyn_apd_1_1: 32 passed; not applicable: rebuilt, levels

The lock was judged, and every project check passed on both layouts: the scan
shift through all eight chains, the four-state reset run, the power ratios,
the TopMetal2 spacing, and the floorplan and scan targets. Both hand-off
manifests head their views "SIGNED OFF". Every hand-off check passed and
failed on its damaged copy, and make exited 0. Nothing stood in
``signoff/pending``.

The stages took the times below, with 8 threads and other jobs on the machine
(a CI run and testbench checks).

=================================================  ====================
Stage                                              Time
=================================================  ====================
release 1.0: synthesis and floorplan               1 min 33 s
release 1.0: placement, clock tree, global route   16 min 9 s
release 1.0: detailed route and finish             24 min 40 s
release 1.0: ECO                                   16 min 48 s
release 1.1: patched sources and their synthesis   1 min 9 s
release 1.1: patch, placement and first route      24 min 44 s
release 1.1: extraction, repair and second route   8 min 0 s
release 1.1: final report and GDS                  2 min 52 s
sign-off command, both releases side by side       1 h 44 min 18 s
project checks, release 1.0 and 1.1                7 min 50 s and 9 min 55 s
hand-off and its checks, release 1.0 and 1.1       6 min 4 s and 4 min 52 s
total                                              3 h 48 min 54 s
=================================================  ====================

2.3 ECO
-------

The ECO added the 450 cells listed below. It moved, resized and removed no
cell, and routed 954 nets again.

====================================================  =====
Cells                                                 Count
====================================================  =====
sequential cells copied from the patched synthesis    74
gates copied from the patched synthesis               247
gates of the hand edits                               58
clock buffers                                         15
reset buffers                                         14
repair buffers                                        42
total                                                 450
====================================================  =====

Setup fell from +0.091 to +0.068 ns against the release 1.0 layout of the same
run, on the same worst path, because one copied gate loads ``bank_held[1]``.

2.4 Hand-off views
------------------

The release 1.1 manifest (``build/handoff-1_1``) names the judged database,
SHA-256 ``b67b2b2232ef004e…``, and the views listed below.

=========================  ==========================
View                       SHA-256 (first 16 digits)
=========================  ==========================
nefyn_apd.gds              b4b051e9f4ae383a
nefyn_apd.lef              3118e1400fbe96ad
nefyn_apd.pin_order        49ed60279200a974
nefyn_apd.v                3c2c807d4ecd5d04
nefyn_apd_slow.func.lib    b37dcd8027f7dd03
nefyn_apd_fast.func.lib    85fc88565dacc59b
=========================  ==========================

2.5 Repeatability
-----------------

These checksums, and those of release 1.0 in section 3.2, belong to one
machine's build. Release 1.0 layouts differ from build to build on this
machine. The release 1.0 database of the release run of aef2253
(``f00b111da2804b3e…``, setup +0.091 ns) differs from that of the release 1.0
build of commit 423f1b4 (``03ef8abce693d081…``, +0.077 ns) and from that of
the release run of commit 7c09638 (+0.118 ns, where release 1.1 had
+0.095 ns). The clock-tree databases of two of them held the same cells,
places and nets but differed as files, and detailed routing then took another
course. A rebuild of commit 63d0358 on another machine likewise passed with
another layout (judged database ``ccc6252d38e425c0…``, setup +0.091 ns, hold
+0.056 ns, idle 9.0%, half rate 57.6%).

The ECO finds what it touches by register, net and module name, and by free
space. It therefore runs on whichever release 1.0 database the build made,
and it did so on three.

2.6 Continuous integration
--------------------------

On a clean clone with an empty HOME and nothing else running, ``.ci/run``
took 27 min 31 s on commit 8e53f49, which came after the release commit. On a
clean clone of commit 4055d52 it took 19 min 9 s, before the probe bench on
the patched copy and the edge stages of the axis run were added.

2.7 Targets and results
-----------------------

The targets of the specification and the locked limits are listed below with
the figures of the release run of release 1.1, one ``make signoff`` from a
clean clone of commit aef2253 placed beside the locked limits. The last
column names the check of that run. Power is at the typical corner (1.20 V,
25 C) on gate-level activity of the routed ECO netlist, without glitch
power.

.. list-table::
   :header-rows: 1
   :widths: 26 20 34 20

   * - Target
     - Limit
     - Release 1.1
     - Check
   * - Setup, slow corner, 5% OCV, 0.25 ns uncertainty, func
     - 0 ns at 8.333 ns
     - +0.068 ns
     - slack
   * - Setup, shift at 25 MHz
     - 0 ns
     - +1.350 ns (rst_n, 5 ns bound)
     - slack
   * - Hold, slow, typical and fast corners, func and shift
     - 0 ns
     - +0.052 ns
     - slack
   * - Clock slew, fanout, slew, capacitance
     - sign-off and Liberty limits
     - met, clock slew 116 ps typical
     - clocks, electrical
   * - Frame rate
     - 32,768 cycles a frame
     - 32,768
     - bench workload
   * - Latency after the last pixel
     - 3,200 cycles at BINS = 4
     - 2,635
     - bench workload
   * - Dropped pixels at full rate
     - 0
     - 0
     - bench workload
   * - Size
     - about 31,000 cells, BINS 3 to 6
     - BINS = 4, release 1.0's 42,865 synthesized cells plus 450 from the ECO
     - frozen
   * - Outline, frozen at RTL freeze
     - 1,989,500 to 1,989,530 um2
     - 1,784.16 x 1,115.10 um (1,989,517 um2), unchanged
     - goals, frozen
   * - ECO cells added, moved, removed
     - at most 480, 0, 0 (change plan, section 9)
     - 450, 0, 0, with 954 nets routed again
     - frozen, goals
   * - Gated flip-flops
     - at least 85%
     - 99.6% (13 ungated of 2,908)
     - ``final-power-1_1``
   * - Full-load power
     - none
     - 10.682 mW, 5.231 mW in standard cells (sign-off 10.699 mW)
     - ``final-power-1_1``, power
   * - Idle power
     - at most 15% (standard cells)
     - 9.0% (0.470 mW)
     - ``final-power-1_1``
   * - Half-rate power
     - at most 60% (standard cells)
     - 57.6% (3.015 mW)
     - ``final-power-1_1``
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 97.9% of branches
     - coverage
   * - Mutants
     - 85% of 30 and 70% of 20 caught
     - 27 of 30 and 16 of 20 (release 1.0's seven survivors)
     - mutants
   * - Control outputs after reset, four-state
     - none unknown
     - none unknown
     - ``reset-xcheck-1_1``
   * - Scan
     - 8 chains, shift at 25 MHz
     - 8 chains of 363 to 364 flip-flops, no mismatch
     - ``final-scan-shift-1_1``
   * - Static IR drop, fed at the TopMetal2 crossings
     - 3% per rail (36 mV)
     - 0.073% (0.873 mV) VSS, 0.029% (0.346 mV) VDD, as in release 1.0 of the same run
     - ir
   * - DRC and LVS with the kit's decks
     - clean
     - clean (SRAM insides are the kit's, density not checked)
     - drc, lvs
   * - TopMetal2
     - none in the block, TM2.bR
     - no TopMetal2 shape
     - ``final-tm2-spacing-1_1``

3. Release 1.0
==============

3.1 Release run
---------------

Release 1.0 is commit 423f1b4, and it still builds from the tree. The release
run of release 1.1 rebuilt it and signed it off again (section 2.2). Its own
release run was one ``make signoff`` from a clean clone of that commit (run
record "Release sign-off runs with port gates"), with the verdict line below.

::

    SIGNOFF PASS nefyn_apd: 31 passed; not applicable: frozen, rebuilt, levels

The stages took the times below, with 8 threads and a CI run beside them for
the first 18 minutes.

=========================  ====================
Stage                      Time
=========================  ====================
synthesis and floorplan    1 min 51 s
placement                  6 min 22 s
clock tree                 4 min 0 s
global route               5 min 33 s
detailed route             21 min 3 s
finish                     2 min 48 s
ECO                        11 min 49 s
sign-off command           1 h 36 min 35 s
project checks             6 min 59 s
hand-off and its checks    4 min 3 s
total                      2 h 41 min 8 s
=========================  ====================

3.2 Hand-off views
------------------

The hand-off manifest heads the views "SIGNED OFF". It names the commit
(working tree clean), the verdict, the results of the project checks and the
judged database (SHA-256 ``03ef8abce693d081…``). Every hand-off check passed
and failed on its damaged copy. Some of the checksums are listed below, and
the manifest in ``build/handoff`` of the release build holds them all.

=========================  ==========================
View                       SHA-256 (first 16 digits)
=========================  ==========================
nefyn_apd.gds              7c2b0ebc49f60fad
nefyn_apd.lef              3118e1400fbe96ad
nefyn_apd.pin_order        49ed60279200a974
nefyn_apd.v                d679729ca5b671a2
nefyn_apd_slow.func.lib    4a4add210037e570
nefyn_apd_fast.func.lib    ec0030010ac3c035
=========================  ==========================

3.3 Closed items
----------------

The items closed in this release are listed below.

* the idle and half-rate power targets
* the heading of the manifest, which now takes the project checks
* everything closed in the run of commit 7231453: clock-tree trunk power,
  gate-level power figures that agree with those of sign-off, the flow's
  layer RC per corner, the frozen outline as a fixed input, the operand-hold
  and memory-access probes, feeds at the TopMetal2 crossings, ``scan_en``
  timed in shift, and the hand-off from the judged database

The items left open are those under the known weaknesses in the README. CI
passed on the release commit in 17 min 59 s, on a clean clone with an empty
HOME.

3.4 RTL freeze
--------------

The RTL was frozen at commit 1e37f56. After the freeze, an RTL change needs a
reason from a report, a review or a failing test, given in its commit and run
record. One such change was made, the port gates of commits 64ca1c2 and
f9f0e8b, for the power report of the release run of commit 7231453 (run record
"Port gates for the pixel pair and the word", design review finding F9).

3.5 Targets and results
-----------------------

The targets of the specification and the locked limits are listed below with
the measured figure, the commit and the run that gave it. The figures are
those of the release 1.0 run, one ``make signoff`` from a clean clone of
commit 423f1b4 placed beside the locked limits. Power is at the typical
corner (1.20 V, 25 C) on gate-level activity of the routed netlist, without
glitch power.

.. list-table::
   :header-rows: 1
   :widths: 24 20 32 24

   * - Target
     - Limit
     - Measured
     - Commit, run
   * - Setup, slow corner, 5% OCV, 0.25 ns uncertainty, func
     - 0 ns at 8.333 ns
     - +0.077 ns
     - 423f1b4, release run, slack
   * - Hold, slow, typical and fast corners, func and shift
     - 0 ns
     - +0.055 ns
     - 423f1b4, release run, slack
   * - Clock slew, fanout, slew, capacitance
     - sign-off and Liberty limits
     - met, clock slew 115 ps typical
     - 423f1b4, release run, clocks, electrical
   * - Frame rate
     - 32,768 cycles a frame
     - 32,768
     - 423f1b4, release run, bench workload
   * - Latency after the last pixel
     - 3,200 cycles at BINS = 4
     - 2,635
     - 423f1b4, release run, bench workload
   * - Dropped pixels at full rate
     - 0
     - 0
     - 423f1b4, release run, bench workload
   * - Size
     - about 31,000 cells, BINS 3 to 6
     - BINS = 4, 34,335 logic cells (42,865 with buffers)
     - 423f1b4, release run, size
   * - Outline, frozen at RTL freeze
     - 1,989,500 to 1,989,530 um2
     - 1,784.16 x 1,115.10 um die (1,989,517 um2), 52.69% at floorplan
     - 423f1b4, release run, goals; target check
   * - Gated flip-flops
     - at least 85%
     - 99.5% (13 ungated of 2,835)
     - 423f1b4, release run, ``make power-routed``
   * - Full-load power
     - none
     - 10.675 mW in all, 5.224 mW in standard cells, sign-off 10.692 mW over
       the same window
     - 423f1b4, release run, ``make power-routed``; sign-off power
   * - Idle power
     - at most 15% of full load (standard cells)
     - 8.9% (0.466 mW)
     - 423f1b4, release run, ``make power-routed``
   * - Half-rate power
     - at most 60% of full load (standard cells)
     - 57.6% (3.010 mW)
     - 423f1b4, release run, ``make power-routed``
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 97.9% of branches
     - 423f1b4, release run, coverage
   * - Mutants
     - 85% of 30 and 70% of 20 caught
     - 27 of 30 and 16 of 20, the column-read survivor caught by the probe
       bench
     - 423f1b4, release run, mutants
   * - Operand hold, SRAM accesses per frame
     - as the specification, section 7.4
     - every run, no miss
     - 423f1b4, ``make bench-probes`` in CI
   * - Control outputs after reset, four-state
     - none unknown
     - none unknown
     - 423f1b4, release run, ``make reset-xcheck``
   * - Scan
     - 8 chains, shift at 25 MHz
     - 8 chains of 354 to 355 flip-flops, shifted without a mismatch,
       ``scan_en`` timed in shift
     - 423f1b4, release run, ``make scan-shift``; slack
   * - Static IR drop, fed at the TopMetal2 crossings
     - 3% per rail (36 mV)
     - 0.072% (0.868 mV) on VSS, 0.029% on VDD, fed at 383 crossings 200 um
       apart per net
     - 423f1b4, release run, ir
   * - DRC and LVS with the kit's decks
     - clean
     - clean (SRAM insides are the kit's, density not checked)
     - 423f1b4, release run
   * - TopMetal2
     - none in the block, TM2.bR
     - no TopMetal2 shape
     - 423f1b4, release run, ``make tm2-spacing``

4. Releases 1.0 and 1.1 signed off again
========================================

Releases 1.0 and 1.1 keep a make target of their own, ``make
signoff-1_0-1_1``, which builds and signs them off as their release runs
did, while ``make signoff`` moved to release 1.2. Their inputs are listed
with their SHA-256 in ``signoff/releases_1_0_1_1.sha256``, which CI checks
(``make release-inputs``). The target ran once, from a clean clone of commit
dd73403 placed beside the locked limits, with 8 threads and other runs on
the machine. Its inputs of releases 1.0 and 1.1 equal those of every later
commit, as the digest check shows. It ran 4 h 36 min 50 s (05:18:54 to
09:55:44) and make exited 0, with the verdict lines below.

::

    SIGNOFF PASS nefyn_apd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS nefyn_apd_1_1: 32 passed; not applicable: rebuilt, levels

Every project check passed on both layouts, both hand-off manifests head
their views "SIGNED OFF", and the probe bench and its damaged copies
behaved as they must. The figures are listed below.

=====================================  ================  ================
Figure                                 Release 1.0       Release 1.1
=====================================  ================  ================
Setup, func, slow corner               +0.077 ns         +0.056 ns
Hold, worst corner and mode            +0.055 ns         +0.056 ns
Sign-off power_mw                      10.692 mW         10.702 mW
Standard cells, full load              5.224 mW          5.234 mW
Idle / full load, half rate / full     8.9%, 57.6%       8.9%, 57.6%
Judged database, SHA-256               03ef8abce693...   467df631b9ed...
=====================================  ================  ================

The release 1.0 database is the one that the release run of commit 423f1b4
judged, byte for byte, so this build repeated release 1.0. The release 1.1
ECO was built on it and differs from the release run of commit aef2253,
whose release 1.0 database had routed differently (section 2.5).

