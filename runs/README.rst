.. ==============================================================================
.. README.rst
.. Table of the runs of nefyn_apd
.. ==============================================================================

====
Runs
====

Every run that decided something is listed below, with the stage it reached
and its figures. Slack is at the slow corner in the functional mode, with
ideal clocks before the clock tree. From the first sign-off timing on, the
figures are the sign-off command's, with hold the worst of every corner and
mode, and DRC the kit's deck. A dash means that the run did not produce the
figure. Each run with a record has its own page in this folder.

=========================  =======  ==============  =========  =======  ==========  ========  =========  ==============================
Run                        Commit   Stage           WNS (ns)   TNS      Hold (ns)   Overflow  DRC        Area (um2)
=========================  =======  ==============  =========  =======  ==========  ========  =========  ==============================
trial synthesis, B = 3..6  1e37f56  synthesis       --         --       --          --        --         see trial_synthesis_bins.rst
first placement, B = 4     094213a  detailed place  +0.337     0        --          --        --         499,056 cells, 1,989,517 die
placed power, B = 4        094213a  detailed place  --         --       --          --        --         see placed_power.rst
first route, B = 4         9359790  final, GDS      +0.016     0        -0.048      0         0          549,076 cells, 1,989,517 die
first sign-off timing      382bd94  final, GDS      -0.391     -0.98    -0.079      0         0          549,076 cells, 1,989,517 die
first ECO                  382bd94  ECO, GDS        +0.126     0        +0.051      0         --         549,458 cells, 1,989,517 die
first sign-off run         55752f0  ECO, GDS        +0.126     0        +0.051      0         0          549,458 cells, 1,989,517 die
second sign-off run        613f096  ECO, GDS        +0.126     0        +0.051      0         0          549,458 cells, 1,989,517 die
gate-level power           fa18eb0  ECO, GDS        --         --       --          --        --         see gate_power.rst
closure base route         705f8f9  final, GDS      -0.237     -0.24    +0.046      0         --         see flow_correlation.rst
closure ECO, recorded      7231453  ECO, GDS        +0.152     0        +0.053      0         --         522,220 cells, 1,989,517 die
release run                7231453  ECO, GDS        +0.165     0        +0.050      0         0          522,200 cells, 1,989,517 die
port gates, synthesis      64ca1c2  floorplan       --         --       --          --        --         see port_gates.rst
port gates, clock tree     64ca1c2  clock tree      +0.05      0        +0.05       --        --         see port_gates.rst
port gates, first release  d7de2e4  ECO, GDS        +0.077     0        +0.055      0         0          522,525 cells, 1,989,517 die
release run                423f1b4  ECO, GDS        +0.077     0        +0.055      0         0          522,525 cells, 1,989,517 die
1.1 ECO, first             1df1bab  1.1 ECO, GDS    +0.048     0        +0.055      0         --         530,600 cells, 1,989,517 die
1.1 ECO, reset branches    7c09638  1.1 ECO, GDS    +0.056     0        +0.055      0         --         530,805 cells, 1,989,517 die
release run, 1.0 and 1.1   7c09638  1.1 ECO, GDS    +0.095     0        +0.056      0         0          530,799 cells, 1,989,517 die
release run, 1.0 and 1.1   aef2253  1.1 ECO, GDS    +0.068     0        +0.052      0         0          530,843 cells, 1,989,517 die
1.2 tree, hub moved back   dd73403  clock tree      --         --       --          --        --         see power_1_2.rst
1.2 tree, hub held         b7e4350  clock tree      +0.20      0        -0.03       --        --         see power_1_2.rst
1.2 tree, sized down       b7e4350  clock tree      -0.04      -0.14    -0.04       --        --         see power_1_2.rst
1.2 route, hub held        b7e4350  1.2 ECO, GDS    +0.205     0        +0.053      0         --         543,440 cells, 1,989,517 die
1.2 route, sized down      4268a1c  1.2 ECO, GDS    +0.039     0        +0.047      0         --         see power_1_2.rst
1.0 and 1.1 again          dd73403  1.1 ECO, GDS    +0.056     0        +0.056      0         0          530,805 cells, 1,989,517 die
1.2 route, RTL gates       1fe7792  1.2 ECO, GDS    +0.011     0        +0.061      0         --         530,900 cells, 1,989,517 die
1.2 repair F1              --       1.2 ECO, GDS    -0.039     -0.039   +0.042      0         --         see power_1_2.rst
1.2 repair F2, recorded    bd4890a  1.2 ECO, GDS    +0.127     0        +0.042      0         0          531,064 cells, 1,989,517 die
release run, 1.2           f4b7708  1.2 ECO, GDS    +0.127     0        +0.042      0         0          531,064 cells, 1,989,517 die
second build, 1.2          f4b7708  1.2 ECO, GDS    +0.127     0        +0.042      --        --         same files as the release run
release run, 1.2, limits   0e0dcc9  1.2 ECO, GDS    +0.127     0        +0.042      0         0          531,064 cells, 1,989,517 die
6-thread build, 1.2        0e0dcc9  1.2 ECO, GDS    +0.127     0        +0.042      --        --         same files as the release run
1.2 rebuild, antennas      9679a5f  1.2 ECO, GDS    --         --       --          --        --         see antenna_1_2.rst
1.2 SRAM diodes, recorded  3f2f480  1.2 ECO, GDS    +0.205     0        +0.042      0         0          540,617 cells, 1,989,517 die
release run, 1.2, diodes   5b8b6e8  1.2 ECO, GDS    +0.205     0        +0.042      0         0          540,617 cells, 1,989,517 die
=========================  =======  ==============  =========  =======  ==========  ========  =========  ==============================

