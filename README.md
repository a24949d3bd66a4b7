<!-- ==========================================================================
     README.md
     nefyn_apd position decoder block
     ========================================================================== -->

# nefyn_apd

nefyn_apd is the absolute-position decoder of a planar-encoder readhead chip.
It takes 256 x 256 frames of 10-bit pixels from the sensor-interface hub, two
pixels a cycle, finds the pitch and phase of the scale's line grids with a
correlator array and a CORDIC, decodes the order-9 de Bruijn code carried by
the line widths, and returns one 96-bit record per frame with the X and Y
position in grid periods (9.16 fixed point), the line pitch and a status word.
It runs at 120 MHz on IHP SG13G2, is built flat as one level, and holds about
40,000 standard cells and seven SRAMs after routing, with two-level clock
gating for its idle and half-rate power targets.

Release 1.1 gives each axis a slicer threshold of its own (THRESHOLD_Y at
address 0x0A, interface definition, section 4). It is a functional ECO on the
routed release 1.0 layout, which keeps every release 1.0 cell in its place.
The release 1.0 RTL, testbench, model and flow scripts stay in the tree and
still build release 1.0, and the change is the patch `eco/axis_threshold.patch`
with the ECO scripts beside it (`doc/eco.rst`).

![Final layout of release 1.1](runs/6_final_1_1.png)

The layout above is release 1.1 from its release build: column SRAMs in the
north band with the read-modify-write logic in their channel, the row SRAMs
below them, and the logic in the south half, next to the pins on the south
edge. The cells that the ECO added are drawn in orange, except the 42
buffers that repair inserted. They lie next to the configuration, front-end
settings and slicer logic in the south-west.

## Targets and results

The targets of the specification and the locked limits are listed below with
the measured figure of release 1.1 and the run that gave it. The figures are
those of the release run of release 1.1, one `make signoff` from a clean clone
of commit aef2253 placed beside the locked limits (release 1.1 section below).
Power is at the typical corner (1.20 V, 25 C) on gate-level activity of the
routed ECO netlist, without glitch power.

| Target | Limit | Release 1.1 | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.25 ns uncertainty, func | 0 ns at 8.333 ns | +0.068 ns | release run, slack |
| Setup, shift at 25 MHz | 0 ns | +1.350 ns (rst_n, 5 ns bound) | release run, slack |
| Hold, slow, typical and fast corners, func and shift | 0 ns | +0.052 ns | release run, slack |
| Clock slew, fanout, slew, capacitance | sign-off and Liberty limits | met, clock slew 116 ps typical | release run, clocks, electrical |
| Frame rate | 32,768 cycles a frame | 32,768 | release run, bench workload |
| Latency after the last pixel | 3,200 cycles at BINS = 4 | 2,635 | release run, bench workload |
| Dropped pixels at full rate | 0 | 0 | release run, bench workload |
| Size | about 31,000 cells, BINS 3 to 6 | BINS = 4; release 1.0's 42,865 synthesized cells plus 450 added by the ECO | release run, frozen |
| Outline, frozen at RTL freeze | 1,989,500 to 1,989,530 um2 | 1,784.16 x 1,115.10 um die (1,989,517 um2), unchanged | release run, goals, frozen |
| ECO: cells added, moved, removed | at most 480, 0, 0 (change plan, section 9) | 450, 0, 0; 954 nets routed again | release run, frozen, goals |
| Gated flip-flops | at least 85% | 99.6% (13 ungated of 2,908) | release run, `make final-power-1_1` |
| Full-load power | none | 10.682 mW in all, 5.231 mW in standard cells; sign-off 10.699 mW | release run, `make final-power-1_1`; sign-off power |
| Idle power | at most 15% of full load (standard cells) | 9.0% (0.470 mW) | release run, `make final-power-1_1` |
| Half-rate power | at most 60% of full load (standard cells) | 57.6% (3.015 mW) | release run, `make final-power-1_1` |
| Coverage | 90% of lines and branches | 100% of lines, 97.9% of branches | release run, coverage |
| Mutants | 85% of 30 and 70% of 20 caught | 27 of 30 and 16 of 20, the seven survivors of release 1.0 | release run, mutants |
| Control outputs after reset, four-state | none unknown | none unknown | release run, `make reset-xcheck-1_1` |
| Scan | 8 chains, shift at 25 MHz | 8 chains of 363 to 364 flip-flops, shifted without a mismatch | release run, `make final-scan-shift-1_1` |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail (36 mV) | 0.073% (0.873 mV) on VSS, 0.029% (0.346 mV) on VDD, as in release 1.0 of the same run | release run, ir |
| DRC and LVS with the kit's decks | clean | clean (SRAM insides are the kit's; density not checked) | release run, drc, lvs |
| TopMetal2 | none in the block, TM2.bR | no TopMetal2 shape | release run, `make final-tm2-spacing-1_1` |

