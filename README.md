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

The routed layout of the towers floorplan, from run 24 (commit 4ef28d1; the database of its ECO's second
round, taken on by hand through fill, finish and GDS): SRAMs dark, apply unit red, statistics blue, luma
yellow, control violet, AHB slave pink, BIST green; cells without a unit name grey. The north row stands on
the north edge, the two towers on the south edge with the courtyard between them. The placed layout is in
[doc/ccm_placed.png](doc/ccm_placed.png).

**The block is not signed off.** Run 24 ([runs/24](runs/24-corner-rc-tree-detours.rst)) ran `make
signoff` from a clean checkout of commit 4ef28d1. It is the first run whose flow times the slow and fast
corners with the wire capacitance that sign-off gives them (1.12 and 0.88 times the extraction), and whose
clock tree has no wire round a strip. Its ECO crashed in the detailed router in its third round and the
make went on without it; the second round's database was taken on by hand and judged by `signoff`'s
timing checks only: setup -2.017 ns at slow in `func` (33 endpoints: multiply-accumulate, luma access sum,
coefficient fetch), met at typical and fast and in `shift`; hold met; slew over the limit on one SRAM input
pin at slow; capacitance and fanout met; clock pin slew 274 ps at typical on one pin; antennas and routing
pass. The ECO's own figure and sign-off's now agree (run 22: -0.40 against -0.91 ns). The last complete
sign-off is still run 22's ([runs/22](runs/22-clock-taps-eco-rounds.rst), commit 184800b and 3695ce4:
setup -0.910 ns with the flow at nominal capacitance, DRC, LVS, IR and the rest passing), and
`runs/signoff.csv` is its record. Commit 05f289e synthesizes with Booth multipliers and carry-save adder
trees, which took global route from -1.97 to -0.51 ns in a trial and its ECO's first round to -0.315 ns (the ECO's own figure, which in run 24 equalled sign-off's); no full run has it yet. The figures in
the tables below are still those of run 20 where run 22 or 24 is not named. Release 1.0 is not made. Every
open item is in [signoff/pending](signoff/pending).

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

Layout figures come from the `signoff` run of [runs/20](runs/20-eco-kept-wires.rst) on the towers
floorplan (stages to detailed routing at commit 00305ee, the ECO and later stages at 8c2c75a), with run 18
(commit 6f80cfc, without its ECO) beside them. Figures that neither measured come from the first
floorplan's [runs/09](runs/09-first-full-pass.rst) and are marked so. Bench figures come from run 20's
sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 1 pixel per cycle | 1.0 pixel per cycle | bench `workload`, sign-off run 20 |
| Pixel latency | at most 13 cycles, constant | 11 cycles in every run, spread 0 | bench, sign-off run 20 |
| Core clock, 115 MHz at slow | no negative slack in `func` and `shift` at every corner | run 24 (ECO round 2, sign-off's timing checks, flow at sign-off's corner capacitance): setup -2.017 ns at slow in `func` (33 endpoints), met elsewhere, hold met (0.049 ns); run 22: -0.910 ns, hold met; run 20: setup -2.17 ns at slow in `func` (104 endpoints), met at typical (2.17 ns) and fast and in `shift`; hold -0.011 ns at fast on one SRAM input, met at slow; run 18 without its ECO: -4.32 ns; at the clock tree (placement parasitics) setup -0.069 ns, hold 0.167 / 0.050 ns; at placement with ideal clocks -2.99 ns | sign-off runs 24, 22, 20 and 18 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | run 24 (ECO round 2): one SRAM input pin over the slew limit at slow (0.599 against 0.595 ns), capacitance and fanout met; run 22: 9 slew and 18 capacitance pins; run 20: slew over the limit on 41 SRAM input pins at slow (worst 1.005 ns against 0.595), capacitance on 22 pins (worst 345 fF against 300), fanout 15 against 8 on two buffers of SRAM bit-mask nets; the `hclk` root is split to 8 | sign-off runs 24, 22 and 20 |
| SRAM clock offset (R11) | about 0.7 ns ahead at slow (0.3 ns at fast, plan corrected), SRAM hold met | at the clock tree: lead 0.55 to 0.80 ns at slow, 0.24 to 0.35 ns at fast; routed (`make routed-timing`): 0.78 to 0.91 ns at slow; SRAM hold met at slow, one SRAM data input misses by 0.011 ns at fast | run 20 clock tree, `make routed-timing` and sign-off |
| Size | about 31,000 cells (estimate) | 42,499 cells by sign-off's count, 33,883 logic cells without buffers, at `NUM_MATRICES` = 4, the lowest accepted; the planned size is corrected to that, since the estimate was low | sign-off run 09, [runs/01](runs/01-first-synthesis.rst) |
| Outline | 2:1, 52% utilization, die at most 2,250,000 um2, core aspect 1.98 to 2.02 | core 2105.76 x 1054.62 um (1.997), die 2,246,893 um2, 52.2% at floorplan | `make check-floorplan`, run 10 |
| Channel openings | no global-route overflow | run 20: no overflow on the clock-tree database before the repairs, 56 markers after them, in channel W's mouth and under the north row (run 18: 1) | run 20 |
| Macro gaps (P3) | no abutment, no marker on a macro boundary | 2 um between every pair; the kit's deck on each pair: 1,288 M2.b at 0 um, 260 NW.b at 0.5 um, none at 1 um | `scripts/macro_gap_drc.py`, [doc/spec.rst](doc/spec.rst) |
| Routing, antennas, DRC, LVS | clean | run 20: routing clean, one net over the antenna ratio (214 against 200), the kit's DRC deck finds no marker (metal density not checked by sign-off), LVS passes | sign-off run 20 |
| Static IR drop | at most 2% per rail | run 20: 0.10% (1.24 mV) on the worse rail; run 18: 0.04% on VDD, 0.05% on VSS | sign-off runs 20 and 18 |
| RC correlation | unit R and C within 5%, path delay within 10% | run 20 with the table fitted to run 18: every layer within 3.3%; the 100 worst paths at global route against the detailed-routed database before the ECO: mean -1.27%, largest 7.45% (script by hand); on the final database after the ECO 23 paths were gone and 64 beyond 10% | `scripts/rc_correlation.tcl`, run 20 |
| Stage margins | drift within each stage's margin | run 24's drift to sign-off's timing checks: setup at slow -0.753 ns from placement, +1.593 ns from the clock tree, +0.047 ns from global route; hold -0.580 ns at slow from placement, at fast +0.003 ns from the clock tree and -0.039 ns from global route; placement margins set from it, the clock-tree setup drift beyond its 0.05 ns margin | `scripts/stage_margins.py`, run 24 |
| Bench, coverage, mutants, gates | `signoff` bars | pass, also on the synthesized and final netlists | sign-off run 20 |
| Equivalence, crossings, constraints | `signoff` bars | pass; one crossing taken on its written reason | sign-off run 20 |