The first release run with the port gates (d7de2e4) failed only sign-off's
record check, because ``runs/signoff.csv`` still held the figures of the
build before the gates; the release run of 423f1b4 followed the new record
(``release_signoff.rst``). The closure runs were made in build folders of
their own: ``build/flow-t3`` holds the closure flow from placement on (its
placement is that of ``build/flow-t1``, from the same scripts). Every
release run is a clean clone of its commit. The release 1.1 ECO runs
(``eco_1_1.rst``) were built on the release 1.0 database of the build of
423f1b4 and checked by sign-off without DRC; the release run of 7c09638
built both releases, and its row gives release 1.1 (release 1.0 of the same
run: setup +0.118 ns, hold +0.055 ns, 522,531 um2). So does the release run
of aef2253, the release of 1.1 (release 1.0: setup +0.091 ns, hold +0.052 ns,
522,533 um2). The run of
``make signoff-1_0-1_1`` on dd73403 gives release 1.1 in its row (release
1.0 of the same run: setup +0.077 ns, hold +0.055 ns, 522,525 um2, the
database of the release run of 423f1b4). The release 1.2 routes were made
from clean clones or build folders of their own and judged by sign-off
without DRC, LVS and the testbench checks (``power_1_2.rst``), except run F2,
whose sign-off runs also took DRC, LVS and the testbench, and the release
run of f4b7708, which took every check. Runs F1 and F2 repeat only the
repair stage on the routed database of run E (1fe7792); F1's stage was a
working copy that was never committed, and F2's is that of bd4890a. The
release run of 0e0dcc9 took every check too, and its 6-thread build in a
development checkout was compared with it stage by stage, with no sign-off
run of its own.

The rebuild of 9679a5f repeated the judged database of the release run of
0e0dcc9 and was judged only by the strict antenna check
(``antenna_1_2.rst``). The development build of 3f2f480 took that
rebuild's clock-tree database and ran global routing onwards with 6
threads. Its sign-off run took every check and failed only the record,
whose file then held the figures of the layout without SRAM diodes; the
record was renewed from it. The release run of 5b8b6e8 took every check,
and its stage files were compared with those of the development build
(release notes, section 1.6).
