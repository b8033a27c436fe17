Run 24: wire capacitance by corner as sign-off reads it, and no clock-tree wire round a strip
=============================================================================================

``make -k signoff NUM_CORES=8`` from a clean checkout of commit 4ef28d1 in a fresh build folder, started
at 15:57 UTC. Two earlier starts of the same session are not records: one at 951cbf0 was stopped during
synthesis when the tree step below was extended to registers and gates (cc752e1), and the one at cc752e1
stopped in the placement check (``FLW-0070``: 4525 unconstrained endpoints), because 951cbf0 had put a
false path on every path from ``scan_en`` and ``test_mode`` in the flow, and no other path reaches the
scan-enable and test-mode pins; 4ef28d1 reverts it. Run 23 (a clean checkout of 876f5d8,
started at 14:44) was stopped in detailed routing, since up to its ECO it repeated run 22 input for input.

Against run 22 the run changes two things in the flow.

Wire capacitance by corner
--------------------------

Sign-off extracts the final database once with the kit's rules and reads that one extraction at each
corner with ``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast (the headers of its parasitics files;
'slow with max RC, fast with min RC' in ``signoff help timing``), resistance unscaled. Up to run 22 the
flow estimated and extracted at nominal for both corners. That is the difference behind run 22's flow
reading setup -0.40 ns in its final report where sign-off read -0.91 ns, and behind the ECO's last
extraction showing no slew or capacitance miss where sign-off found 9 and 18 pins. From 686fb17 the
generated ``setRC.tcl`` sets each layer's capacitance at each corner with the scale, and ``ccm_read_spef``
reads an extraction at each corner with it: the ECO, ``make clock-report``, ``make rc-correlation`` and the
hand-off's SPEF use it.

The ECO of 686fb17 on run 22's detailed-routed database (trial, 4 threads): before its first round setup
-1.723 ns, hold -0.318 ns, 104 slew and 67 capacitance violations at the scaled corners, against -1.153 ns,
-0.359 ns, 55 and 33 at nominal; after round 1 -1.039 ns, hold 0.038 ns, no slew and 3 capacitance
violations; after round 2 -1.234 ns. The trial was stopped there.

Clock-tree loads round a strip
------------------------------

In run 22, ``clkbuf_6_3_0_clk_regs`` and ``clkbuf_6_2_0_clk_regs`` stood north of ``u_wc`` and ``u_bsr``
and fed eight leaf buffers and ``u_stats.u_gg.read_done`` in channel W, south of them, through 0.56 and
0.39 pF of routed wire. At global route the leaves' registers were clocked 1.1 ns late at fast (hold
-0.61 ns on the BIST read-back from ``u_wc``, ``clkbuf_leaf_274_clk_regs`` taking 1.12 ns), and at sign-off
``read_done``'s clock pin had 680 ps of slew at typical, the ``clocks`` check's only failure. From cc752e1
every load of a free tree net whose wire from its driver must go round a strip moves to the free tree net
on its own side that gives it the same estimated arrival.

The first version (leaf buffers only, on run 22's placement, nominal parasitics, 4 threads) moved 10
buffers. At global route hold at fast went from -0.61 to -0.06 ns, setup stayed at -0.93 ns (run 22:
-0.94), and TNS went from -10.6 to -30.9 ns, mostly the multiply-accumulate's ``a_op`` (28 endpoints, down
to -0.72 ns) and ``scan_en`` to the scan-enable pins of AHB registers (up to -0.19 ns).

Synthesis trials
----------------

Each trial changes only the synthesis settings in ``flow/config.mk`` of its base commit and runs the flow
to global route with ``NUM_CORES=4``.

=================================== ======== =============== =========== ===============
Trial                               Cells    Placement WNS   Tree setup  Global route
                                             / TNS (ns)      at slow     WNS / TNS (ns)
=================================== ======== =============== =========== ===============
run 24 (4ef28d1, as committed)      42,326   -3.33 / -498    -0.424      -1.97 / -39.3
``-booth``                          40,404   -2.95 / -223    \-          \-
``-booth -arith_tree``              40,343   -1.16 / -91     -0.034      -0.51 / -7.1
``-arith_tree``                     43,404   -2.36 / -258    0.051       -1.78 / -33.0
ABC speed script (876f5d8, nominal) 47,728   -2.40 / -209    -0.444      -3.62 / -269 before
                                                                         the repairs
=================================== ======== =============== =========== ===============

The placement figures include the ``scan_en`` paths to the BIST read-back registers with ideal clocks,
which lead the list in every trial. Register to register at placement, run 24's worst was the luma access
sum (-1.16 ns); with Booth it was the multiply's ``partial`` (-0.90 and -0.85 ns), and with
``-arith_tree`` alone the multiply's ``a_op`` (-0.98 ns). At global route with both settings the worst
paths are the multiply's ``partial`` (-0.51 ns) and ``a_op`` (-0.20 ns), no luma path violates, hold at
fast is -0.09 ns before the ECO, there is no overflow before the repairs and every one of the 225 clock
nets keeps its rule. The ABC speed script's global route overflowed at 15 places and was stopped in its
repairs. 05f289e sets ``SYNTH_ARGS = -booth -arith_tree``; run 24 does not have it.