## Status

Release 1.1 passes sign-off and is commit aef2253. Its release run, one
`make signoff` from a clean clone placed beside the locked limits, gave

    SIGNOFF PASS nefyn_apd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS nefyn_apd_1_1: 32 passed; not applicable: rebuilt, levels

with the lock judged, and every project check passed on both layouts: the
scan shift through all eight chains, the four-state reset run, the power
ratios, the TopMetal2 spacing, and the floorplan and scan targets. Both
hand-off manifests head their views "SIGNED OFF", every hand-off check
passed and failed on its damaged copy, and make exited 0. Nothing stands in
`signoff/pending`.

The commits after aef2253 add to the release 1.1 testbench and its faults
and run the probe bench on the patched RTL (`runs/eco_1_1.rst`, section 5).
They leave the RTL of the patch, the ECO scripts and the layout as they
were, and were checked by CI and by the testbench, coverage, gate-level,
mutant and fault checks of `signoff`, but not by a release run.

## Release 1.1

Release 1.1 was built by the release run of commit aef2253 above
(`runs/eco_1_1.rst`, section 4). Its stages took the times below, with 8
threads and with other jobs on the machine (a CI run and testbench checks).

| Stage | Time |
|---|---|
| Release 1.0: synthesis and floorplan | 1 min 33 s |
| Release 1.0: placement, clock tree, global route | 16 min 9 s |
| Release 1.0: detailed route and finish | 24 min 40 s |
| Release 1.0: ECO | 16 min 48 s |
| Release 1.1: patched sources and their synthesis | 1 min 9 s |
| Release 1.1: patch, placement and first route | 24 min 44 s |
| Release 1.1: extraction, repair and second route | 8 min 0 s |
| Release 1.1: final report and GDS | 2 min 52 s |
| Sign-off command, both releases side by side | 1 h 44 min 18 s |
| Project checks, release 1.0 and 1.1 | 7 min 50 s and 9 min 55 s |
| Hand-off and its checks, release 1.0 and 1.1 | 6 min 4 s and 4 min 52 s |
| Total | 3 h 48 min 54 s |

The ECO added 450 cells (74 sequential cells and 247 gates copied from the
synthesis of the patched RTL, 58 gates of the hand edits, 15 clock and 14
reset buffers, and 42 repair buffers), moved, resized and removed none, and
routed 954 nets again. Setup fell from +0.091 to +0.068 ns against the
release 1.0 layout of the same run, on the same worst path, because one
copied gate loads ``bank_held[1]``. The release 1.1 manifest
(`build/handoff-1_1`) names the judged database, SHA-256
`b67b2b2232ef004e…`, and the views below.

| View | SHA-256 (first 16 digits) |
|---|---|
| nefyn_apd.gds | b4b051e9f4ae383a |
| nefyn_apd.lef | 3118e1400fbe96ad |
| nefyn_apd.pin_order | 49ed60279200a974 |
| nefyn_apd.v | 3c2c807d4ecd5d04 |
| nefyn_apd_slow.func.lib | b37dcd8027f7dd03 |
| nefyn_apd_fast.func.lib | 85fc88565dacc59b |

These checksums, and those of release 1.0 below, belong to one machine's
build. Release 1.0 layouts differ from build to build on this machine. The
release 1.0 database of this run (`f00b111da2804b3e…`, setup +0.091 ns)
differs from that of the release 1.0 build of commit 423f1b4
(`03ef8abce693d081…`, +0.077 ns) and from that of the release run of
commit 7c09638 (+0.118 ns, where release 1.1 had +0.095 ns): the clock-tree
databases of two of them held the same cells, places and nets but differed
as files, and detailed routing then took another course. A rebuild of
commit 63d0358 on another machine likewise passed with another layout
(judged database `ccc6252d38e425c0…`, setup +0.091 ns, hold +0.056 ns, idle
9.0%, half rate 57.6%). The ECO finds what it touches by register, net and
module name, and by free space, so it runs on whichever release 1.0
database the build made, and it did so on three.

The change leaves `rtl/` as frozen for release 1.0: release 1.1's RTL is the
patch, whose plan was reviewed before the layout was changed (design review,
section 5, findings E1 to E9). Its testbench keeps every release 1.0 run;
only the config run's probe of 0x0A as a bad address moved to 0x0B, since
that address is now a register.

