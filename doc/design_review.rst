.. ==============================================================================
.. design_review.rst
.. Review findings of the nefyn_apd plan
.. ==============================================================================

============================
nefyn_apd design review
============================

1. Plan review
==============

The implementation plan was reviewed before any design work, from the
requirements and the plan alone. Each finding came with a worked failing
case, and the plan was fixed before the specification was written. The
findings, their fixes and the test or run that covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 10% of about 4,500 flip-flops ungated, 450 flip-flops clocked
       every cycle put idle at about a third of full load and half rate at
       about 66%, because the correlator, phase unit and decoder work only
       about 2,700 of 32,768 cycles.
     - high
     - The gating budget is a count of about 100 named ungated flip-flops,
       and the unit gates, the SRAM gates included, close at idle. The power
       is estimated by unit before the RTL (specification, sections 8.3 and
       9).
     - bench runs workload, idle and half_rate, and the power ratios of the
       routed netlist with extracted parasitics in the first sign-off run
       (``runs/first_signoff.rst``), which lists the 65 ungated flip-flops
   * - R2
     - Row SRAMs rotated R90 or R270 turn their Metal4 supply pins
       horizontal, parallel to the Metal5 straps, so no strap reaches them.
     - high
     - Every macro is placed R0 or MX, and the row SRAMs sit R0 under the
       bottom row of column SRAMs (specification, section 10.2).
     - sign-off macros and grid checks, and scripts/check_targets.py
       (macro orientation) on the final layout, in the first sign-off run
       (``runs/first_signoff.rst``)
   * - R3
     - A threshold written late in frame N applied to record N at full rate
       but not at half rate, while the black level of the same packet first
       applied to frame N+1, so one write gave two different records.
     - medium
     - Both settings are latched at the frame's own ``pix_sof`` and travel
       with its bank (specification, section 3.2).
     - bench run settings, at full and at half rate
   * - R4
     - A reset cutting a table write corrupts an entry inside the macro's
       hold window, and a status bit can't tell a power-up from a later
       reset.
     - medium
     - A reset clears the table-loaded bit, the table is loaded again after
       every reset, and records report the table as not loaded until then
       (interface definition, section 4).
     - bench run reset, with a reset during a table load
   * - R5
     - A host access to the single-port table in the same cycle as a
       decoder lookup corrupts the decode or returns a wrong word, and
       holding off only writes misses words already in the access pipeline.
     - medium
     - The decoder has priority, and every host access waits from the
       decoder's request to the end of its lookups (interface definition,
       section 6).
     - bench run table_access
   * - R6
     - The locked cell limit of 62,000 is taken by sign-off as the planned
       size, which admits 93,000 cells.
     - medium
     - Not changed. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move a count by about half. The planned
       size stays 31,000, and BINS is set to come nearest it.
     - first synthesis count in runs/, with the choice of BINS
   * - R7
     - 4,500 scan flip-flops at 63.5 um2 take 0.29 mm2 of the 0.43 mm2 first
       planned, so the core was too small and the top row of macros didn't
       fit with its two 40 um gaps.
     - low to medium
     - Cells are taken as 0.53 mm2 with flip-flops at scan size, the core is
       1,806 x 1,129 um, and the floorplan script stops if the top row doesn't
       fit (specification, section 10).
     - first synthesis count in runs/, and scripts/check_targets.py
   * - R8
     - With the macros clocked 0.6 ns early, every direct macro input has a
       hold slack of about -0.1 to -0.2 ns at the slow corner.
     - low
     - The macros are clocked 0.6 to 0.8 ns early, and the 230 direct
       inputs get delay cells of about 0.3 ns (specification, section 7.3).
     - the SRAM clock lead of 0.61 to 0.75 ns at the slow corner in the
       first route (``runs/first_route.rst``), and sign-off hold at the
       slow, typical and fast corners after the ECO (``runs/first_eco.rst``
       and ``runs/first_signoff.rst``)
   * - R9
     - The port count was 209 instead of 208, and the unit sizes added up to
       30,700 cells instead of 29,700.
     - low
     - Corrected.
     - pin order of the interface definition, section 8, and the first
       synthesis count in runs/
   * - R10
     - Capture was listed under the func mode, but it runs with
       ``scan_mode`` high, where the reset bypass and the memory-enable hold
       act, so neither mode timed them.
     - low
     - The func mode is operation only, and capture is not timed at speed
       (specification, section 8.1).
     - the scan shift simulation through every chain of the final netlist,
       which holds ``scan_mode`` high and checks the reset bypass and the
       memory-enable hold, and scripts/check_targets.py (chains), in the
       first sign-off run (``runs/first_signoff.rst``)

2. Later review
===============

A later review of the plan worked two more cases through the decoding. Both
were fixed in the specification, and the decode run covers them, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The line index comes from the sweep phase and the centre phase from
       the refined phase. Near the midpoint between two lines they can fall
       on different sides, which gives a position one period wrong with no
       error flag.
     - high
     - The refined centre phase ``CR`` is compared with the sweep centre
       phase ``CS``, and the index is corrected by one line when they differ
       by more than half a period (specification, section 2.7).
     - bench run decode, boundary frames on both sides of a line midpoint
   * - L2
     - The slicer compared mean-removed areas with a fixed threshold. The
       mean moves with the code, so a line's bit depended on the code around
       it.
     - high
     - The slicer sums the raw profile less the programmed threshold
       (specification, section 2.6).
     - bench run decode, frames whose windows are all wide and all narrow
       lines
