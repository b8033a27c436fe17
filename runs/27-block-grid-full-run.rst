Run 27: the registered block grid and the ECO's worst-pin list in a full run
============================================================================

Run 27 is ``make -k signoff NUM_CORES=8`` from a clean checkout of commit ad25c34 in an empty build folder,
started at 07:28 UTC on 2026-12-25, the first full run with the ECO's worst-pin list and the skew step's
fallback cell (59f3ad0) and the statistics unit's registered block grid (533538e). A preview of the same
commit's flow (533538e, at 8 threads), stopped by the end of the last session in the ECO's second round,
was taken on from its detailed-routed database at 6 threads (trial 27p) and gave every figure below up to
the skew step one hour ahead of the run, figure for figure.

The stages ended at these times (UTC): placement 07:37, clock tree 07:41, global route 07:48, detailed
route 08:08, ECO and skew step 09:12, GDS 09:15. The detailed route took 20 minutes and the ECO 64 (run 26:
54 and 104).

Placement and global route
--------------------------

The netlist with the registered block grid placed as trial 26a did: -3.31 ns at placement (TNS -367;
run 26: -1.16 ns), the worst path a recovery check of the core reset through placement buffers. The first
global route had no overflow. The incremental routes after the repairs ended with 18 one-track overflows
(GRT-0115, at the west tower's east side near x = 770 um, at the north row near x = 1250 um and beside
``u_bsr``), where run 26 had none, and the stage's report read -3.27 ns (TNS -176, 64 slew and 24
capacitance pins) on the same reset tree: ``place16365`` (``sg13g2_buf_1``) drove 0.36 pF with a 2.3 ns slew
on ``net16364``, one of the nets in an overflowed tile. The resizer's last line at global route read -0.425
ns on 15 endpoints, the figure that trial 26a was judged on (runs/26, corrected).

Detailed route and ECO
----------------------

The detailed route ended at 0 violations. Its extraction read -3.316 ns with 104 slew and 57 capacitance
pins (run 26: -0.612 ns, 43 and 32), the worst on the north BIST read-back bus: ``u_bist.bist_rd_sel[1]``
drives the select of 64 bits through a chain of five placement buffers (``sg13g2_buf_1`` and ``_2``, 0.12 to
0.29 pF each) to ``u_bist_north.rdata[48]``. The ECO's rounds gained each time, unlike run 26's::

    eco before: setup -3.316 ns, hold -0.087 ns, 104 slew and 57 capacitance violations
    eco after round 1: setup -0.739 ns, hold 0.041 ns, 0 slew and 0 capacitance violations
    eco after round 2: setup -0.373 ns, hold 0.048 ns, 0 slew and 0 capacitance violations
    eco after round 3: setup -0.037 ns, hold 0.051 ns, 0 slew and 0 capacitance violations
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14946/X' and net 'net14945'
      at grid (831600, 442800): found route to 5 pins, expected 6
    eco: failed (see 5_2_eco.log); the best finished round's database goes on

The resizer stopped at the start of round 4, in ``repair_design``, on a net whose global route no longer
reached all its pins. The make rule went on with round 3's database, as designed, and wrote
``eco_failed.txt``, which fails ``make signoff`` at its end. After round 1 the misses were the north
read-back bus (-0.739 and -0.404 ns), ``a_op[2]`` and ``a_op[3]`` of the multiply-accumulate, scan-enable
pins of settings registers and a clock gate (-0.17 to -0.36 ns) and ten ``partial`` registers. The skew
step then put ``partial[37]``, ``[38]``, ``[39]``, ``[40]`` and ``[42]`` behind four ``sg13g2_dlygate4sd1_1``::

    eco skew, before: setup -0.037 ns, hold 0.051 ns, 0 slew and 0 capacitance violations
    eco skew, on the estimate: setup 0.004 ns, hold 0.051 ns, 0 slew and 0 capacitance violations
    eco skew, after: setup -0.001 ns, hold 0.051 ns, 0 slew and 0 capacitance violations
    skew: the step's database is kept

``a_op[6]``, sign-off's worst path in run 26, is no longer among the misses.

Sign-off
--------