## Release 1.0

Release 1.0 is commit 423f1b4, and it still builds from the tree: the
release 1.1 run above rebuilt it and signed it off again. Its own release run
was one `make signoff` from a clean clone of that commit
(`runs/release_signoff.rst`). Its verdict line is

    SIGNOFF PASS nefyn_apd: 31 passed; not applicable: frozen, rebuilt, levels

and its stages took the times below (8 threads, beside a
continuous-integration run for the first 18 minutes).

| Stage | Time |
|---|---|
| Synthesis and floorplan | 1 min 51 s |
| Placement | 6 min 22 s |
| Clock tree | 4 min 0 s |
| Global route | 5 min 33 s |
| Detailed route | 21 min 3 s |
| Finish | 2 min 48 s |
| ECO | 11 min 49 s |
| Sign-off command | 1 h 36 min 35 s |
| Project checks | 6 min 59 s |
| Hand-off and its checks | 4 min 3 s |
| Total | 2 h 41 min 8 s |

The hand-off manifest heads the views "SIGNED OFF": it names the commit
(working tree clean), the verdict, the project checks' results and the
judged database (SHA-256 `03ef8abce693d081…`), and every hand-off check passed
and failed on its damaged copy. Some of its checksums are listed below; the
manifest in `build/handoff` of the release build has them all.

| View | SHA-256 (first 16 digits) |
|---|---|
| nefyn_apd.gds | 7c2b0ebc49f60fad |
| nefyn_apd.lef | 3118e1400fbe96ad |
| nefyn_apd.pin_order | 49ed60279200a974 |
| nefyn_apd.v | d679729ca5b671a2 |
| nefyn_apd_slow.func.lib | 4a4add210037e570 |
| nefyn_apd_fast.func.lib | ec0030010ac3c035 |

Closed in this release: the idle and half-rate power targets, the
manifest's heading, which now takes the project checks, and everything
closed in the run of commit 7231453 (clock-tree trunk power, gate-level power
figures that agree with sign-off's, the flow's layer RC per corner, the
frozen outline as a fixed input, the operand-hold and memory-access probes,
feeds at the TopMetal2 crossings, `scan_en` timed in shift, the hand-off
from the judged database). Open: the items under Known weaknesses. CI
passed on the release commit (17 min 59 s, clean clone, empty HOME).

The RTL was frozen at commit 1e37f56. After the freeze, an RTL change needs
a reason from a report, a review or a failing test, given in its commit and
run record. One such change was made: the port gates of commit 64ca1c2 and
f9f0e8b, for the power report of the release run of commit 7231453
(`runs/port_gates.rst`, design review finding F9).

### Release 1.0 targets and results

The targets of the specification and the locked limits are listed below with
the measured figure, the commit and the run that gave it. The figures are
those of the release 1.0 run, one `make signoff` from a clean clone of commit
423f1b4 placed beside the locked limits. Power is at
the typical corner (1.20 V, 25 C) on gate-level activity of the routed
netlist, without glitch power.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.25 ns uncertainty, func | 0 ns at 8.333 ns | +0.077 ns | 423f1b4, release run, slack |
| Hold, slow, typical and fast corners, func and shift | 0 ns | +0.055 ns | 423f1b4, release run, slack |
| Clock slew, fanout, slew, capacitance | sign-off and Liberty limits | met, clock slew 115 ps typical | 423f1b4, release run, clocks, electrical |
| Frame rate | 32,768 cycles a frame | 32,768 | 423f1b4, release run, bench workload |
| Latency after the last pixel | 3,200 cycles at BINS = 4 | 2,635 | 423f1b4, release run, bench workload |
| Dropped pixels at full rate | 0 | 0 | 423f1b4, release run, bench workload |
| Size | about 31,000 cells, BINS 3 to 6 | BINS = 4, 34,335 logic cells (42,865 with buffers) | 423f1b4, release run, size |
| Outline, frozen at RTL freeze | 1,989,500 to 1,989,530 um2 | 1,784.16 x 1,115.10 um die (1,989,517 um2), 52.69% at floorplan | 423f1b4, release run, goals; target check |
| Gated flip-flops | at least 85% | 99.5% (13 ungated of 2,835) | 423f1b4, release run, `make power-routed` |
| Full-load power | none | 10.675 mW in all, 5.224 mW in standard cells; sign-off 10.692 mW over the same window | 423f1b4, release run, `make power-routed`; sign-off power |
| Idle power | at most 15% of full load (standard cells) | 8.9% (0.466 mW) | 423f1b4, release run, `make power-routed` |
| Half-rate power | at most 60% of full load (standard cells) | 57.6% (3.010 mW) | 423f1b4, release run, `make power-routed` |
| Coverage | 90% of lines and branches | 100% of lines, 97.9% of branches | 423f1b4, release run, coverage |
| Mutants | 85% of 30 and 70% of 20 caught | 27 of 30 and 16 of 20; the column-read survivor is caught by the probe bench | 423f1b4, release run, mutants |
| Operand hold, SRAM accesses per frame | as the specification, section 7.4 | every run, no miss | 423f1b4, `make bench-probes` in CI |
| Control outputs after reset, four-state | none unknown | none unknown | 423f1b4, release run, `make reset-xcheck` |
| Scan | 8 chains, shift at 25 MHz | 8 chains of 354 to 355 flip-flops, shifted without a mismatch; `scan_en` timed in shift | 423f1b4, release run, `make scan-shift`; slack |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail (36 mV) | 0.072% (0.868 mV) on VSS, 0.029% on VDD, fed at 383 crossings 200 um apart per net | 423f1b4, release run, ir |
| DRC and LVS with the kit's decks | clean | clean (SRAM insides are the kit's; density not checked) | 423f1b4, release run |
| TopMetal2 | none in the block, TM2.bR | no TopMetal2 shape | 423f1b4, release run, `make tm2-spacing` |

