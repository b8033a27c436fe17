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

The routed layout of the towers floorplan, from run 18 (flow of commit 6f80cfc, detailed-routed database
without the ECO, which was stopped): SRAMs dark, apply unit red, statistics blue, luma yellow, control
violet, AHB slave pink, BIST green; cells without a unit name grey. The north row stands on the north edge,
the two towers on the south edge with the courtyard between them. The placed layout is in
[doc/ccm_placed.png](doc/ccm_placed.png).

**The block is not signed off.** Run 18 ([runs/18](runs/18-clock-rule-eco-margins.rst)) ran `make signoff`
from a clean checkout with the clock tree's non-default rule. Global route kept the rule on all 222 clock
nets and ended with one overflow marker; detailed routing ended with no violation. The ECO stage, now with
hold, slew and capacitance margins, did not end: its new detailed route stopped at 68 violations after its
16 rounds, and the stage was stopped in its antenna rounds so that sign-off could run inside the session.
Sign-off therefore read the detailed-routed block without the ECO: routing, antenna, the kit's DRC deck,
LVS and IR drop pass,
hold is met at every corner, setup is met at typical and fast and misses by 4.32 ns at slow (264
endpoints: the north and east BIST read-back buses, 103; the statistics multiply-accumulate, 45; the luma
access path, 17); slew, capacitance, one clock root's
fanout and the clock pin slew limit are missed. Run 17, whose ECO ended, reached setup -1.61 ns at slow.
The hand-off views were built from run 18's final database and every one was read back. Release 1.0 is
not made. Every open item is in [signoff/pending](signoff/pending).

## RTL freeze

The RTL was frozen at commit b33d460, with `NUM_MATRICES` = 4. Later RTL changes need a reason from a
report, a review or a failing test; the one since is the BIST read-back of the towers review (P2), in
commits 2f2fa6e and 3ca1400. The outline follows from the scan-inserted netlist at 52%
utilization on a 2:1 rectangle (`flow/outline.tcl`, report `outline.txt` of the floorplan stage):

| Figure | Value |
|---|---|
| Standard cells after scan insertion | 554,818 um2 (492,287 before, 62,531 for the scan flip-flops; 4,308 flip-flops) at the freeze; 561,775 um2 (4,435 flip-flops) with the read-back registers, 52.2% |
| SRAM macros | 597,960 um2 |
| Core | 2105.76 x 1054.62 um, from (4.80, 3.78) to (2110.56, 1058.40) |
| Die | 2115.36 x 1062.18 um |

## Targets and results

Layout figures come from the `signoff` run of [runs/18](runs/18-clock-rule-eco-margins.rst) on the
towers floorplan (stages to detailed routing at commit 6f80cfc, the stopped ECO and later stages at
8a61d5b), which read the detailed-routed block without the ECO; run 17 (commit c6e55da), whose ECO ended,
is given beside them. Figures that neither measured come from the first floorplan's
[runs/09](runs/09-first-full-pass.rst) and are marked so. Bench figures come from run 18's sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1 pixel per cycle | 1.0 pixel per cycle | bench `workload`, sign-off run 18 |
| Pixel latency | at most 13 cycles, constant | 11 cycles in every run, spread 0 | bench, sign-off run 18 |
| Core clock, 115 MHz at slow | no negative slack in `func` and `shift` at every corner | run 18, routed without the ECO: setup -4.32 ns at slow in `func` (264 endpoints), met at typical and fast and in `shift`; hold met at every corner; run 17, after its ECO: setup -1.61 ns at slow, hold -0.005 ns at fast; at the clock tree (placement parasitics) setup 0.059 ns and hold 0.141 / 0.050 ns; at placement with ideal clocks -1.58 ns | sign-off runs 18 and 17 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | run 18: 176 pins over the slew limit and 118 over the capacitance limit at slow (SRAM `A_DOUT` of `u_bsr` 342 fF against 64); the clock root `clkbuf_0_hclk_regs` drives 16 against 8 (split in the flow from commit 8bb9a5f, not yet in a full pass) | sign-off run 18 |
| SRAM clock offset (R11) | about 0.7 ns ahead at slow (0.3 ns at fast, plan corrected), SRAM hold met | at the clock tree: lead 0.66 to 0.83 ns at slow, 0.29 to 0.36 ns at fast, SRAM input hold 0.141 ns at slow and 0.058 ns at fast; routed (run 18, `make clock-report`): SRAM pins at a mean of 1.428 ns against 2.244 ns for the registers at slow, 0.632 against 0.986 ns at fast; hold met at every corner in sign-off | run 18 clock tree, `make clock-report` and sign-off |
| Size | about 31,000 cells (estimate) | 42,499 cells by sign-off's count, 33,883 logic cells without buffers, at `NUM_MATRICES` = 4, the lowest accepted; the planned size is corrected to that, since the estimate was low | sign-off run 09, [runs/01](runs/01-first-synthesis.rst) |
| Outline | 2:1, 52% utilization, die at most 2,250,000 um2, core aspect 1.98 to 2.02 | core 2105.76 x 1054.62 um (1.997), die 2,246,893 um2, 52.2% at floorplan | `make check-floorplan`, run 10 |
| Channel openings | no global-route overflow | no overflow on the clock-tree database before the repairs at global route, 1 marker after them (run 17: 4) | run 18 |
| Macro gaps (P3) | no abutment, no marker on a macro boundary | 2 um between every pair; the kit's deck on each pair: 1,288 M2.b at 0 um, 260 NW.b at 0.5 um, none at 1 um | `scripts/macro_gap_drc.py`, [doc/spec.rst](doc/spec.rst) |
| Routing, antennas, DRC, LVS | clean | run 18: routing and antennas clean, the kit's DRC deck finds no marker (metal density not checked by sign-off), LVS passes | sign-off run 18 |
| Static IR drop | at most 2% per rail | 0.04% on VDD (0.51 mV), 0.05% on VSS (0.63 mV) | sign-off run 18 |
| RC correlation | unit R and C within 5%, path delay within 10% | run 18's detailed-routed block, with the platform's table: R within 1.4%; C of Metal2 +21.5% and Metal5 -54.8%; 24 of 100 paths beyond 10% (largest 29.9%); the table fitted there is in the flow from commit 26b52a1 and has not been through a pass | `make rc-correlation`'s script on run 18 |
| Stage margins | drift within each stage's margin | margins not set; run 18's drift to sign-off without the ECO: setup at slow +2.98 ns from placement, +4.38 ns from the clock tree, +2.79 ns from global route; hold +0.10 / +0.05 ns from the clock tree | `scripts/stage_margins.py`, run 18 |
| Bench, coverage, mutants, gates | `signoff` bars | pass, also on the synthesized and final netlists | sign-off run 18 |
| Equivalence, crossings, constraints | `signoff` bars | pass; one crossing taken on its written reason | sign-off run 18 |

