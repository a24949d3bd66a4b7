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

![Final layout](runs/6_final.png)

The layout above is the routed block after its ECO, from the release build:
column SRAMs in the north band with the read-modify-write logic in their
channel, the row SRAMs below them, and the logic in the south half, next to
the pins on the south edge.

## Targets and results

The targets of the specification and the locked limits are listed below with
the measured figure, the commit and the run that gave it. The figures are
those of the release run, one `make signoff` from a clean clone of commit
423f1b4 placed beside the locked limits (release section below). Power is at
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

## Status

The block is **signed off**. The release run, one `make signoff` from a
clean clone of commit 423f1b4 placed beside the locked limits, gave
`SIGNOFF PASS nefyn_apd: 31 passed; not applicable: frozen, rebuilt, levels`, with the lock judged, and every project check of the same run
passed: the scan shift through all eight chains, the four-state reset run,
the power ratios (idle 8.9%, half rate 57.6%), the TopMetal2 spacing, and
the floorplan and scan targets. make exited 0, and nothing stands in
`signoff/pending`. The port gates of the pixel pair and the configuration
word (`runs/port_gates.rst`) took idle from 16.1% and half rate from 60.9%,
the misses of the release run of commit 7231453.

## Release

The release commit is 423f1b4. Its release run is the `make signoff` above
(`runs/release_signoff.rst`); later commits change documents and the layout
picture only. Its verdict line is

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

## Known weaknesses

- The frozen core has little room: the release netlist fills 52.69% of it at
  the floorplan target check, against 53%. ABC's mapping for delay moved the
  synthesized count between 42,872 and 48,075 cells for changes of 52
  flip-flops (`runs/port_gates.rst`), so a later RTL change may not fit.
- The floorplan script computes the fill from the netlist without tap and
  tie cells, about 0.5 points below the target check, so a netlist between
  about 52.5% and 53% by the script stops only at the target check.
- Setup has +0.077 ns at the slow corner, and the flow's estimates read
  register-to-register setup about 0.3 ns better than sign-off, so the ECO
  stage is needed on every build (`runs/flow_correlation.rst`).
- Most of the idle power (0.36 of 0.47 mW) is the ungated clock trunk,
  mostly the long wires from the root to the SRAM gates in the north band.
  Half rate has 2.4 points of margin.
- Glitch power is not counted: the gate-level activity comes from a
  zero-delay simulation.
- One programmed threshold serves the whole image and both axes, so the
  illumination must be flat to within about 5% (specification, section 2.6).
- The SRAM clock pins led the mean register arrival by 0.586 to 0.791 ns at
  the slow corner after the clock-tree stage of the release build; row
  SRAM 0 lies just under the planned 0.6 ns (`runs/port_gates.rst`).
- Seven mutants of the draw survive in sign-off's mutant run, three of 30
  over all modules and four of 20 in control logic. Each is listed in
  `tb/README.rst` with the reason; the column-read survivor is caught by the
  probe bench, which sign-off's mutant run does not include.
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
Python module in `$PYTHON_EXE`, Python 3 with NumPy and pytest.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model tests, the power-estimate consistency check, the
four-state reset simulation and its failure case, the TopMetal2 check's
failure cases, the probe bench and its damaged copies, the testbench with
coverage and mutants under `signoff`, the flow through detailed placement
with its gates, the floorplan and scan target check, `signoff run --early`
on the placed database, and the power check's damaged inputs. It took
16 min 46 s on a clean clone of commit d7de2e4 with an empty HOME, beside a
release run.

`make signoff` is the sign-off run: it builds the block from the checkout to
GDS, runs the ECO stage, `signoff run signoff/nefyn_apd.toml`, the
project's own checks and the hand-off views (`doc/signoff.rst`).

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
| `make signoff` | the whole flow, the ECO and every sign-off check |

## Documents

- `doc/specification.rst`: processing, frame handling, implementation, cycle budget, number formats, memories, clocking and gating, power estimate, floorplan, scan and timing plan
- `doc/interface.rst`: ports, packets, registers, records, shared resources, reset and pin order
- `doc/integration.rst`: what the chip top receives and assumes
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/signoff.rst`: the sign-off run, the ECO stage and the project's own checks
- `tb/README.rst`: the testbench runs
- `runs/`: the table of runs and a record of each run that decided something
