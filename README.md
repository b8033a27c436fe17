# Abakan-CCM

Abakan-CCM is the spatially varying colour-correction engine of the camera ISP, a flat block `ccm` on
IHP SG13G2. It corrects a 30-bit RGB stream of one pixel per cycle at 115 MHz with a 3x3 matrix that
follows the scene's illuminant. A guided filter on a grid of 32x32 block luma means smooths the
firmware's 16x9 zone map, and each pixel's own luma places it between the two nearest of four
calibrated matrices. The block has eight SRAM macros, an AHB-Lite slave on a fabric clock of its own, an
SRAM BIST port and nine scan chains. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the plan's review is in
[doc/design_review.rst](doc/design_review.rst).

![Placed layout](doc/ccm_placed.png)

The placed layout of commit b33d460 (`make picture`): SRAMs dark, apply unit red, statistics blue, luma
yellow, control violet, AHB slave pink, BIST green; cells that synthesis left without a unit name grey.

**The block is not signed off.** It has been placed but not routed, and no full `signoff` run has been
made. What is open is listed below and in [signoff/pending](signoff/pending).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1 pixel per cycle | 1.0 pixel per cycle | bench `workload`, commit b33d460 |
| Pixel latency | at most 13 cycles, constant | 11 cycles in every run, spread 0 | bench, commit b33d460 |
| Core clock, placed | 115 MHz at slow, WNS within 5% of the period (-0.43 ns) | WNS 0.00 ns, TNS 0.00 ns, ideal clocks | `make place`, commit b33d460, [runs/05](runs/05-buffered-grid-writes.rst) |
| Clock tree (R11) | setup and hold met, SRAM clocks about 0.7 ns ahead at slow and 0.4 ns at fast | setup WNS +0.048 ns, hold WNS 0.050 ns at fast, SRAM lead 0.62 to 0.77 ns at slow and 0.27 to 0.33 ns at fast, placement parasitics | `make cts`, [runs/07](runs/07-designed-clock-tree.rst) |
| Size | about 31,000 cells | 33,883 logic cells without buffers, `NUM_MATRICES` = 4 (33,840 at the first synthesis) | `make synth`, commit b33d460, [runs/01](runs/01-first-synthesis.rst) |
| Outline | 2:1, 52% utilization | core 2104.3 x 1054.6 um, 51.9% at floorplan | `make check-floorplan`, commit b33d460 |
| Channel openings (R6) | no global-route overflow | overflow at both openings, 13,374 in all | `make grt`, commit b33d460, [runs/05](runs/05-buffered-grid-writes.rst) |
| Setup and hold at sign-off | no negative slack, every mode and corner | not run (no routed layout) | |
| Static IR drop | at most 2% per rail | not run | |
| RC correlation | unit R and C within 5%, path delay within 10% | not run | |
| Stage margins | drift within each stage's margin | not run | |
| Bench, coverage, mutants | `signoff` bars | pass; lines 99.9%, branches 99.9%, mutants 30 of 30 and 18 of 20 in control | `signoff --only lock,design,bench,mutants,coverage`, commit b33d460 |
| Constraints | `signoff` early run | sdc, constrained and exceptions pass | `make early` in CI, commit b33d460 |

## Building

`make` rebuilds every result from the committed files: the model's self-test, the bench, synthesis,
floorplan and placement, the floorplan and placement checks with their bad inputs, the early sign-off run
and the layout picture. `make test` is the test command, which CI runs through [.ci/run](.ci/run). It runs
the model's test, the four-state reset simulation, `signoff` on lock, design, bench and mutants, the flow
through placement, the early sign-off run on the placed database and the project's own checks of the
floorplan, the placement and the scan chains. `make grt` adds the global route that
judges congestion, and `make bench-full-hd` runs two 1920 x 1080 frames against the model.

| Target | Result |
|---|---|
| `make model-test` | model self-test; the committed cases equal what `model/gen_cases.py` writes |
| `make bench` | the ten bench runs in Verilator |
| `make synth`, `make floorplan`, `make place`, `make grt`, `make cts` | flow stages under `build/flow` |
| `make check-floorplan`, `make check-floorplan-bad` | the placed design against the plan, and the same check failing on a bad copy |
| `make check-placed`, `make check-placed-bad` | placement legality and supply connection, and the same on a bad copy |
| `make early` | `signoff run --early` on the placed database |
| `make reset-x`, `make reset-x-bad` | four-state simulation in Icarus: no control output unknown after reset, and the same failing on faulty copies |
| `make scan-shift`, `make scan-shift-bad` | a shift through all nine chains of the placed netlist, and the same failing on a broken chain |

Each flow stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2 PDK
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Status

Closed: the specification with the review table, the bit-exact model, the full RTL at `NUM_MATRICES` = 4,
the bench with ten runs, constraints for `func` and `shift`, the generated flow set-up, floorplan, grid,
scan stitching and placement within the timing target, CI.

Open:

- Global routing of the first floorplan overflows, at both openings of the statistics channel and over the
  South 2 and South 3 strips ([runs/04](runs/04-global-route.rst), [runs/05](runs/05-buffered-grid-writes.rst)),
  so the block has not been routed. A fence for the statistics unit made it worse and was not kept.
- Clock trees, routing, GDS, the full `signoff` run, RC correlation, stage margins, static IR drop and the
  hand-off views. The designed clock tree ([runs/07](runs/07-designed-clock-tree.rst)) meets setup and hold
  at both corners on placement parasitics, with the SRAM clocks 0.62 to 0.77 ns ahead of their registers at
  slow, but only 0.27 to 0.33 ns at fast against the plan's 0.4 ns, and 5 delay cells remain on SRAM inputs.
- The locked limit `cells = 62000` is twice the specification's planned size ([signoff/pending](signoff/pending)).
- Two mutant survivors that no port shows within the specification: a fetch word dropped only after a line
  shorter than 8 pixels, whose pixels the specification leaves unspecified, and a pixel counter step before
  the first start of frame, whose pixels use the default position either way.
- Review findings without a full test ([doc/design_review.rst](doc/design_review.rst)): S8 at 1920 pixels wide, and S10 for a commit sampled by a start of frame before BIST.
