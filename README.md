<!-- ==========================================================================
     README.md
     nefyn_apd position decoder block
     ========================================================================== -->

# nefyn_apd

nefyn_apd is the absolute-position decoder of a planar-encoder readhead chip.
It takes 256 x 256 frames of 10-bit pixels from the sensor-interface hub, two
pixels a cycle, finds the pitch and phase of the scale's line grids with a
correlator array and a CORDIC, and decodes the order-9 de Bruijn code carried
by the line widths. Each frame gives one 96-bit record with the X and Y
position in grid periods (9.16 fixed point), the line pitch and a status word.
The block runs at 120 MHz on IHP SG13G2, is built flat, and holds about 40,000
standard cells and seven SRAMs.

Release 1.2 is the current release. It is a new layout of exactly the
release 1.1 function, in the frozen outline and pin for pin as release 1.1,
at lower standard-cell power: the clock gates sit at a hub by the clock root,
the clock tree has no dummy loads and smaller buffers, an RTL patch adds
three register-group clock gates, and cells with slack to spare are sized
down on the routed database (release 1.2 change plan). It carries 300 spare
cells for metal-only fixes (specification, section 10.5). Release 1.1, a
functional ECO on the routed release 1.0 layout, gave each axis a slicer
threshold of its own (THRESHOLD_Y at 0x0A, interface definition, section 4).
The RTL of each later release is a patch (`eco/axis_threshold.patch`, then
`flow/v1_2/power_gating.patch`), so the tree still builds releases 1.0 and
1.1.

![Final layout of release 1.2](runs/6_final_1_2.png)

The column SRAMs sit in the north band, the row SRAMs below them and the logic
in the south half, by the pins on the south edge. The clock hub lies on the
corridor's centre line below the row SRAMs. The spare cells are drawn in
orange. The rows of cells along the SRAMs' pin edges are the antenna
diodes of their pins.

## Targets and results

The targets of the specification, the release 1.2 targets and the locked
limits are listed below with the figures of the release run of release 1.2,
one `make signoff` from a clean clone of commit 5b8b6e8 placed beside the
locked limits. The last column names the check of that run. Power is at the
typical corner (1.20 V, 25 C) on gate-level activity of the routed netlist,
without glitch power. Release 1.1's figures are in the release notes,
section 2.7.

| Target | Limit | Release 1.2 | Check |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.25 ns uncertainty, func | 0 ns at 8.333 ns | +0.205 ns | slack |
| Setup, shift at 25 MHz | 0 ns | +2.526 ns (rst_n, 5 ns bound) | slack |
| Hold, slow, typical and fast corners, func and shift | 0 ns | +0.042 ns (fast corner) | slack |
| Port skew, func | 0.5 ns | 0.340 ns at the slow corner | clocks |
| Clock slew, fanout, slew, capacitance | sign-off and Liberty limits | met, clock slew 104 ps typical | clocks, electrical |
| Frame rate | 32,768 cycles a frame | 32,768 | bench workload |
| Latency after the last pixel | 3,200 cycles at BINS = 4 | 2,635 | bench workload |
| Dropped pixels at full rate | 0 | 0 | bench workload |
| Size | about 31,000 cells, BINS 3 to 6 | BINS = 4, 43,490 synthesized cells, 300 spare cells, 1,860 antenna diodes | size |
| Outline, frozen at RTL freeze | 1,989,500 to 1,989,530 um2 | 1,784.16 x 1,115.10 um (1,989,517 um2), unchanged | goals |
| Pins | release 1.1's, in order and shape | the same | `abstract-pins-1_2` |
| Fill of the frozen core at the floorplan | reported (release 1.2 targets) | 53.01% | `final-targets-1_2` |
| Gated flip-flops | at least 85% | 99.6% (13 ungated of 2,910, spares not counted) | `final-power-1_2` |
| Standard-cell power, full load | at most 4.70 mW | 4.333 mW (9.784 mW with the SRAMs) | `final-power-1_2` |
| Standard-cell power, idle | at most 0.35 mW, and 15% of full load | 0.305 mW, 7.0% | `final-power-1_2` |
| Half-rate power | at most 60% (standard cells) | 57.4% (2.486 mW) | `final-power-1_2` |
| Sign-off power | at most 10.17 mW (goal power_mw) | 9.803 mW | power, goals |
| Coverage | 90% of lines and branches | 100% of lines, 97.8% of branches | coverage |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 17 of 20 | mutants |
| Control outputs after reset, four-state | none unknown | none unknown from the first edge in reset | `reset-xcheck-1_2` |
| Scan | 8 chains, shift at 25 MHz | 8 chains of 363 to 364 flip-flops, shifted without a mismatch; spares outside the chains | `final-scan-shift-1_2` |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail (36 mV) | 0.038% (0.459 mV) VSS, 0.032% (0.379 mV) VDD | ir |
| DRC and LVS with the kit's decks | clean | clean (862 KLayout rules; SRAM insides are the kit's, density not checked) | drc, lvs |
| Antennas, kit's deck on the GDS with the SRAMs' insides, a driver or diode counted only through the layers up to each one | no item (cumulative ratio 200 without a diode) | no item | `final-antenna-1_2` |
| TopMetal2 | none in the block, TM2.bR | no TopMetal2 shape | `final-tm2-spacing-1_2` |

