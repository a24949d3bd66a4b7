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
39,000 placed cells and seven SRAMs, with two-level clock gating for its idle
and half-rate power targets.

![Placed layout](runs/3_place.png)

The layout above is the placed design (run record `runs/first_placement.rst`):
column SRAMs in the north band with the read-modify-write logic in their
channel, the row SRAMs below them, and the logic in the south half, next to
the pins on the south edge.

## Targets and results

The targets of the specification and the locked limits are listed below with
the measured figure, the commit and the run that gave it. The block is **not
signed off**: the sign-off run of the whole design has not been made yet, and
the first routed layout misses hold by 0.048 ns on two paths.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.333 ns | +0.337 ns setup slack, placed, ideal clock | 094213a, first placement |
| Setup and hold after routing, flow's figures | 0 ns | setup +0.016 ns at slow, hold -0.048 ns at fast (2 endpoints) | 9359790, first route |
| Frame rate | 32,768 cycles a frame | 32,768 | 094213a, `signoff --only bench`, workload |
| Latency after the last pixel | 3,200 cycles at BINS = 4 | 2,635 | 094213a, `signoff --only bench`, workload |
| Dropped pixels at full rate | 0 | 0 | 094213a, `signoff --only bench`, workload |
| Size | about 31,000 cells, BINS 3 to 6 | BINS = 4, 34,395 logic cells (43,256 with buffers) | 094213a, trial synthesis |
| Outline | 1.6:1, long edge south, 52% | 1,784.16 x 1,115.10 um die, 52.6% | 094213a, first placement |
| Gated flip-flops | at least 85% | 97.7% (65 ungated of 2,835), RTL count | 1e37f56, RTL |
| Idle power | at most 15% of full load | 2.9%, estimate on the placed netlist, ideal clocks | 094213a placement, `make power-estimate` |
| Half-rate power | at most 60% of full load | 53.3%, estimate on the placed netlist, ideal clocks | 094213a placement, `make power-estimate` |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 16 of 20 | d7fc38b, `make mutants` in CI |
| Control outputs after reset, four-state | none unknown | none unknown | d23bb51, `make reset-xcheck` |
| Scan | 8 chains at 25 MHz | 8 chains of 354 to 355 flip-flops, stitched | 094213a, first placement |
| Static IR drop | 3% per rail (36 mV) | VDD 21 mV, VSS 13 mV, flow's own analysis | 9359790, first route |
| Router violations and antennas | none | 0 and 0, flow's checks | 9359790, first route |
| DRC and LVS with the kit's decks | clean | not yet run | |

## Status

Closed: the specification and interface definition, the bit-exact reference
model and its test cases, the RTL, the self-checking testbench (ten runs, all
passing bit-exact), the constraints of both modes, and the flow through
detailed placement with scan, which CI runs.

A first clock tree, route and GDS exist (`runs/first_route.rst`), but
`make signoff` does not yet rebuild them from a clean checkout in one run.

Open: the sign-off run of the whole design, the hold misses of the first
route, the routed-netlist power ratios, the scan shift simulation, the TopMetal2
spacing check, coverage and RTL freeze. `make signoff` has not been run, so
`signoff/pending` does not exist yet; every check that the CI run makes
passes.

## Known weaknesses

- One programmed threshold serves the whole image and both axes, so the
  illumination must be flat to within about 5% (specification, section 2.6).
- Four mutants of the first draw survive, each changing nothing at the ports
  (`tb/README.rst`).
- The testbench holds the latency to 3,200 cycles, the bound at BINS = 4.
- The placed-netlist power estimate probably overstates full load, so its
  ratios are low (`runs/placed_power.rst`).
- After the early SRAM clock, the column write into the SRAMs had 0.16 ns of
  setup slack at global route, and the SRAM capture registers are no longer
  balanced with the other registers (`runs/first_route.rst`).

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off: only `SIGNOFF PASS` signs the block off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module in `$PYTHON_EXE`, Python 3 with NumPy and pytest.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model tests, the power-estimate consistency check, the
four-state reset simulation and its failure case, the testbench and mutants
under `signoff`, the flow through detailed placement with its gates, the
floorplan and scan target check, and `signoff run --early` on the placed
database. It took 12 min 19 s at 8 threads on a clean clone of commit
d7fc38b.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make model-test` | the reference model's own tests |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the testbench and its mutants |
| `make reset-xcheck` | the four-state reset simulation in Icarus |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, in `build/flow` |
| `make check-targets` | the floorplan and scan targets on the placed design |
| `make ci-flow` | placement, target check, flow-gate failure cases and the early sign-off run |
| `make layout-image STAGE=3_place` | the layout picture in `runs/` |
| `make power-estimate` | power of the placed netlist from the testbench's workload, idle and half_rate runs |
| `make signoff` | the whole flow and every sign-off check |

## Documents

- `doc/specification.rst`: processing, frame handling, implementation, cycle budget, number formats, memories, clocking and gating, power estimate, floorplan, scan and timing plan
- `doc/interface.rst`: ports, packets, registers, records, shared resources, reset and pin order
- `doc/integration.rst`: what the chip top receives and assumes
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/signoff.rst`: the sign-off run, the ECO stage and the project's own checks
- `tb/README.rst`: the testbench runs
- `runs/`: the table of runs and a record of each run that decided something
