.. ==============================================================================
.. antenna_1_2.rst
.. Release 1.2: antenna diodes at the SRAMs
.. ==============================================================================

==========================================
Release 1.2: antenna diodes at the SRAMs
==========================================

The release 1.2 layout of commit 9679a5f broke the kit's cumulative antenna
ratio at the address pin A_ADDR[7] of both row SRAMs, although sign-off's
antenna check passed it. That check runs the router's check_antennas, which
sees neither the metal nor the gates inside an SRAM. The faults were found
with the kit's KLayout antenna deck, changed so that a diode or a driver
counts on a layer only where the layers up to that one join it to the gate,
on the final GDS with the SRAM layouts merged.

Cause
=====

The layout was built again on this machine from 9679a5f
(``make v1_2-layout NUM_CORES=8``), and its judged database had the SHA-256
``4874a1519773e848…`` of the release run. The strict check
(``make antenna-strict``, 4 threads, 13 min 48 s) found four gate polygons,
each reported on Metal3 and on every layer above it:

.. code-block:: none

    Ant.b_Metal3 at (1539.750, 614.658) um: ratio 226.8 (limit 200, Metal3 alone 160.4), instance u_row1.u_macro
    Ant.b_Metal3 at (1539.750, 616.470) um: ratio 226.8 (limit 200, Metal3 alone 160.4), instance u_row1.u_macro
    Ant.b_Metal3 at (208.710, 614.658) um: ratio 201.6 (limit 200, Metal3 alone 120.2), instance u_row0.u_macro
    Ant.b_Metal3 at (208.710, 616.470) um: ratio 201.6 (limit 200, Metal3 alone 120.2), instance u_row0.u_macro
    ANTENNA FAIL: 20 violation(s) in nefyn_apd (strict deck, Ant.b_Metal3 4, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4; 827.7 s)

Each pair is one poly gate over two active areas of a flip-flop inside the
SRAM, and KLayout's net tracer led both nets to the pin A_ADDR[7]. Since the
deck counted Metal3, no diffusion joins these nets through the layers up to
Metal3: the driver is reached only through a higher metal, and the gate
carries the SRAM's own wire and the route's lower metal alone.

Fix
===

Commit 3f2f480 gives every SRAM input an sg13g2_antennanp diode just outside
the edge that holds the pin, and every gate that an SRAM output drives a
diode beside it (specification, section 10.6). The diodes are added after
the route repair of the global-route stage and again in the repair stage
after its netlist changes, so that a diode that a new buffer left on another
net returns to its pin's net. The strict check became the project check
``final-antenna-1_2`` of ``make signoff``, and its test layout runs in CI
(sign-off description, section 3.4).

Result
======

The development build of 3f2f480 reused the clock-tree database of the build
above (8 threads) and ran global routing, detailed routing, fill and the
repair stage with 6 threads. Its figures are compared below with the release
run of 0e0dcc9, whose database the build above repeats. The sign-off figures
are from one ``signoff run`` of the development build, in which every check
passed but the record, whose file still held the old figures.

=====================================  ======================  ======================
Figure                                 0e0dcc9 release run     3f2f480 development
=====================================  ======================  ======================
strict antenna check                   20 items, 2 pins        no item (900.8 s)
diodes at SRAM inputs                  0                       1,632
diodes at gates driven by SRAMs        0                       126
diodes of the router's repair          108                     102
cell area                              531,064 um2             540,617 um2
wire length                            1,632,110 um            1,638,533 um
setup, slow corner                     +0.127 ns               +0.205 ns
hold                                   +0.042 ns               +0.042 ns
sign-off power                         9.791 mW                9.803 mW
=====================================  ======================  ======================

The input diodes stand 20 to 38 um from their pins, in the first row outside
the macro halo, and every load diode within 20 um of its gate (Manhattan
distance from the diode's origin to the pin's centre).

The release run of commit 5b8b6e8 (release notes, section 1.2) built the
layout again from a clean clone with 8 threads. Its stage files equal those
of the development build, and its strict check found no item (1,079 s with 8 threads).

.. code-block:: none

    ANTENNA PASS: no violation in nefyn_apd (strict deck, 31 rules, 8 threads, 1079.2 s)

Not checked
===========

The strict check was not run on the layouts of releases 1.0 and 1.1, which
are frozen and carry no SRAM diodes. The kit's unchanged antenna deck
(``antenna.drc``, 4 threads, 20 min 37 s) was run once by hand on the GDS of
the development build of 3f2f480 and reported no item in its 31 rules; it is
not a project check and does not run in ``make signoff``.
