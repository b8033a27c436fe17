Run 26: the clock skew step in a full run, and the ECO's reading of the electrical limits
=========================================================================================

Run 26 is ``make -k signoff NUM_CORES=8`` from a clean checkout of commit b1d0592 in a fresh build folder,
started at 01:55 UTC, the first full run with the ECO's clock skew step (``flow/eco_skew.tcl``, 93efb14).
The trials beside it used the other cores.

The run
-------

Up to the end of the ECO's rounds run 26 repeats run 25 figure for figure (same flow, same thread count):
the ECO's four rounds again went -0.315, -0.392, -0.431 and -0.502 ns, and round 1 was kept. The stages
ended at these times (UTC): placement 02:05, clock tree 02:11, global route 02:19, detailed route 03:13,
ECO rounds 04:47, skew step 04:57, GDS 05:00. The skew step did what it did on the copy of run 25's
database::

    eco skew, before: setup -0.315 ns, hold 0.032 ns, 1 slew and 1 capacitance violations
    eco round skew: 8 buffers for the slew, capacitance and fanout violations left
    skew: 6 clock nets with registers to delay
    skew: u_stats.u_mac.a_op[6]$_DFF_PN0_ on clknet_2_3__leaf_u_stats.u_mac.a_clk, setup -0.085,
      launched 0.223: no delay cell fits, clock kept
    eco skew, after: setup -0.090 ns, hold 0.029 ns, 0 slew and 0 capacitance violations
    skew: the step's database is kept

Ten ``partial`` registers went behind five delay cells, as in runs/25.

Sign-off
--------

============================= ============================= =============================
Check                         Run 25 (043c418)              Run 26 (b1d0592)
============================= ============================= =============================
setup at slow, ``func``       -0.314 ns, 11 endpoints       -0.0899 ns, 2 endpoints (0.095 ns
                              (2.19 ns in all)              in all): ``a_op[6]`` from
                                                            ``u_stats.frame_width[0]``, and
                                                            ``u_apply.u_fetch.difference[28]``
hold                          0.032 ns at fast              0.029 ns at fast, met at every
                                                            corner in both modes
slew                          1 pin                         none
capacitance, fanout           1 pin (303 fF of 300)         1 pin, ``u_stats.u_wc.u_macro/
                                                            A_DOUT[52]`` 64.94 fF of 64;
                                                            fanout met
clocks                        pass                          pass
antennas, routing, LVS, grid, pass                          pass
IR, equivalence, bench,
coverage, mutants, gate-level
simulation, constraints
DRC (the kit's deck)          no marker                     no marker (79 minutes)
============================= ============================= =============================

``signoff`` ended ``SIGNOFF OPEN``: 26 groups passed, and slack and electrical are open on their pending
rows; its DRC took 79 minutes. Of the project's scripts after it,
``make routed-timing``, ``make clock-ndr`` (225 clock nets keep their rule), ``make clock-report`` and
``make handoff`` with its read-back passed; ``make rc-correlation`` failed as in run 25 (the same
databases before the ECO: 3 of the 100 worst paths beyond 10%, largest 11.8%), and ``make
stage-margins`` failed: against sign-off's -0.090 ns the drifts are placement -1.070 ns (margin 0.76),
clock tree +0.056 ns at slow and -0.909 ns at fast, global route -0.420 ns setup and -0.119 ns hold
(margins 0.05). The drifts now include the skew step, which moves sign-off's slack up, so they say how far
each stage's repairs are from the end, not how far its estimate is off. ``runs/signoff.csv`` is run 26's
record, and ``doc/ccm_routed.png`` its layout.

Trial 26a: the block grid registered with the frame settings
-------------------------------------------------------------

After the skew step, the last setup miss on run 25's database was ``u_stats.u_mac.a_op[6]`` from
``u_stats.frame_width[0]``: the frame width, less one, gives the last block column and the width of the
last block, and that subtraction lay between the settings register and the multiplier's operand. The
trial registered the last block column and row and the last block's width and height with the other
frame settings, from the shadow values (same cycle, same reset values: 59, 32, 33 and 24 for 1920 by
1080). The bench's twelve runs passed. Through global route at 6 threads (commit b1d0592 with the change,
uncommitted):

================================ =================== ========================
Figure                           Run 25              Trial 26a
================================ =================== ========================
setup at placement, slow         -1.16 ns (TNS -91)  -3.31 ns (TNS -367)
setup, last line of              -0.481 ns, 14       -0.425 ns, 15
repair_timing at global route
hold after global route repair   -0.086 ns           +0.050 ns
overflow, first global route     0                   0
overflow after the repairs       0                   18 markers, 1 track
                                                     each (GRT-0115)
setup, global route stage's      -0.51 ns (TNS -7)   -3.27 ns (TNS -176),
report (5_global_route.rpt)                          64 slew, 24 capacitance
================================ =================== ========================

