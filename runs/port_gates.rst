.. ==============================================================================
.. port_gates.rst
.. Port gates for the pixel pair and the configuration word
.. ==============================================================================

===========================================
Port gates for the pixel pair and the word
===========================================

The release run of commit 7231453 missed idle power (16.1% of full load,
limit 15%) and half-rate power (60.9%, limit 60%). Its power report listed
65 ungated flip-flops, 52 of them the pixel pair (``pixel_pair``, 20) and the
configuration word (``word``, 32), which are captured from the pins in every
cycle. At 5.1 uW each they drew 0.27 mW of the 0.87 mW at idle. Commit
64ca1c2 puts each group behind a gate of its own, opened by ``pix_valid`` or
``cfg_valid`` from the pin (specification, section 8.3).

Synthesis
=========

The flow maps the netlist with ABC for delay, and its result moved more with
this change than the two gates explain. The formulations tried are listed
below, each synthesized in a build folder of its own with the same flow
scripts. "Script" is the fill of the frozen core that the floorplan script
computes from the netlist, and it stops the flow above 53%; "target check"
is the fill that ``scripts/check_targets.py`` measures on the floorplan,
which also counts tap and tie cells, and it misses above 53%. A dash means
that the run stopped before it.

==================================================  ======  ======  ============
RTL                                                 Cells   Script  Target check
==================================================  ======  ======  ============
7231453, both groups ungated                        43,256  52.11%  52.64%
word gated, gate alone                              44,052  52.31%  52.84%
word gated, gate and load enable                    46,100  52.84%  53.37%
pair gated only, gate alone                         47,514  53.06%  --
both gated, gate alone                              48,075  53.32%  --
both gated, gate and load enable (commit 64ca1c2)   46,497  52.83%  53.36%
as above, pair without reset, no load enable        43,817  52.30%  --
as above, pair without reset, with load enable      42,872  52.15%  52.69%
==================================================  ======  ======  ============

Commit 64ca1c2 passed the floorplan script but missed the target check in a
clean-clone run of the continuous-integration command, and its release run
was stopped at global route. The last row is the one committed: the word
keeps its reset and load enable, and the pixel pair is a datapath register
without a reset, loaded when ``pix_valid`` is set and read only behind
``pixel_valid``, which is reset (specification, sections 8.2 and 8.3). The
spread of the rows, 42,872 to 48,075 cells for changes of 52 flip-flops,
is the mapper's, and the floorplan script reads about 0.5 points below the
target check, so a netlist between about 52.5% and 53% by the script stops
only at the target check.

Clock-tree stage
================

Power was judged at the clock-tree stage with the routed check's method
(gate-level activity of the netlist, typical corner), with parasitics
estimated from placement. The same estimate on the 7231453 closure flow
(``build/flow-t3``) gave 16.4% and 60.9%, against 16.1% and 60.9% on its
routed layout, so the stage reads close to the routed figures. In mW:

=================  ===========  ===========  ===========
Figure             7231453      64ca1c2      d7de2e4
=================  ===========  ===========  ===========
full load, cells   5.280        5.084        5.094
idle               0.868        0.470        0.448
half rate          3.218        2.935        2.925
idle / full        16.4%        9.2%         8.8%
half rate / full   60.9%        57.7%        57.4%
gated flip-flops   97.7%        99.5%        99.5%
ungated trunk      0.501        0.366        0.343
=================  ===========  ===========  ===========

The column of d7de2e4 is the clock-tree stage of its release run (the
committed formulation). That stage closed with setup +0.06 ns and hold
+0.05 ns in the flow's estimate and 141 hold buffers, and the SRAM clock
pins led the mean register arrival by 0.586 to 0.791 ns at the slow corner.
The routed figures are in ``runs/release_signoff.rst``.