## Status

Release 1.2 is signed off by its release run, one `make signoff` from a
clean clone of commit 5b8b6e8 placed beside the locked limits
(4 h 30 min 42 s, release notes, section 1.2), which gave

    SIGNOFF PASS nefyn_apd_1_2: 31 passed; not applicable: frozen, rebuilt, levels

with every project check passed, the strict antenna check among them, the
hand-off manifest headed "SIGNED OFF" and nothing in `signoff/pending` or
`tb/pending`. Frozen does not apply, since release 1.2 is a new layout
rather than an ECO; rebuilt does not, since no built view is committed; and
levels does not, since the block is flat. The configuration waives the
constant bits 26 to 29 and 31 of `rsp_data`, because no response word sets
them. The layouts of the earlier release runs of release 1.2 (commits
f4b7708 and 0e0dcc9) have no SRAM diodes and break the kit's antenna ratio
at two SRAM pins; their views are replaced (release notes, section 1.1).

Against release 1.1, standard-cell power falls from 5.231 to 4.333 mW at full
load and from 0.470 to 0.305 mW at idle, and sign-off power from 10.699 to
9.803 mW. Setup rises from +0.068 to +0.205 ns and hold falls from +0.052 to
+0.042 ns. The judged database has SHA-256 950489f8f94c7613.... Its 36 flow and 13 repair stage files equal those
of a development build of commit 3f2f480, which has the same flow inputs
(release notes, section 1.6), with GDS dates, SPEF dates and the netlist's
source paths left out; the global-route database has differed between
builds before (known weaknesses).

Releases 1.0 (commit 423f1b4) and 1.1 (commit aef2253) are signed off by
their own release runs, and were signed off again by `make signoff-1_0-1_1`
from a clean clone of commit dd73403, whose release 1.0 and 1.1 inputs equal
every later commit's (4 h 36 min 50 s, both verdicts SIGNOFF PASS, every
project check passed, both manifests SIGNED OFF; release notes, section 4).
Its release 1.0 database is byte for byte the one that the release run of
423f1b4 judged.

## Known weaknesses