The placement moved as a whole, as every synthesis change has done so far, and came out worse. The change
was first judged on the resizer's last line at global route, where the two are alike, and not taken,
since trial 26b closes ``a_op[6]`` in the ECO; the detailed route of the trial was stopped to free its
cores for trial 26c. That judgement read the wrong figure. After ``repair_timing`` the stage routes the
changed nets again (``global_route -end_incremental -allow_congestion``), and on this placement that
route ended with 18 one-track overflows (GRT-0115, in ``congestion.rpt``, which the incremental routes
write under the first route's name), where run 25's had none. The stage's own report then read -3.27
ns on a recovery path of the core reset, whose placement buffer ``sg13g2_buf_1`` drives 0.36 pF with a
2.3 ns slew on one of the nets in an overflowed tile. The register was nevertheless committed (533538e)
after trial 26c, and run 27 runs it; this table was corrected from the trial's logs after run 27's
preview showed the same figures.

Trial 26b: the skew step with the worst-pin list and a fallback cell, on run 25's ECO database
-----------------------------------------------------------------------------------------------

Two faults in the ECO's reading of the limits were found on the copy of run 25's ECO database:

- ``report_check_types -violators`` does not list an SRAM output 0.94 fF over its 64 fF limit at slow
  (``u_stats.u_wc.u_macro/A_DOUT[52]``, 64.94 fF), which the same command's list of the worst pins shows as
  VIOLATED, and which sign-off failed. The flow's own extraction gives the same 64.94 fF as sign-off's, so
  the "difference not traced" of run 25 was this reading, not the extraction. The same list also left out
  three buffers over the fanout limit of 8 (12, 10 and 9 loads), and the counts that the ECO's figures
  used (``sta::max_capacitance_violation_count``) missed them as well: on that database they read 1
  capacitance pin where the worst-pin list reads 3.
- ``a_op[6]`` missed setup by 0.085 ns and launched paths with 0.223 ns of slack, so only a clock delay
  between 0.135 and 0.173 ns met the step's 0.05 ns on both sides, and every delay cell is longer.

The step now reads the list of the 1,000 worst pins in fF and ps (``ccm_eco_violators`` in
``flow/eco_procs.tcl``), buffers slew and capacitance 2% inside their limits, and where no cell meets the
margin takes the one that leaves most on the worse side if that is positive. The step alone, rerun on
the copy of run 25's ECO database at 4 threads, taken through the flow's fill, finish and GDS commands
and judged by ``signoff run --only slack,electrical,clocks,routing,antenna``:

=========================== ============================ ============================ ============================
Check                       step of 93efb14              worst-pin list only          worst-pin list and fallback
=========================== ============================ ============================ ============================
step's own figures, before  -0.315 ns, 1 slew, 1 cap     -0.315 ns, 1 slew, 3 cap     -0.315 ns, 1 slew, 3 cap
step's own figures, after   -0.090 ns, 0 slew, 0 cap     -0.101 ns, 0 slew, 0 cap     +0.000 ns, 0 slew, 0 cap
sign-off setup, slow        -0.090 ns (``a_op[6]``),     -0.101 ns, ``a_op[6]`` only  +0.0004 ns
                            -0.005 ns
sign-off hold, fast         0.029 ns                     0.027 ns                     0.027 ns
sign-off electrical         ``A_DOUT[52]`` 64.94 fF      pass                         pass
clocks, routing, antennas   pass                         pass                         pass
=========================== ============================ ============================ ============================

``a_op[6]`` went behind ``sg13g2_dlygate4sd1_1``: setup 0.086 ns and launched paths 0.037 ns on the step's
estimate. The setup margin left at sign-off is 0.4 ps. DRC, LVS and the other checks were not run on
this database, and the ECO's rounds were not rerun with the new reading (trial 26c).

Trial 26c: the ECO's rounds with the worst-pin list, on run 25's routed database
---------------------------------------------------------------------------------

The ECO stage of commit 59f3ad0 (its rounds and the skew step, both with the worst-pin list) from run 25's
detailed-routed database (``5_2_detail.odb``, the same as run 26's), at 6 threads, then fill, finish, GDS
and ``signoff run --only slack,electrical,clocks,routing,antenna``::

    eco before: setup -0.612 ns, hold -0.093 ns, 43 slew and 37 capacitance violations
    eco round 1: 36 buffers for the slew, capacitance and fanout violations left
    eco after round 1: setup -0.407 ns, hold 0.032 ns, 1 slew and 0 capacitance violations
    eco after round 2: setup -0.341 ns, hold 0.032 ns, 0 slew and 0 capacitance violations
    eco after round 3: setup -0.615 ns, hold 0.032 ns, 0 slew and 0 capacitance violations
    eco skew, before: setup -0.341 ns, hold 0.032 ns, 0 slew and 0 capacitance violations
    skew: u_stats.u_mac.a_op[6]$_DFF_PN0_ u_stats.u_mac.a_op[9]$_DFF_PN0_ on clknet_2_3__leaf_u_stats.u_mac.a_clk,
      setup -0.225, launched 0.256: no delay cell fits, clock kept
    eco skew, after: setup -0.227 ns, hold 0.029 ns, 0 slew and 0 capacitance violations

The ECO kept round 2. The skew step put 11 ``partial`` registers and ``a_op[24]`` and ``a_op[18]`` behind
six delay cells; ``a_op[6]`` and ``a_op[9]`` kept their clock. Sign-off: setup -0.2266 ns at slow on 2
endpoints (0.315 ns in all), the worst again from ``u_stats.frame_width[0]`` to ``a_op[6]``; hold 0.029 ns;
slew, capacitance and fanout met; clocks, routing and antennas pass. With the electrical pins now read in
full, the rounds end without electrical misses, but where the ECO's routes leave ``a_op[6]`` depends on the
round, and its setup miss ranged from -0.085 to -0.225 ns. The path starts at a settings register whose
clock comes through the settings gate (2.61 ns at slow), and from its output the width's subtraction and
the block column compare take 2.7 ns (sign-off's setup report of the trial). The fault is in the logic, so the block grid
is now registered with the frame settings (trial 26a's change, commit 533538e); no full run has it yet.
