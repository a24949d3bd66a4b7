.. ==============================================================================
.. README.rst
.. Table of the runs of nefyn_apd
.. ==============================================================================

====
Runs
====

Every run that decided something is listed below, with the stage it reached
and its figures. Slack is at the slow corner in the functional mode, with
ideal clocks before the clock tree. A dash means that the stage did not
produce the figure. Each run with a record has its own page in this folder.

=========================  =======  ==============  =========  =======  ==========  ========  =========  ==============================
Run                        Commit   Stage           WNS (ns)   TNS      Hold (ns)   Overflow  DRC        Area (um2)
=========================  =======  ==============  =========  =======  ==========  ========  =========  ==============================
trial synthesis, B = 3..6  1e37f56  synthesis       --         --       --          --        --         see trial_synthesis_bins.rst
first placement, B = 4     094213a  detailed place  +0.337     0        --          --        --         499,056 cells, 1,989,553 die
placed power, B = 4        094213a  detailed place  --         --       --          --        --         see placed_power.rst
first route, B = 4         9359790  final, GDS      +0.016     0        -0.048      0         0          549,076 cells, 1,989,553 die
=========================  =======  ==============  =========  =======  ==========  ========  =========  ==============================
