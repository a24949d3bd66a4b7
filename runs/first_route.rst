.. ==============================================================================
.. first_route.rst
.. First clock tree, routing and GDS
.. ==============================================================================

====================================
First clock tree and route, B = 4
====================================

The placed design of the first placement (commit 094213a) was taken through
the clock tree, global routing, detailed routing, fill and the final stage in
a build folder of its own, at 8 threads, with the hooks of this commit. The
sign-off run was not made. Its figures are the flow's own.

Clock tree
==========

With the stock tree the SRAM clock pins were not early. They arrived 0.23 ns
before to 0.15 ns after the mean register arrival at the slow corner, because
the tree builder balanced them with 130 ``sg13g2_buf_16`` delay buffers.
``flow/hooks/cts_macro_clock.tcl`` therefore takes the eleven SRAM clock pins
off their gate nets before the tree is built, and ``flow/hooks/post_cts.tcl``
joins each back through one ``sg13g2_buf_16`` at its pins and moves the SRAM
gate up its branch until the SRAM leads the registers by about 0.7 ns at the
slow corner (review finding R8). The figures before and after are listed
below, as placement estimates after the tree.

============================  =================  ============================
Figure                        Stock tree         SRAM clock moved early
============================  =================  ============================
SRAM lead, slow / fast        -0.23 to +0.15 ns  0.61 to 0.75 / 0.25 to 0.39 ns
hold buffers                  258                138
setup WNS at slow             +0.03 ns           +0.24 ns
hold WNS at fast              +0.05 ns           +0.01 ns
register latency at slow      2.16 to 2.90 ns    1.84 to 2.68 ns
inverse-table read slack      0.20 ns            0.60 ns
============================  =================  ============================

The capture registers under each SRAM gate move early with their SRAM, so
they are no longer balanced with the other registers.

Routing
=======

Global routing had no overflow (Metal2 43.4%, Metal3 44.7%, Metal4 9.8%,
Metal5 11.8% used). Antenna repair added 77 diodes. In a first pass the
diodes pushed a long SRAM enable net to -0.49 ns, and after detailed routing
a ``sg13g2_nand2_1`` driving 0.24 pF with a 2.2 ns slew gave -0.50 ns, since
the Liberty slew limit of about 2.5 ns lets a small gate keep a long net.
``flow/hooks/route_repair.tcl`` now repairs timing again after the antenna
repair, with slew held to half the limit and 0.1 ns of setup and hold
margin. In the second pass detailed routing went from 8,413 violations to 0
in five iterations (29 min 15 s).

The final figures are listed below.

==============================  ============================================
Figure                          Value
==============================  ============================================
setup WNS, TNS at slow          +0.016 ns, 0
hold WNS, TNS at fast           -0.048 ns, -0.09 ns, 2 endpoints
router violations, antennas     0, 0
standard cells                  40,310, 549,076 um2, 56% utilization
clock buffers                   964
static IR drop, flow's figure   VDD 21 mV, VSS 13 mV (limit 36 mV)
wire length                     1,637,093 um, 256,270 vias
==============================  ============================================

The flow's report also lists one slew miss (``u_row1`` A_ADDR[0] at 0.64 ns
against the macro's 0.60 ns) and one fanout entry of 9 that counts an antenna
diode. The two hold misses are scan shift paths from the early SRAM capture
registers (``u_table.read_data[3]`` to ``u_decoder.unit_enable`` SCD), where
hold repair at global route stopped short of its margin (RSZ-0064).

The GDS merge needs the SRAM layouts, which ``ADDITIONAL_GDS`` in
``flow/config.mk`` now names. The layout picture of this run is
6_final.png.

Not run: the sign-off command on this layout, an ECO for the two hold
misses, the scan shift simulation, the routed-netlist power ratios and the
TopMetal2 check.
