# Abakan-CCM

Abakan-CCM is the spatially varying colour-correction engine of the camera ISP, a flat block `ccm` on
IHP SG13G2. It corrects a 30-bit RGB stream of one pixel per cycle at 115 MHz with a 3x3 matrix that
follows the scene's illuminant. A guided filter on a grid of 32x32 block luma means smooths the
firmware's 16x9 zone map, and each pixel's own luma places it between the two nearest of four
calibrated matrices. The block has eight SRAM macros, an AHB-Lite slave on a fabric clock of its own, an
SRAM BIST port and nine scan chains. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the plan's review is in
[doc/design_review.rst](doc/design_review.rst) and the hand-off views are described in
[doc/handoff.rst](doc/handoff.rst).

![Routed layout](doc/ccm_routed.png)

The routed layout of the towers floorplan, from run 26 (commit b1d0592, the database that its ECO's skew step kept):
SRAMs dark, apply unit red, statistics blue, luma yellow, control violet, AHB slave pink, BIST green;
cells without a unit name grey. The north row stands on the north edge, the two towers on the south edge
with the courtyard between them. The placed layout is in [doc/ccm_placed.png](doc/ccm_placed.png).

**The block is not signed off.** Release 1.0 is commit b1d0592
([runs/release-1.0](runs/release-1.0.rst)). Its release run is run 26
([runs/26](runs/26-skew-step-full-run.rst)): `make signoff` run as one command from a clean checkout of
b1d0592 with 8 threads. `signoff` ended OPEN on setup at slow in `func` (-0.090 ns on 2 endpoints) and
on the capacitance of one SRAM output (`u_stats.u_wc.u_macro/A_DOUT[52]`, 64.94 fF against 64).

The last full sign-off is run 34 ([runs/34](runs/34-diodes-after-repairs.rst)), `make -k signoff
NUM_CORES=8` from a clean clone of commit d39902c. It has an antenna diode beside each SRAM input and each
cell input that an SRAM output drives, put in after the repairs' cells are legalized, and the strict
antenna check passed with no gate over 200. Setup misses at slow in `func` by 0.912 ns on 19 endpoints,
eleven of them inside the statistics multiplier (`u_stats.u_mac.b_op[1]` to `partial`); run 30, before the
diodes, missed by 0.653 ns on 10. Slew fails at slow in both modes on seven SRAM byte-mask pins (`A_BM`,
up to 0.7125 ns against 0.5952 ns), and capacitance at slow on the ECO's buffer `fanout20188` and two SRAM
outputs of `u_luma.u_bsr` (up to 73.14 fF against 64) and at typical on one of them; run 31 passed every
electrical item. Every other item of the slack, electrical and clock checks passes: setup at typical and
fast and in `shift`, hold at every corner in both modes (0.047 ns at fast), recovery, removal, output
setup and hold, pulse width, fanout, port buffers, clock pin slew and port register skew.
[signoff/pending](signoff/pending) names the setup item and the six slew and capacitance items, so a miss
in any other item fails sign-off. Run 34's sign-off, run with run 31's pending rows, ended `SIGNOFF FAIL
ccm (not signed off): 26 passed; failed: electrical; open: slack`; the kit's DRC deck found no marker.
`make signoff` fails on the ECO's round 2 crash (`eco_failed.txt`); its post-route scripts had not ended
when this was written. Run 34's routed layout is [runs/34-routed.png](runs/34-routed.png).

## Release 1.0

| Item | Value |
|---|---|
| Commit | b1d0592 |
| Release run | run 26: `make -k signoff NUM_CORES=8` from a clean checkout, 2026-12-25, 01:55 to 06:27 UTC |
| Sign-off | `SIGNOFF OPEN ccm (not signed off)`: 26 groups pass; setup at slow in `func` and one capacitance pin open |
| Hand-off views | `make handoff` of the release run, each read back ([doc/handoff.rst](doc/handoff.rst)); not committed |
| CI at the release commit | `.ci/run` on a clean clone of b1d0592 with an empty HOME, rerun after the release: exit 0, 14 min 46 s |
| Record | [runs/release-1.0](runs/release-1.0.rst): contents, sign-off state and open items |

To rebuild 1.0: `git checkout b1d0592 && make signoff NUM_CORES=8` (about 4.5 hours on this machine).

## RTL freeze

The RTL was frozen at commit b33d460, with `NUM_MATRICES` = 4. Later RTL changes need a reason from a
report, a review or a failing test. The first since is the BIST read-back of the towers review (P2), in
commits 2f2fa6e and 3ca1400. The second registers the statistics unit's block grid (last block column
and row, last block's width and height) with the other frame settings, because sign-off's worst path in
run 26 and trial 26c ran from `u_stats.frame_width[0]` through that subtraction to the multiplier's
operand `a_op[6]` (-0.090 and -0.227 ns, [runs/26](runs/26-skew-step-full-run.rst)); in run 27, the
first full run with it, `a_op[6]` was no longer among the misses. The outline follows from the scan-inserted netlist at 52%
utilization on a 2:1 rectangle (`flow/outline.tcl`, report `outline.txt` of the floorplan stage):

| Figure | Value |
|---|---|
| Standard cells after scan insertion | 554,818 um2 (492,287 before, 62,531 for the scan flip-flops; 4,308 flip-flops) at the freeze; 561,775 um2 (4,435 flip-flops) with the read-back registers, 52.2% |
| SRAM macros | 597,960 um2 |
| Core | 2105.76 x 1054.62 um, from (4.80, 3.78) to (2110.56, 1058.40) |
| Die | 2115.36 x 1062.18 um |

## Targets and results

Layout and bench figures come from run 26 ([runs/26](runs/26-skew-step-full-run.rst), commit b1d0592,
`make signoff` from a clean checkout), with the runs before it where they add to it. Figures that no later run
measured come from the first floorplan's [runs/09](runs/09-first-full-pass.rst) and are marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1 pixel per cycle | 1.0 pixel per cycle | bench `workload`, sign-off run 26 |
| Pixel latency | at most 13 cycles, constant | 11 cycles in every run, spread 0 | bench, sign-off run 26 |
| Core clock, 115 MHz at slow | no negative slack in `func` and `shift` at every corner | run 26: setup -0.090 ns at slow in `func` on 2 endpoints (0.095 ns in all), `u_stats.u_mac.a_op[6]` from `u_stats.frame_width[0]` and `u_apply.u_fetch.difference[28]`; met at typical (3.20 ns) and fast (3.73 ns) and in `shift`; hold met at every corner, 0.029 ns at fast; at global route -0.51 ns, at the clock tree -0.034 ns (placement parasitics), at placement -1.16 ns; run 25: -0.314 ns on 11 endpoints; run 24: -2.017 ns on 33 | sign-off runs 26, 25 and 24 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | run 26: capacitance over the limit on one SRAM output at slow, `u_stats.u_wc.u_macro/A_DOUT[52]` 64.94 fF against 64; slew and fanout met; run 25: one slew and one capacitance pin | sign-off runs 26 and 25 |
| SRAM clock offset (R11) | about 0.7 ns ahead at slow (0.3 ns at fast, plan corrected), SRAM hold met | run 25 at the clock tree: lead 0.68 to 0.80 ns at slow, 0.27 to 0.33 ns at fast; routed on sign-off's parasitics (`make routed-timing`): 0.53 to 0.79 ns at slow, 0.18 to 0.31 ns at fast; SRAM hold met at every corner at sign-off | run 25 clock tree, `make routed-timing` and sign-off |
| Size | about 31,000 cells (estimate) | runs 25 and 26: 40,335 cells by sign-off's count with Booth multipliers and adder trees; 42,499 cells (33,883 logic cells without buffers) at the freeze's synthesis settings, at `NUM_MATRICES` = 4, the lowest accepted; the planned size is corrected to that, since the estimate was low | sign-off runs 25 and 09, [runs/01](runs/01-first-synthesis.rst) |
| Outline | 2:1, 52% utilization, die at most 2,250,000 um2, core aspect 1.98 to 2.02 | core 2105.76 x 1054.62 um (1.997), die 2,246,893 um2, 52.2% at floorplan | `make check-floorplan`, run 10 |
| Channel openings | no global-route overflow | runs 25 and 26: no overflow before or after global route's repairs (run 24: 4 markers after them) | runs 25 and 26 |
| Macro gaps (P3) | no abutment, no marker on a macro boundary | 2 um between every pair; the kit's deck on each pair: 1,288 M2.b at 0 um, 260 NW.b at 0.5 um, none at 1 um | `scripts/macro_gap_drc.py`, [doc/spec.rst](doc/spec.rst) |
| Routing, antennas, DRC, LVS | clean | run 26: routing and antennas clean, the kit's DRC deck finds no marker (metal density not checked by sign-off), LVS passes; run 34, with the SRAM antenna diodes: routing and antennas clean, the kit's DRC deck finds no marker, LVS passes, and the strict antenna check on the GDS, SRAMs included, passes with no gate over 200 | sign-off runs 26 and 34, `make antenna-strict` |
| Static IR drop | at most 2% per rail | run 26: 0.07% (0.80 mV) on VSS, 0.04% on VDD | sign-off run 26 |
| RC correlation | unit R and C within 5%, path delay within 10% | runs 25 and 26 (the same databases before the ECO): every layer within 1.9% of extraction; the 100 worst setup paths at global route against the detailed-routed database: mean +3.27%, largest 11.77%, 3 beyond 10% (fails) | `make rc-correlation`, runs 25 and 26 |
| Stage margins | drift within each stage's margin | run 26's drift to sign-off (-0.090 ns): setup at slow -1.070 ns from placement (margin 0.76), +0.056 ns from the clock tree and -0.420 ns from global route (margins 0.05), -0.909 ns at fast from the clock tree; hold at fast -0.119 ns from global route (margin 0.05); the drifts include the ECO and its skew step (fails) | `make stage-margins`, run 26 |
| Bench, coverage, mutants, gates | `signoff` bars | pass, also on the synthesized and final netlists; two mutant survivors listed with their reasons | sign-off run 26 |
| Equivalence, crossings, constraints | `signoff` bars | pass; one crossing taken on its written reason | sign-off run 26 |

## Building

`make` rebuilds every result through placement from the committed files: the model's self-test, the
bench, synthesis, floorplan and placement, the floorplan and placement checks with their bad inputs, the
early sign-off run and the layout picture. `make test` is the test command, which CI runs through
[.ci/run](.ci/run). It runs the model's test, the four-state reset simulation, `signoff` on lock, design,
bench, mutants and coverage, the flow through placement, the early sign-off run on the placed database
and the project's own checks of the floorplan, the placement and the scan chains, and the strict antenna
check on its bad input. `make signoff` takes a clean checkout to GDS, runs the whole `signoff` and the
project's own post-route scripts, the strict antenna check among them, and builds the hand-off views.
Run 26 took 4 hours 32 minutes on 8 threads (94 minutes of it the ECO's four rounds and 10 its skew step;
in sign-off the kit's DRC deck ran 79 minutes), and it runs outside CI.

| Target | Result |
|---|---|
| `make model-test` | model self-test; the committed cases equal what `model/gen_cases.py` writes |
| `make bench` | the twelve bench runs in Verilator |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | flow stages under `build/flow`, to `6_final.odb` and `6_final.gds`; a failed ECO leaves the routed database to go on and writes `eco_failed.txt`, which fails `make signoff` |
| `make grt` | global route of the placed database, to judge congestion, with the nets and usable tracks at each opening |
| `make check-floorplan`, `make check-floorplan-bad` | the placed design against the plan (utilization, towers, north row, macro gaps, keep-outs, pin sides, macro orientation, chains, layers), and the same check failing on four bad copies |
| `make check-placed`, `make check-placed-bad` | placement legality and supply connection, and the same on a bad copy |
| `make early` | `signoff run --early` on the placed database |
| `make reset-x`, `make reset-x-bad` | four-state simulation in Icarus: no control output unknown after reset, and the same failing on faulty copies |
| `make scan-shift`, `make scan-shift-bad` | a shift through all nine chains of the placed netlist, and the same failing on a broken chain |
| `make rc-correlation`, `make rc-correlation-bad` | unit R and C by layer and the 100 worst setup paths, the global-route estimate against extraction of the detailed-routed database before the ECO, and the same failing on a wrong layer RC |
| `make clock-ndr`, `make clock-ndr-bad` | every clock net keeps the clock tree's non-default rule through global route (log of `flow/global_route.tcl`) and the later incremental global routes of the route stage's antenna repair, the ECO and its skew step (no `GRT-0273`), and the same failing on a lost rule, on no rule and on an ECO log with a rule taken off |
| `make clock-report`, `make clock-report-bad` | skew and insertion delay by clock and corner on extracted parasitics, and the same failing on cut clock pins |
| `make stage-margins`, `make stage-margins-bad` | drift of each stage's slack to sign-off against `flow/stage_margins.toml`, and the same failing on a bad case |
| `make routed-timing` | the clock tree stage's slack and SRAM pin report (R11) on the routed block with sign-off's parasitics |
| `make rc-table` | the flow set-up's RC table fitted to extraction of the routed block (`flow/setup/layer_rc.txt`) |
| `make antenna-strict`, `make antenna-strict-bad` | the routed GDS, with the metal and gates inside the SRAMs, against a strict copy of the kit's antenna deck made at run time, in which a driver or a diode protects a gate only from the metal that joins it: a ratio above 220 fails, one from 200 to 220 is listed and stands; and the same failing on a GDS of two gates that the kit's deck passes (`tests/cases/antenna_bad.py`) |
| `make handoff`, `make handoff-readback-bad` | GDS, LEF, netlists, SDC, SPEF and Liberty for chip integration in `build/handoff`, each read back by its tool, and the read-back failing on bad views |
| `make bench-full-hd` | two 1920 x 1080 frames in the bench, outside CI |
| `make signoff` | all of the above from a clean checkout, and `signoff run signoff/ccm.toml` |

Each flow stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with
OpenROAD, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP
SG13G2 PDK in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Status

Closed: the specification with the review table, the bit-exact model, the full RTL at `NUM_MATRICES` = 4,
the bench with twelve runs (review cases S5, S8 and S10 among them, every SRAM word read back through
BIST, each reset alone with a transfer in the first cycle after it), the two-frame 1920 x 1080 run
([runs/11](runs/11-full-hd-bench.rst)), constraints for `func` and `shift` with every crossing listed, the
generated flow set-up with its reference ([doc/flow_setup.rst](doc/flow_setup.rst)), the towers floorplan
with the macro gap from a DRC run of each pair, its floorplan check with four bad cases, grid, scan
stitching by location with the shift simulation, the designed clock trees with the SRAM clock offset and
no tree wire round a strip, the flow timed at sign-off's corner capacitance, and in run 34: hold met at
every corner in both modes, fanout, the `clocks` checks (clock pin slew and port
register skew), antennas, the SRAM antenna diodes with the strict antenna check on the GDS
([doc/flow_setup.rst](doc/flow_setup.rst)), routing, the kit's DRC deck, LVS, grid and IR, an ECO of up
to four rounds that hands on its best round, the clock skew step after it, `make rc-correlation`, `make
clock-ndr`, `make clock-report`, and the hand-off views built by `make handoff` from the final database
and read back by the tools that use them ([doc/handoff.rst](doc/handoff.rst)). `make routed-timing`
agrees with sign-off from run 28 on.

Open, each in [signoff/pending](signoff/pending) with its figure (run 34, release 1.0's in
[runs/release-1.0](runs/release-1.0.rst)):

- Setup at slow in `func`, -0.912 ns on 19 endpoints, against -0.653 ns on 10 in run 30, before the SRAM antenna
  diodes. Run 34 is the best figure of three attempts to win back what the diodes cost
  ([runs/34](runs/34-diodes-after-repairs.rst)). The cause traced: where the multiplier's cells fill their
  bins, in front of `u_stats.u_gg`, a repair's new cell finds no free site near it and is legalized far
  from where the repair put it. Global route now puts the diodes in after its repairs' legalization, on
  free sites in bins no fuller than the density target, and ends at -0.72 ns (run 30: -0.76 ns). The ECO
  still loses it: its round 1 repaired the multiplier to -0.154 ns on its estimate and read -0.912 ns
  after its route, and its legalization, with every unchanged cell locked, moved its repair buffers in
  the multiplier's area by up to 50 um. That is not mended.
- The ECO's round 2 ended on a segmentation fault in the detailed router's pin access in run 34, and
  round 1 went on; `eco_failed.txt` fails `make signoff`.
- Slew at slow in both modes on seven SRAM byte-mask pins, `u_apply.u_cg0.u_macro/A_BM[59]`, `[61]`,
  `[62]` and `[63]` and `u_luma.u_bsr.u_macro/A_BM[47]`, `[41]` and `[40]` (up to 0.7125 ns against
  0.5952 ns), on nets that the ECO split with fanout buffers; capacitance at slow on the ECO's buffer
  `fanout20188` (612.6 fF against 600) and `u_luma.u_bsr.u_macro/A_DOUT[15]` and `A_DOUT[52]` (73.14 and
  66.14 fF against 64), and at typical on `A_DOUT[15]` (65.83 fF). The ECO's round 1 left them over on its
  own extraction, its round 2 crashed, and the skew step's database was not kept for a clock pin's slew;
  run 31 passed every electrical item. The cause was not traced further, and they are not mended.
- `make stage-margins` (run 31; run 34's had not run): the drift to sign-off from placement (-0.941 ns
  setup, -0.593 ns hold), from the clock tree (+1.254 ns at slow, -0.860 ns at fast) and from global
  route (-0.101 ns setup, -0.105 ns hold) is beyond the margins. The clock-tree and global-route margins are also the repair margins,
  and a trial that raised the clock tree's to 1.0 ns made global route worse.
- Two mutant survivors that no port shows within the specification: a fetch word dropped only after a line
  shorter than 8 pixels, whose pixels the specification leaves unspecified, and a pixel counter step before
  the first start of frame, whose pixels use the default position either way. From ef63d6f on a third:
  `u_stats.last_block_row` without its reset, a flag loaded in every clock, the reset included, and read
  only in a pass, which begins one clock after the reset at the earliest.
- `rst_n` sets the `hclk` side's view of the core reset directly; `crossings` takes that crossing on its
  written reason and does not verify it.
