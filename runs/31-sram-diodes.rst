Run 31: antenna diodes at the SRAMs and the strict antenna check, with trial 32
===============================================================================

On the GDS of commit 16e6e7c, a strict copy of the kit's antenna deck, in which a driver or a diode
protects a gate only from the metal that joins it, read four SRAM input nets over the technology LEF's
ratio of 200 (``u_apply.u_cg1.u_macro/A_BIST_ADDR[5]``, ``[4]`` and ``[0]`` at 257, 225 and 223, and
``u_stats.u_wc.u_macro/A_ADDR[0]`` at 227, all on Metal4). ``signoff`` and the kit's own deck pass them.
Run 31 is the first full run with a diode beside each SRAM input and beside each cell input that an SRAM
output drives (``flow/sram_diodes.tcl``, in the global-route stage and each ECO round), and with the
strict check as ``make antenna-strict``.

Run 31 was built in a clean clone of 16e6e7c with ``make cts NUM_CORES=8`` (synthesis 25 s, floorplan
24 s, placement 273 s, clock tree 142 s; no input of these stages changed after 16e6e7c). The tree was
then moved to commit bb06c14 and ``make -k signoff NUM_CORES=6`` was run in it, which took 177 min 54 s:
global route 595 s, detailed route 2,385 s, ECO with its skew step 2,951 s, finish 137 s, and in sign-off
the kit's DRC deck 3,941 s. The strict antenna check ran beside sign-off and took 10 min. The flow files
of the commit that lands this record differ from bb06c14's only in the comment at the head of
``flow/sram_diodes.tcl``; since stages rerun on any change of their inputs' content, a build of it runs
global route and the stages after it again.

Diodes
------

The global-route stage added 2,514 diodes before its first route (2,050 at SRAM inputs, 464 at the
loads of SRAM outputs) and 85 after its repairs, and the ECO's round 1 added 146, each for a pin that a
repair had put on a new net. The diodes stand where the detailed placer could legalize them, since the
rows in front of the pins were full. Distance from each diode to the pin it serves, in the final
database:

=====================  =====  ======  ========  ========  ========  =======
Diodes at              < 5    5-12    12-16     16-20     20-40     >= 40
=====================  =====  ======  ========  ========  ========  =======
SRAM inputs (2,202)    0      423     907       252       347       273
SRAM output loads      375    79      12        12        26        39
=====================  =====  ======  ========  ========  ========  =======

The strict check passed on the run's GDS (``build/checks/antenna/antenna_strict.txt``)::

    stands gate at ccm (387.07, 134.66): 202.7 from Metal4 on, against 200
    ... (six gates at 202.7 in all)
    stands gate at ccm (1278.05, 169.14): 200.5 from Metal3 on, against 200
    ... (three gates at 200.5 in all)
    antenna_strict: 9 gates over 200, 0 of them over 220; 0 markers of other rules
    antenna_strict: PASS

No gate of an SRAM is listed. The six gates at 202.7 lie in the flip-flop ``u_bist_west.rdata[46]`` and
the three at 200.5 in the buffer ``sram_branch_254`` (input net ``port_din[21]``), found by their places
in the routed database. ``signoff``'s antenna check passed (0 nets break an antenna rule).

Stages
------

=====================  ======================  ======================
Stage                  Run 30 (44b6609)        Run 31 (bb06c14)
=====================  ======================  ======================
placement              -2.16 ns, TNS -144.9    -2.155 ns, TNS -144.9
clock tree             +0.035 ns, hold 0.050   +0.051 ns, hold 0.050
global route report    -0.76 ns, TNS -36.65    -1.32 ns, TNS -45.94
ECO, before            -0.683 ns               -1.305 ns, hold -0.041
ECO, kept round        -0.644 ns (round 1)     -1.213 ns (round 1)
skew step              -0.653 ns, kept         -1.219 ns, kept
sign-off               -0.653 ns               -1.219 ns
=====================  ======================  ======================

Global route found no overflow before its repairs. The detailed route ended with 0 violations, and so
did the ECO's route. The ECO's round 2 stopped on ``GRT-0703``, as in every run since run 29, and round
1 was kept. Setup at global route is 0.56 ns worse than in run 30, from a placement and a tree whose figures are
within 0.02 ns of run 30's, and the ECO did not win it back. The worst path, ``u_stats.u_mac.b_op[0]`` to ``partial[41]``, has no
diode on any of its nets, clock nets included (read from the routed database), so the diodes' load is
not on it; the legalization of 2,514 diodes and the repairs after it changed the placement and the
repairs' choices. That was not traced further.

Sign-off
--------

``signoff`` ended ``SIGNOFF OPEN ccm (not signed off): 27 passed; open: slack``.

============================  ==========================================================================
Check                         Run 31
============================  ==========================================================================
setup, slow, func             -1.219 ns on 12 of 10,769 endpoints (10.64 ns in all); met at typical
                              (2.609 ns), at fast (3.708 ns) and in shift
hold                          met at every corner in both modes, worst 0.045 ns at fast
electrical                    pass: no slew, capacitance or fanout pin over at any corner (worst
                              capacitance ``u_apply.u_cg1.u_macro/A_DOUT[35]`` 61.07 fF against 64 at
                              slow, worst slew ``u_luma.u_bsr.u_macro/A_BIST_DIN[31]`` 0.566 ns against
                              0.595 ns)
clocks                        pass: clock pin slew at most 112.33 ps at typical, port registers within
                              0.364 ns of the mean arrival
