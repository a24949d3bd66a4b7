.. ==============================================================================
.. first_eco.rst
.. First sign-off timing of the routed block and its ECO
.. ==============================================================================

=====================================
First sign-off timing and first ECO
=====================================

The routed layout of the first route (commit 9359790, flow variant
``base``, build folder ``build/flow-route``) was judged by the sign-off
command for the first time (commit 382bd94, ``signoff run
signoff/nefyn_apd.toml -D flow_build=build/flow-route``, 8 cores). The flow
had reported setup +0.016 ns and hold -0.048 ns. Sign-off reported worse
figures, as its own lines show.

::

    FAIL  electrical   17 of 19 items passed, 158 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_row1.u_macro/A_ADDR[0] 0.7081 ns (at most 0.5952)
    FAIL  slack        34 of 39 items passed, 159 s
            fail setup/func/slow_1p08V_125C: -0.39109 ns (at least 0), u_front_end.bank_held[1]$_DFFE_PN0P_/Q
                 to u_correlator.sample[17]$_DFF_PN0_/D; 4 of 6048 endpoints miss, by 0.9799 ns in all
            fail hold/func/fast_1p32V_m40C: -0.07916 ns (at least 0), pix_valid to
                 u_front_end.pixel_valid$_DFF_PN0_/D; 3 of 6047 endpoints miss, by 0.1557 ns in all

Diagnosis
=========

The setup path runs from the front end's bank register to the correlator's
sample register, and loses 2.2 ns on two long nets with weak drivers: a
``sg13g2_buf_1`` driving 162 fF (0.84 ns, 1.02 ns slew) and a
``sg13g2_nand2_2`` driving 200 fF (1.34 ns). The flow's global-route
estimate had put these nets well inside the slew target. Sign-off extracts
with the kit's nominal rules and times the slow corner with 1.12 times their
capacitance, so it reads these nets much slower. The three SRAM address
pins over their 0.595 ns slew limit are the same effect.

The hold misses are at the pixel and scan inputs. Sign-off counts the port
budgets from the mean register arrival of the finished tree, and the
``pix_valid`` capture register is clocked 0.26 ns after that mean at the
fast corner. The flow took its reference register when it read the SDC
after the tree, and the later repair and routing moved the arrivals, while
its hold estimate did not see the extracted wires.

Fix
===

An ECO stage (``flow/eco.tcl``, ``make eco``) now runs on the routed block.
It extracts the layout with the kit's rules, scales the capacitance to the
slow and fast corners, reads the project's SDC again against the finished
tree, and repairs slew, capacitance, setup and hold with 0.05 ns of margin.
Only new and resized cells may move, and only the changed nets are routed
again. On this layout it found the same misses as sign-off (setup -0.39 ns,
TNS -0.98 ns, hold -0.08 ns), resized 4 cells, swapped pins on 4,
inserted 5 buffers for slew and 20 hold buffers, and routed 67 nets again.
Detailed routing ended with 0 violations, one antenna was repaired with a
diode, and a second routing pass was again clean. The stage took 18 min at
8 threads, and the final report and GDS merge 3 min more.

Result
======

The sign-off timing and layout groups were run on the repaired layout
(``signoff run ... --only timing,layout --out build/signoff-eco1``, 4
cores). The figures before and after are listed below.

==============================  ======================  ======================
Figure                          Routed layout           After the ECO
==============================  ======================  ======================
setup WNS, slow, func           -0.391 ns, 4 endpoints  +0.126 ns
hold WNS, fast, func            -0.079 ns, 3 endpoints  +0.051 ns
hold WNS, typical, func         -0.021 ns, 1 endpoint   met
slew over the Liberty limit     3 pins                  none
slack items                     34 of 39                39 of 39
electrical items                17 of 19                19 of 19
standard cells                  40,310, 549,076 um2     40,336, 549,458 um2
==============================  ======================  ======================

The antenna, placement, parasitics, routing, grid, macros, power, clocks,
constrained, exceptions, sdc, corners and ir checks passed in the same run.
That run was partial, so it signs nothing off. The whole sign-off run on a
clean checkout is recorded in first_signoff.rst.