## Building

`make` rebuilds every result through placement from the committed files: the model's self-test, the
bench, synthesis, floorplan and placement, the floorplan and placement checks with their bad inputs, the
early sign-off run and the layout picture. `make test` is the test command, which CI runs through
[.ci/run](.ci/run). It runs the model's test, the four-state reset simulation, `signoff` on lock, design,
bench, mutants and coverage, the flow through placement, the early sign-off run on the placed database
and the project's own checks of the floorplan, the placement and the scan chains. `make signoff` takes
a clean checkout to GDS, runs the whole `signoff` and the project's own post-route scripts, and builds
the hand-off views. It took about four hours on 8 threads in run 20 (an hour of it the ECO, an hour and a half sign-off) and runs outside CI.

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
an ECO that routes only the nets it changes beside the kept wires, in 54 minutes where the whole-block
route had not converged in 2.5 hours ([runs/20](runs/20-eco-kept-wires.rst)), the RC table fitted to
extraction with every layer within 3.3%, the hand-off views built from run 20's final database and read
back by the tools that use them ([doc/handoff.rst](doc/handoff.rst)), coverage in CI.

Open, each in [signoff/pending](signoff/pending) with its figure (run 20 unless said):

- Setup -2.17 ns at slow in `func` on 104 endpoints: the statistics multiply-accumulate, the north BIST
  read-back bus, the apply unit's fetch and the luma access word. On the worst path, the luma access word,
  0.98 ns is clock skew: its launch registers' stage-1 clock gate hangs behind two of the tree builder's
  delay buffers. Hold misses by 0.011 ns at fast on one SRAM input.
- Slew on 41 SRAM input pins at slow at the end of long wires, capacitance on 22 pins, and two buffers
  that drive 15 SRAM bit-mask pins each, which the flow's repair does not count against the fanout limit.
- Clock pin slew 301 ps at typical on 2 pins behind `u_gg`'s capture gate, and three port registers more
  than 0.5 ns from the mean clock arrival.
- One net over the antenna ratio (214 against 200), left by the ECO's two antenna rounds.
- Global route ends with no overflow before its repairs but 56 markers after them, in channel W's mouth
  and under the north row; the router took the clock tree's rule off three clock nets there (`make
  clock-ndr` fails on run 20's logs).
- The ECO of run 20 left two shorts on one net after its last route (sign-off's routing check passed).
  The ECO from commit 3e8e5e7 (no parasitic estimate, two rounds, the nets with violations routed again,
  four antenna rounds) reached -0.201 ns and then -0.174 ns on run 18's database, but on run 20's its
  first round ended at -2.98 ns, against -1.55 ns for run 20's own ECO with placement estimates. How the
  ECO should estimate the nets that it changes is open, and the new ECO has not been through a full pass.
- The routed `clk` spread is 1.5 ns at slow against 0.365 ns at the clock tree, with `u_gg`'s read-data
  registers latest behind its capture gate. The cause is tree wires round the west tower's strips; from
  commit c2d8074 the flow avoids such taps. In trial 21 that took setup at global route from -2.76 to -0.94
  ns and, routed to no violation, before the ECO from -3.22 to -1.15 ns; its ECO and sign-off were not
  run ([runs/20](runs/20-eco-kept-wires.rst)).
- `make rc-correlation` has not yet passed as a target: on the final database the ECO's repairs change the
  worst paths, and the target now reads the database before the ECO, where the same script passed by hand.
- The stage margins are not set from a measured drift.
- Two mutant survivors that no port shows within the specification: a fetch word dropped only after a line
  shorter than 8 pixels, whose pixels the specification leaves unspecified, and a pixel counter step before
  the first start of frame, whose pixels use the default position either way.
- `rst_n` sets the `hclk` side's view of the core reset directly; `crossings` takes that crossing on its
  written reason and does not verify it.