DRC (kit's deck)              no marker
LVS, grid, IR, antennas,      pass; IR drop 0.046%
routing, equivalence, bench,
coverage, mutants, gates
placed cells, cell area       43,830 cells, 679,707 um2 (run 30: 657,486 um2)
power                         24.76 mW
wire length                   3,572,746 um
============================  ==========================================================================

The twelve endpoints, by ``report_checks -format end`` on the routed database with sign-off's
parasitics, in the session set-up of ``make routed-timing``:

=============================================  ==================  ============================
Endpoint                                       Slack (ns)          Start of the worst path
=============================================  ==================  ============================
``u_stats.u_mac.partial[41]``, ``[40]``,       -1.22 to -0.34      ``u_stats.u_mac.b_op[0]``
``[39]``, ``[42]``, ``[37]``, ``[35]``,                            for the worst
``[38]``, ``[34]``, ``[36]``, ``[33]``
``u_ctrl.u_step_gate.u_cell/GATE``             -0.30
``u_bist_north.rdata[57]``                     -0.01
=============================================  ==================  ============================

The skew step kept the clock of every ``partial`` register that misses: no delay cell fitted, since the
paths that they launch would then miss.

Post-route scripts
------------------

``make signoff`` ended with ``signoff: failed: stage-margins``. ``make routed-timing`` read -1.219 ns
setup and 0.045 ns hold at fast, as sign-off did. ``make rc-correlation`` passed: every layer's unit R
and C within 1.2% of extraction, the 100 worst setup paths within 5.45% (mean -0.49%). ``make
clock-ndr`` (230 clock nets keep the rule), ``make clock-report``, ``make handoff`` and ``make
antenna-strict`` passed, and every bad case failed as it must, ``make antenna-strict-bad`` among them.
``make stage-margins`` failed:

==============  ========  =====================  ========
Stage           Corner    Drift to sign-off      Margin
==============  ========  =====================  ========
placement       slow      setup -0.941 ns        0.76
placement       slow      hold -0.593 ns         0.58
clock tree      slow      setup +1.254 ns        0.05
clock tree      fast      setup -0.860 ns        0.05
global route    slow      setup -0.101 ns        0.05
global route    fast      hold -0.105 ns         0.05
==============  ========  =====================  ========

Run 33: the same flow at 8 threads
----------------------------------

Run 33 is ``make -k signoff NUM_CORES=8`` in a clean clone of ac4c747, whose flow files are bb06c14's.
The stages took: synthesis 28 s, floorplan 25 s, placement 304 s, clock tree 159 s, global route 668 s,
detailed route 2,117 s, ECO with its skew step 2,866 s, finish 159 s, and in sign-off the kit's DRC deck
4,286 s. It gave run 31's figures at every stage that both print: placement -2.155 ns, clock tree
+0.051 ns, 2,514, 85 and 146 diodes, the ECO at -1.305 ns before its rounds and -1.213 ns after round 1,
the skew step at -1.219 ns. ``signoff`` ended ``SIGNOFF OPEN ccm (not signed off): 27 passed; open:
slack``, with -1.2193 ns on 12 of 10,769 endpoints (10.64 ns in all), and the strict antenna check
passed with the same nine gates. Its post-route scripts were still running when this record was
written, and their results are not recorded here.

Trial 32: diodes fixed at the floorplan
---------------------------------------

Trial 32 put each SRAM input's diode in at the floorplan, after the grid, fixed on the free sites of the
nearest row outside the pin edge, nearest the pin (1,947 of 2,034 within 16 um), and the global-route
stage then added the rest. Its first attempt (7f50047) stopped in the clock tree step: the tree
builder's latency balancing ended on a segmentation fault, after ``ODB-0047`` on a diode in an SRAM's
clock net. Clock pins were then left to the global-route stage (7319364). That attempt showed that
placement's buffers and the branch step had put 1,129 of the pins on new nets, away from their diodes,
and was stopped; from 56b7a4b the step moves such a diode to its pin's net. The complete attempt
(56b7a4b, ``make -k signoff NUM_CORES=8`` in a clean clone) gave:

=====================  ==============================================
Stage                  Trial 32 (56b7a4b)
=====================  ==============================================
placement              -2.20 ns, TNS -305.0
clock tree             +0.036 ns, hold 0.050
global route           35 overflow markers at the east end of channel W, by its mouth, before the
                       repairs; -3.82 ns, TNS -69.12 after them, on a BIST read-back path
                       (``u_bist.bist_rd_sel[0]`` to ``u_bist_north.rdata[62]``)
ECO, before            -4.037 ns, hold -0.007, 101 slew and 67 capacitance violations
ECO round 1            -0.898 ns, hold 0.006
ECO round 2            segmentation fault after its repairs, 234 changed nets; round 1 went on
skew step              -0.901 ns, hold -0.023 ns on its extraction
strict antenna check   pass, two gates at 200.2
=====================  ==============================================

Its sign-off was stopped before it ended. The ECO's crash fails ``make signoff``, and the overflow came
with the fixed diodes, so the flow keeps run 31's way.

What was not done
-----------------

Run 31's setup loss against run 30 was not traced to a cause. The ECO's round 2 error, the estimate's
gap to extraction in the multiplier and the gated operand clock's lateness at ``partial`` were not
worked on. The routed picture of run 31 is ``runs/31-routed.png``; ``doc/ccm_routed.png`` and
``runs/signoff.csv`` are still release 1.0's (run 26).