## Known weaknesses

- The frozen core has little room: the release 1.0 netlist fills 52.69% of
  it at the floorplan target check, against 53%. The release 1.1 cells take
  another 0.42 points, so release 1.1 can't be resynthesized into the frozen
  outline, which is why it is an ECO. ABC's mapping for delay moved the
  synthesized count between 42,872 and 48,075 cells for changes of 52
  flip-flops (`runs/port_gates.rst`).
- The floorplan script computes the fill from the netlist without tap and
  tie cells, about 0.5 points below the target check.
- Setup has +0.068 ns at the slow corner in release 1.1, and the flow's
  estimates read register-to-register setup about 0.3 ns better than
  sign-off, so the ECO stage is needed on every build
  (`runs/flow_correlation.rst`). The ECO's repair sizes only its own cells,
  so it can't win back the 23 ps that its copied gate costs the
  ``bank_held[1]`` path.
- Release 1.0 layouts are not repeatable file for file on this machine: two
  release builds gave the same database, and two more, run beside other
  jobs, each routed differently (setup +0.118 and +0.091 ns against +0.077
  ns), one of them after a clock tree that differs only as a file.
- A threshold for each axis helps little where the grids themselves differ:
  in the model experiment of the specification, section 2.6, it cut the bad
  decodes at a 10% slope from 15 to 1 in 200 on matched grids, but only from
  123 to 117 with fills of 0.70 and 0.30. The illumination must still be flat
  to about 5%, and the frames of the new cases use extreme fills.
- Most of the idle power (0.37 of 0.47 mW) is the ungated clock trunk,
  mostly the long wires from the root to the SRAM gates in the north band.
  Half rate has 2.3 points of margin.
- Glitch power is not counted: the gate-level activity comes from a
  zero-delay simulation.
- The SRAM clock pins led the mean register arrival by 0.586 to 0.791 ns at
  the slow corner after the clock-tree stage of the release 1.0 build of
  423f1b4; row SRAM 0 lies just under the planned 0.6 ns.
- Seven mutants of the draw survive in sign-off's mutant run of both
  releases, three of 30 over all modules and four of 20 in control logic, all
  in release 1.0 logic. Each is listed in `tb/README.rst` with the reason; the
  column-read survivor is caught by the probe bench, which sign-off's mutant
  run does not include. The probe bench runs in CI on the RTL of both
  releases.
- The edge stages of the release 1.1 axis run check the interface
  definition's t / t + 4 rule at both edges, and two thresholds with the
  table not loaded, in a truncated, a dropped and a scan-mode frame. On the
  RTL every start 1 to 3 edges after a threshold write took the new value,
  so the branch of that check that accepts the old value has never been
  taken by a passing design. The rule is not tested at its edges for
  BLACK_LEVEL. A scan-mode fill over another frame's profiles is checked
  with two thresholds for one pairing only (frame 11 over frame 12), and a
  frame processed in scan mode with the table loaded is not followed. The
  stages sit inside the axis run, because sign-off's
  design check allows at most 12 runs, so a failure of that run can come
  from either part.