Trial 24b went on through detailed routing and the ECO (``make eco NUM_CORES=4`` in the same checkout).
Before the ECO it read setup -0.612 ns, hold -0.093 ns, 43 slew and 32 capacitance violations at the
scaled corners; after round 1 -0.315 ns, hold 0.032 ns, one slew and one capacitance violation; after round
2 -0.392 ns, one slew violation. The trial was still running when this record was written, and no
sign-off check has judged it.

The luma access path
--------------------

In run 22 the worst path ran from ``u_luma.s1_luma[0]`` at (297, 480) through a buffer to an inverter at
(1151, 556) that it shares with ``u_apply``'s luma multiply, and from there back west to the luma sum's
adder at about (705, 491): some 850 um east and 450 um back. A separate copy of ``s1_luma`` for the apply
unit would keep the sum's input local; yosys merges two equal registers even with ``(* keep *)`` on the
copy's wire (checked on a small module), so such a copy needs a reason in the RTL to differ.

Run 24
------

Up to detailed routing the run went as the flow meant. The tree step moved 27 loads off wires round a
strip (22 leaf or upper tree buffers, 3 registers, 2 capture gates). After the tree's repairs setup read
-0.424 ns at slow and hold 0.052 ns at fast on placement parasitics. Global route had no overflow before
its repairs (4 markers after them, as in run 22), and every one of the 227 clock nets kept its rule: the
router took it off none (run 22: ``clknet_2_3_1_clk_regs``). At global route setup read -1.97 ns (TNS -39.3
ns) at slow, the worst the luma access sum (-1.97 ns) and the multiply's ``partial`` (-1.56 ns), and hold
0.01 ns at fast. Detailed routing ended with no violation.

The ECO read setup -2.158 ns, hold 0.022 ns, 68 slew and 65 capacitance violations before its first round,
-2.027 ns with no slew and one capacitance violation after it, and -2.017 ns, hold 0.049 ns, one slew and
no capacitance violation after the second. In its third round the detailed router crashed (segmentation
fault in pin access, ``drt::FlexPA::genInstRowPattern``); the stage's fallback then went on with the
detailed-routed database without the ECO, and ``make signoff`` ran on that. Its sign-off, stopped in the
kit's DRC deck to keep the session's time, read setup -2.158 ns at slow (44 endpoints), hold met, 68 slew,
63 capacitance and 2 fanout pins over, clock pin slew 280 ps at typical on ``u_stats.u_wc.read_done``;
antennas, routing, LVS, grid and IR passed. aa04867 makes the fallback take the best finished round.

The second round's database (``5_2_eco_best.odb``) was then taken on by hand through the flow's own
remaining commands (``do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-finish`` with
``final_names.tcl``, ``do-gds``, ``NUM_CORES=8``), and ``signoff run signoff/ccm.toml --only
timing,antenna,routing`` judged it. These are run 24's figures in the README:

============================= ===================================================================
Check                         Run 24, ECO round 2, sign-off's timing checks
============================= ===================================================================
setup at slow, ``func``       -2.017 ns, 33 of 10,699 endpoints (20.6 ns in all): multiply-accumulate
                              22, luma access sum 9, coefficient fetch 2; worst ``u_luma.s1_x[0]`` to
                              ``u_luma.access_data[18]``; met at typical and fast and in ``shift``
hold                          met, 0.049 ns at fast
slew                          one pin at slow, ``u_stats.u_gg.u_macro/A_DIN[34]`` 0.599 ns against
                              0.595 (run 22: 9)
capacitance, fanout           met (run 22: 18 capacitance pins)
clocks                        port register skew met (0.326 ns at slow); clock pin slew 274 ps at
                              typical on ``u_stats.u_wc.read_done`` alone (run 22: 680 ps on
                              ``u_stats.u_gg.read_done``, fixed by the tree step)
antennas, routing             pass
DRC, LVS, IR, bench and the   not run on this database in this session
rest
============================= ===================================================================

The ECO's own figure after its second round (-2.017 ns) and sign-off's (-2.0173 ns) now agree; in run 22
they were -0.396 and -0.910 ns. So does global route with sign-off: its drift to sign-off is +0.047 ns in
setup at slow and -0.039 ns in hold at fast. The worse setup than run 22's comes from the flow now seeing
the slow corner's capacitance: the same luma and multiply paths, repaired against 12% more capacitance, are
the worst ones, and the synthesis setting of 05f289e is what the next run brings against them.

``u_stats.u_wc.read_done`` was moved by the tree step to ``clknet_6_15_0_clk_regs``, and its clock pin
still has 274 ps of slew at typical; that net was not looked at in this session.

The project's post-route scripts were not run on run 24 (the make was stopped in sign-off), apart from
``scripts/stage_margins.py`` by hand against the timing checks' report: placement -0.753 ns setup at slow
and -0.580 ns hold at slow, clock tree +1.593 ns setup at slow and -0.875 ns at fast, -0.015 and +0.003 ns
hold, global route +0.047 ns setup at slow and -0.039 ns hold at fast. ``flow/stage_margins.toml`` takes the
placement margins from these (0.76 and 0.58 ns) and keeps 0.05 ns at the clock tree and global route;
the clock-tree setup drift is left failing (see the file). The margins were set from the run that they
are judged on here, so only the next full run tests them.