``signoff`` ended ``SIGNOFF FAIL ccm``: 25 groups passed, ``slack`` stayed open on its pending row, and two
groups failed. ``clocks`` failed on clock pin slew, and ``electrical`` failed only because its pending row
from run 26 had nothing left under it, which sign-off counts as a failure (a row under which nothing fails
must be removed); no slew, capacitance or fanout pin was beyond its limit. The figures, from run 27's
``report.json``, as read in the session that ran it (the run's folder was on a machine that has since been
replaced, so they are not read again here):

============================  ==========================================================================
Check                         Run 27
============================  ==========================================================================
setup, slow, func             -0.000691 ns on 1 of 10,703 endpoints, ``u_stats.u_mac.b_op[1]`` to
                              ``u_stats.u_mac.partial[34]`` (run 26: -0.090 ns on 2)
hold                          met at every corner in both modes, worst 0.051 ns (run 26: 0.029 ns)
electrical                    no pin beyond its limit; failed on the stale pending row
clocks                        3 of 4,437 register clock pins over 150 ps at typical: 181.87 ps on
                              ``u_stats.u_wc.read_done``, 181.2 ps on ``u_bist_west.rdata[62]``, 179.7 ps
                              on ``u_stats.u_gg.read_done``
DRC (kit's deck)              no marker (5,167 s; sign-off does not check metal density)
LVS, grid, IR, antennas,      pass
routing, equivalence, bench,
coverage, mutants
synthesized cells             40,332
power                         24.909 mW
wire length                   3,568,300 um
============================  ==========================================================================

Of the project's post-route scripts, ``make rc-correlation``, ``make clock-ndr``, ``make clock-report`` and
``make handoff`` with its read-back passed; ``make stage-margins`` failed, and the ECO's ``eco_failed.txt``
failed ``make signoff`` at its end. ``make routed-timing`` read a hold miss of -2.015 ns at slow on the
input port ``pix_in_sof`` where sign-off read +0.051 ns. The cause was the script's: it read the SDC
without marking the tree as built, so the SDC's mean-arrival port budgets found the clocks ideal and put
the port delays at the clock's source, and every input port path missed hold by the insertion delay. The
script now marks the tree as built first, as the flow's stages do (commit 0729878); on run 27's final
database it then read a worst hold of 0.05 ns and setup -0.00 ns on ``partial[34]``, as sign-off did.

The clock pin slew
------------------

The three clock pins over 150 ps are ``u_stats.u_wc.read_done``, ``u_stats.u_gg.read_done`` and
``u_bist_west.rdata[62]``, all on ``clknet_6_12_0_clk_regs``, whose driver stands at (800, 389) um, 560 to
670 um east of them in channel W. The net was built without them. The clock tree step's own
``ccm_untangle_tree`` (``flow/post_cts.tcl``) moved them there from ``clknet_6_2_0_clk_regs`` and
``clknet_6_0_0_clk_regs``, whose wires had to go 604 and 662 um round the west tower's strips: it ranks the
free tree nets by the arrival they give and by distance, and every leaf net nearby was full. Run 26's same
step had hung ``u_gg.read_done`` 422 um from its driver, at 123 ps. The clock tree step now hangs no
register farther than 400 um from its net's driver: such registers, grouped within 200 um, get a buffer of
the leaves' kind at their centre, on the free tree net that gives their arrival with the buffer's delay
added (trial 27a).

Trial 27a: the clock tree's reach limit and the ECO's stop on a resizer error
------------------------------------------------------------------------------

Trial 27a ran the flow of commit 533538e with the clock tree's reach limit and the ECO's stop on a
resizer error (both committed afterwards as 352c585) from synthesis, at 8 threads, beside run 27. At the
clock tree step, three of the far registers went behind ``ccm_clock_reach_0`` on ``delaynet_14_clk``, and
``u_bist_west.rdata[21]`` behind ``ccm_clock_reach_1``. Global route's resizer ended on -0.988 ns (run 27:
-0.425 ns), and the stage's report read -2.85 ns, TNS -87 ns (run 27: -3.27 ns, TNS -176), with the same
18 one-track overflow markers after the repairs. The detailed route ended at 0 violations. Its extraction
read -2.835 ns with 96 slew and 54 capacitance pins before the ECO. The trial was stopped in the ECO's
first round when the session's machine was shut down, so its clock slew at sign-off, its ECO rounds and
its stop on a resizer error were not seen. Run 28 runs both changes in full.