- The testbench holds the latency to 3,200 cycles, the bound at BINS = 4.
- The kit's DRC deck runs TM2.bR with shielding on and misses two wide
  TopMetal2 lines that are too close (`doc/signoff.rst`, section 3.3). The
  chip's TopMetal2 over the block must be checked with the project's script.
- The sign-off DRC does not check density, and treats the SRAMs as black
  boxes. Metal fill and density are left to the chip.

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off: only `SIGNOFF PASS` signs the block off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout's
Python module in `$PYTHON_EXE`, Python 3 with NumPy and pytest, and GNU
patch.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model tests, the power-estimate consistency check, the
four-state reset simulation and its failure case, the TopMetal2 check's
failure cases, the probe bench and its damaged copies, the testbench with
coverage and mutants under `signoff`, the flow through detailed placement
with its gates, the floorplan and scan target check, `signoff run --early`
on the placed database, and the power check's damaged inputs. For release
1.1 it applies the patch, runs the patched model tests, the release 1.1
configuration's lock, design and bench, and the probe bench on the patched
copy. It took 27 min 31 s on a clean clone of commit 8e53f49 with an empty
HOME and nothing else running, against 19 min 9 s on commit 4055d52, before
the probe bench on the patched copy and the edge stages of the axis run were
added.

`make signoff` is the sign-off run: it builds release 1.0 from the checkout
to GDS with its ECO stage, builds the release 1.1 ECO on it, runs
`signoff run signoff/nefyn_apd.toml` and `signoff run
signoff/nefyn_apd_1_1.toml` side by side, then the project's own checks on
both layouts, the hand-off views of both (`doc/signoff.rst`), and the probe
bench on the release 1.1 RTL with its damaged copies.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make model-test` | the reference model's own tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make coverage`, `make mutants` | coverage, and the testbench with its mutants |
| `make reset-xcheck` | the four-state reset simulation in Icarus |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow` |
| `make eco` | the ECO stage on the routed block (flow variant `eco`) |
| `make check-targets` | the floorplan and scan targets on the placed design |
| `make ci-flow` | placement, target check, flow-gate failure cases and the early sign-off run |
| `make scan-shift`, `make tm2-spacing`, `make power-routed` | the project's checks of the final layout |
| `make handoff`, `make handoff-fails` | the hand-off views in `build/handoff` and their checks' damaged copies (`doc/integration.rst`, section 6) |
| `make bench-probes`, `make bench-probes-fails` | the probe bench (operand hold, SRAM accesses) and its damaged copies |
| `make flow-correlation` | worst slack by path class at global route against sign-off's timing of the base route |
| `make rc-fit` | the flow's layer RC fitted again to the kit's extraction of a routed base layout |
| `make layout-image STAGE=6_final VARIANT=eco` | the layout picture in `runs/` |
| `make power-estimate` | early power of the placed netlist, register activity propagated |
| `make power-routed` | routed power on gate-level activity, with its damaged dumps |
| `make eco-source`, `make eco-synth` | the patched copy in `build/v1_1/src` and its synthesis (flow variant `v1_1`) |
| `make eco-layout` | the release 1.1 ECO on the judged release 1.0 database |
| `make eco-model-test`, `make eco-bench`, `make eco-mutants` | the patched model's tests, and the release 1.1 bench and mutants under `signoff` |
| `make eco-bench-probes`, `make eco-bench-probes-fails` | the probe bench on the patched copy, and its damaged copies made from the patched RTL |
| `make final-scan-shift-1_1`, `reset-xcheck-1_1`, `final-power-1_1`, `final-tm2-spacing-1_1`, `final-targets-1_1` | the project's checks of the release 1.1 layout |
| `make handoff-1_1` | the release 1.1 hand-off views in `build/handoff-1_1`, their checks and damaged copies |
| `make layout-image-1_1` | the release 1.1 layout picture, with the ECO's cells marked |
| `make signoff` | both releases, every sign-off check and both hand-offs |

## Documents

- `doc/specification.rst`: processing, frame handling, implementation, cycle budget, number formats, memories, clocking and gating, power estimate, floorplan, scan and timing plan
- `doc/interface.rst`: ports, packets, registers, records, shared resources, reset and pin order
- `doc/integration.rst`: what the chip top receives and assumes
- `doc/eco.rst`: the release 1.1 change plan
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/signoff.rst`: the sign-off run, the ECO stage and the project's own checks
- `tb/README.rst`: the testbench runs
- `runs/`: the table of runs and a record of each run that decided something