## Building

`make` rebuilds every result through placement from the committed files: the model's self-test, the
bench, synthesis, floorplan and placement, the floorplan and placement checks with their bad inputs, the
early sign-off run and the layout picture. `make test` is the test command, which CI runs through
[.ci/run](.ci/run). It runs the model's test, the four-state reset simulation, `signoff` on lock, design,
bench, mutants and coverage, the flow through placement, the early sign-off run on the placed database
and the project's own checks of the floorplan, the placement and the scan chains. `make signoff` takes
a clean checkout to GDS, runs the whole `signoff` and the project's own post-route scripts, and builds
the hand-off views. It takes about three and a half hours on 8 threads when its ECO ends (run 17) and runs outside CI.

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
| `make rc-correlation`, `make rc-correlation-bad` | unit R and C by layer and the 100 worst setup paths, estimate against extraction, and the same failing on a wrong layer RC |
| `make clock-ndr`, `make clock-ndr-bad` | every clock net keeps the clock tree's non-default rule through global route (log of `flow/global_route.tcl`) and the ECO's incremental global route (no `GRT-0273`), and the same failing on a lost rule, on no rule and on an ECO log with a rule taken off |
| `make clock-report`, `make clock-report-bad` | skew and insertion delay by clock and corner on extracted parasitics, and the same failing on cut clock pins |
| `make stage-margins`, `make stage-margins-bad` | drift of each stage's slack to sign-off against `flow/stage_margins.toml`, and the same failing on a bad case |
| `make routed-timing` | the clock tree stage's slack and SRAM pin report (R11) on the routed block with sign-off's parasitics |
| `make rc-table` | the flow set-up's RC table fitted to extraction of the routed block (`flow/setup/layer_rc.txt`) |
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
stitching by location with the shift simulation, the designed clock trees with the SRAM clock offset, a
complete `signoff` run of the first floorplan ([runs/09](runs/09-first-full-pass.rst)), a complete `make
signoff` of the towers floorplan through its ECO with no overflow, antenna miss, LVS difference or IR
miss ([runs/17](runs/17-tower-top-spread-eco.rst)), a routed block with no routing, antenna or DRC
marker and the clock tree's non-default rule through global route ([runs/18](runs/18-clock-rule-eco-margins.rst)),
the hand-off views built from run 18's final database and read back by the tools that use them
([doc/handoff.rst](doc/handoff.rst)), coverage in CI.

Open, each in [signoff/pending](signoff/pending) with its figure (run 18 unless said):

- The ECO stage did not end in run 18: with its new margins its detailed route ended 16 rounds at 68
  violations, and it was stopped in its antenna rounds. Run 17's ECO ended and left setup -1.61 ns.
- Setup -4.32 ns at slow without the ECO, on the BIST read-back buses, the statistics multiply-accumulate
  and the luma access path. On the luma path, the column bit `s1_x[5]` reaches the adder through buffers
  placed 500 to 700 um to the east, by the apply unit's fetch logic that shares the net, and a 2-pin net of
  41 um beside `u_bsr`'s north-east corner takes a 1,231 um global route ([runs/18](runs/18-clock-rule-eco-margins.rst)).
- Slew on 176 pins and capacitance on 118 at slow, the clock root `clkbuf_0_hclk_regs` with 16 loads (the
  split in `flow/post_cts.tcl` has not been through a full pass; its trial's ECO stopped on `GRT-0183`),
  and clock pin slew 178.7 ps at typical on 2 pins.
- The ECO's incremental global route took the non-default rule off two clock nets (`make clock-ndr`
  fails on run 18's logs); global route itself kept it on all 222.
- The RC table fitted to run 18 is in the flow but not yet through a pass; the stage margins are not set
  from a measured drift.
- The placed design misses setup by 1.58 ns with ideal clocks, against the aim of 5% of the period at
  placement; the clock tree's repair closes it (0.059 ns).
- Two mutant survivors that no port shows within the specification: a fetch word dropped only after a line
  shorter than 8 pixels, whose pixels the specification leaves unspecified, and a pixel counter step before
  the first start of frame, whose pixels use the default position either way.
- `rst_n` sets the `hclk` side's view of the core reset directly; `crossings` takes that crossing on its
  written reason and does not verify it.
