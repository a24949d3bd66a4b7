.. ==============================================================================
.. second_signoff.rst
.. Second full sign-off run, with the figures recorded
.. ==============================================================================

========================
Second full sign-off run
========================

``make signoff NUM_CORES=8`` was run on a clean clone of commit 613f096,
which adds the recorded figures (``runs/signoff.csv``) to the state of the
first full run (first_signoff.rst). It ran from an empty build folder, beside
other jobs on the machine. The base and ECO layouts came out bit for bit the
same as in the first run (identical ``6_final.v`` of both variants). The
testbench of this commit is the one without frame 10.

Run time
========

The wall-clock time of each step is listed below.

==========================================  ============
Step                                        Time
==========================================  ============
base flow, synthesis to GDS                 44 min 51 s
ECO stage, with final report and GDS        21 min 45 s
sign-off command                            90 min 45 s
project checks                              14 min 27 s
whole run, exit status 0                    171 min 52 s
==========================================  ============

Verdict
=======

The command's last lines were the following.

::

    PASS  drc          3 of 3 items passed, 5442 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nefyn_apd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed in both modes at the slow, typical and fast corners, and
the record check found the run's figures within 2% of the recorded ones.
Lock was not applicable in the clone, which has no copy of the locked
limits beside it; ``signoff lock`` passes in the working checkout. The DRC
did not check density, and the DRC and LVS treat the SRAMs as the kit's
black boxes. The main figures were the same as in the first run: setup
+0.126 ns at the slow corner, hold +0.051 ns, 17,722 timed endpoints,
549,458 um2 of standard cells and 11.97 mW on the sign-off workload.

Project checks
==============

Every project check passed, with the same figures as in the first run: the
scan shift through all 8 chains without a mismatch (and its 9 damaged
copies failing), every control output known after reset in the four-state
simulation, idle power 14.1% and half rate 58.7% of full load with 97.7% of
flip-flops gated, no TopMetal2 in the layout, and every floorplan and scan
target met. ``make signoff`` ended with exit status 0.
