.. ==============================================================================
.. trial_synthesis_bins.rst
.. Trial synthesis of every bin count
.. ==============================================================================

==============================
Trial synthesis of BINS 3 to 6
==============================

The RTL was synthesized with the project's flow settings (ORFS, ``ABC_AREA``
1, ``SYNTH_ARGS`` -noabc) at each bin count the specification accepts. Each
run used a copy of the RTL with only ``apd_pkg::BINS`` changed, in its own
build folder, and went on to the floorplan script. The RTL was that of commit
1e37f56 but for the decoder's last timing edits, which came after these runs.

The counts are listed below. Logic cells leave out buffers, tie cells and
the seven SRAMs, which is how sign-off counts the planned size.

=====  ===========  ==================  ===========  ===========  ============================
BINS   All cells    Buffers and ties    Logic cells  Flip-flops   Floorplan at 52%
=====  ===========  ==================  ===========  ===========  ============================
3      37,256       7,781               29,468       2,554        stops: core 1,693.44 um wide
4      43,256       8,854               34,395       2,835        fits, top-row gaps 52.6 um
5      83,234       42,550              40,677       3,144        fits, gaps 95.1 um
6      92,200       47,236              44,957       3,416        fits, gaps 113.1 um
=====  ===========  ==================  ===========  ===========  ============================

The floorplan script printed, for BINS = 3:

.. code-block:: none

   floorplan.py: error: top row needs 1642.46 + 2 x 40 um, core is 1693.44 um wide

BINS = 3 comes nearest the planned 31,000 cells, but at the specified 52%
starting utilization and 1.6:1 outline its core is 29 um too narrow for the
top row of SRAMs and the two 40 um gaps. The floorplan rule of the
specification stops it, so BINS = 3 is not buildable as planned. BINS = 4 is
the nearest count that fits, 11% over the planned size, and it keeps the
3,200-cycle latency bound of the locked limits. BINS is therefore set to 4.

At BINS = 5 and 6 ABC inserted about five times as many buffers, for reasons
not investigated, since neither count is a candidate.

The count at BINS = 4 on the committed RTL (commit 094213a, the run of the
placement record) is again 43,256 cells, so the decoder's last edits did not
move it.