- The frozen core has little room. The release 1.0 netlist fills 52.69% of it
  at the target check (limit 53%) and release 1.1 adds 0.42 points, so release
  1.1 could not be resynthesized into it under that limit. Release 1.2 fills
  53.01% at its floorplan, which its targets report rather than hold to 53%.
  ABC's delay mapping moved the cell count between 42,872 and 48,075 for
  changes of 52 flip-flops (run record "Port gates for the pixel pair and the
  word").
- The floorplan script counts the fill without tap and tie cells, about 0.5
  points below the target check.
- Release 1.1 has +0.068 ns setup at the slow corner, and the release 1.0 flow
  reads register-to-register setup about 0.3 ns better than sign-off, so every
  build of releases 1.0 and 1.1 needs the ECO stage (run record "Flow
  estimates against sign-off timing"). Release 1.2's flow read it 0.045 ns
  better than sign-off on run D and 0.314 ns worse on the release build, and
  its repair stage works on extracted parasitics, but its power recovery took
  the worst path from +0.103 to +0.061 ns in its own timing and to -0.039 ns
  at sign-off (run F1), so recovery is now kept off every path within 0.3 ns
  of its limit. The worst path of every release is `bank_held[1]` to the
  correlator's `sample[17]`, whose nets cross from the front end to the
  correlator.
- Release 1.0 layouts are not repeatable file for file on this machine. The
  ungated-tree step of the clock-tree hook destroyed the old nets in an order
  set by their handles, which spell memory addresses, so the new clock nets
  took other ids and the router met the nets in another order. Three release
  builds gave setup +0.077, +0.118 and +0.091 ns. Release 1.2 destroys them in
  name order. Release 1.0's hook is frozen with it, and its GDS and SPEF carry
  the time at which they were written. Two builds of release 1.2's release
  commit matched in every stage file, but the global-route database of run E
  (commit 1fe7792, the same flow inputs) numbered the access points of 67
  antenna cells otherwise, with the same places and layers. The router's pin
  access makes them with several threads, and this was not fixed; every later
  stage file of run E matched.
- The CI runs none of release 1.0's and 1.1's own flow or testbench. Their
  inputs are held to the digests of their release, and release 1.2 runs the
  release 1.1 testbench on the same RTL.
- A threshold for each axis helps little where the grids differ. In the model
  experiment of the specification, section 2.6, it cut the bad decodes at a
  10% slope from 15 to 1 in 200 on matched grids, but only from 123 to 117 with
  fills of 0.70 and 0.30. The illumination must still be flat to about 5%, and
  the new cases use extreme fills.
- Most of release 1.2's idle power (0.200 of 0.305 mW) is the ungated clock
  trunk from the pin to the hub, whose 31 cells toggle in every cycle. Half
  rate has 2.6 points of margin (57.4% against 60%).
- Release 1.2's hold is +0.042 ns, at the fast corner on the scan input of
  a correlator flip-flop from the pixel pair (`u_front_end.stage2_odd[7]` to
  `operand[12]` of bin 1). The delay cells after the port gates are counted
  from the repair stage's own timing, whose mean clock arrival is later than
  sign-off's, and sign-off reads the port skew as 0.340 ns against 0.5.
- Release 1.2's clock-gating patch splits `u_front_end.pair_count` between
  two blocks on different gated clocks (bits 14 to 7 behind the event gate),
  which Verilator's `-Wall` reports as MULTIDRIVEN. Simulation, synthesis and
  sign-off's design check take it as intended, and the equivalence proof
  covers every bit.
- Release 1.2's spare cells lie on a grid over every row south of the SRAM
  band, so those at the west and east ends stand beside empty rows rather
  than among the logic (run record "Release 1.2: power of the tree").
- Glitch power is not counted, because the activity comes from a zero-delay
  simulation.
- The SRAM clock pins led the mean register arrival by 0.586 to 0.791 ns at the
  slow corner after the clock tree of the release 1.0 build of 423f1b4. Row
  SRAM 0 lies just under the planned 0.6 ns.
- Seven mutants survive sign-off's mutant run of both releases, three of 30
  over all modules and four of 20 in control logic, all in release 1.0 logic
  (reasons in the testbench description). The column-read survivor is caught
  by the probe bench, which runs in CI on the release 1.2 RTL but is not part
  of sign-off's mutant run. On the release 1.2 RTL the mutant run catches 29
  of 30 and 17 of 20.
- In the edge stages of the release 1.1 axis run, every start 1 to 3 edges
  after a threshold write took the new value, so the branch of the t / t + 4
  check that accepts the old value has never been taken by a passing design.
  The rule is not tested at its edges for BLACK_LEVEL. A scan-mode fill over
  another frame's profiles is checked with two thresholds for one pairing only
  (frame 11 over frame 12), and a frame processed in scan mode with the table
  loaded is not followed. The stages sit inside the axis run, because
  sign-off allows at most 12 runs, so a failure of that run can come from
  either part.
- The testbench holds the latency to 3,200 cycles, the bound at BINS = 4.
- The kit's DRC deck runs TM2.bR with shielding on and misses two wide
  TopMetal2 lines that are too close (sign-off description, section 3.3). The
  chip's TopMetal2 over the block must be checked with the project's script.
- The sign-off DRC does not check density and treats the SRAMs as black boxes.
  Metal fill and density are left to the chip.
- Sign-off's antenna check does not see inside the SRAMs. Release 1.2 is held
  to the kit's antenna deck on its GDS, SRAMs included, by the project's
  strict check, which takes 15 to 18 minutes and so runs in `make signoff`
  only; CI runs its test layout. Releases 1.0 and 1.1 are frozen without the
  SRAM diodes, and the check was not run on their layouts.

## Tools

The block is signed off by the installed `signoff` command (1.6d), and only
`SIGNOFF PASS` signs it off. The project also needs OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout's Python module in
`$PYTHON_EXE`, Python 3 with NumPy and pytest, and GNU patch.

## Use

`make test` is the test command that CI runs through `.ci/run`. It covers
release 1.2 in full up to placement and holds the inputs of releases 1.0 and
1.1 to the digests of their release (`signoff/releases_1_0_1_1.sha256`).
Of the interface definition only the pin order section is held, since it
is the one part that their flow and hand-off read. A clean clone with an
empty HOME ran it in 7 min 43 s on commit 14d99bf with no other run on the
machine (10 min 28 s on ce74574, beside the sign-off command of the release
run). `make signoff` builds release 1.2 from the checkout and signs it off with
`signoff`, the project checks and the hand-off. `make signoff-1_0-1_1` builds
and signs off releases 1.0 and 1.1 as their release runs did. The main
targets are listed below.

| Target | Content |
|---|---|
| `model-test`, `cases` | model tests, and `tests/cases` made again |
| `bench`, `coverage`, `mutants` | the release 1.0 testbench under `signoff` |
| `v1_2-synth` to `v1_2-finish`, `v1_2-layout` | release 1.2 flow stages and its repair, in `build/flow` |
| `ci-signoff-1_2`, `ci-flow-1_2` | release 1.2 testbench, coverage and mutants, and its flow through placement with its checks |
| `final-*-1_2`, `spare-cells-1_2`, `handoff-1_2` | project checks and hand-off of release 1.2 |
| `compare-builds-1_2`, `layout-image-1_2` | stage-by-stage comparison with another build (`COMPARE_BUILD`), and the layout picture |
| `release-inputs`, `release-inputs-manifest` | the digests of the release 1.0 and 1.1 inputs, checked or written |
| `synth` to `finish`, `eco` | release 1.0 flow and ECO stages |
| `antenna-strict`, `antenna-strict-fails` | strict antenna check of a GDS (`ANTENNA_GDS`), and its test layout |
| `scan-shift`, `tm2-spacing`, `power-routed`, `handoff` | project checks and hand-off of release 1.0 |
| `eco-source`, `eco-synth`, `eco-layout` | patched copy, its synthesis and the release 1.1 ECO |
| `eco-bench`, `eco-mutants`, `eco-bench-probes` | release 1.1 bench, mutants and probe bench |
| `final-*-1_1`, `reset-xcheck-1_1`, `handoff-1_1` | project checks and hand-off of release 1.1 |
| `layout-image`, `layout-image-1_1` | layout pictures in `runs/` |

## Documents

- Specification (`doc/specification.rst`)
- Interface definition (`doc/interface.rst`)
- Integration notes (`doc/integration.rst`)
- Release 1.1 change plan (`doc/eco.rst`)
- Release 1.2 change plan (`doc/release_1_2.rst`)
- Design review (`doc/design_review.rst`)
- Sign-off description (`doc/signoff.rst`)
- Release notes (`doc/release_notes.rst`)
- Testbench description (`tb/README.rst`)
- Run table and run records (`runs/`)
