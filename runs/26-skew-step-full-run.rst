Run 26: the clock skew step in a full run, and the ECO's reading of the electrical limits
=========================================================================================

Run 26 is ``make -k signoff NUM_CORES=8`` from a clean checkout of commit b1d0592 in a fresh build folder,
started at 01:55 UTC, the first full run with the ECO's clock skew step (``flow/eco_skew.tcl``, 93efb14).
Its figures are added below when it ends. The trials beside it used the other cores.

Trial 26a: the block grid registered with the frame settings
-------------------------------------------------------------

After the skew step, the last setup miss on run 25's database was ``u_stats.u_mac.a_op[6]`` from
``u_stats.frame_width[0]``: the frame width, less one, gives the last block column and the width of the
last block, and that subtraction lay between the settings register and the multiplier's operand. The
trial registered the last block column and row and the last block's width and height with the other
frame settings, from the shadow values (same cycle, same reset values: 59, 32, 33 and 24 for 1920 by
1080). The bench's twelve runs passed. Through global route at 6 threads (commit b1d0592 with the change,
uncommitted):

=============================== ================== ==================
Figure                          Run 25             Trial 26a
=============================== ================== ==================
setup at placement, slow        -1.16 ns (TNS -91) -3.31 ns (TNS -367)
setup after global route repair -0.481 ns, 14      -0.425 ns, 15
hold after global route repair  -0.086 ns          +0.050 ns
overflow after global route     0                  0
=============================== ================== ==================

The placement moved as a whole, as every synthesis change has done so far, and came out worse; at global
route the two are alike, and every miss is again in the multiply-accumulate's stage 1. The change was not
taken: it gains nothing measurable at global route, and trial 26b closes ``a_op[6]`` in the ECO. The
detailed route of the trial was stopped to free its cores for trial 26c.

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
