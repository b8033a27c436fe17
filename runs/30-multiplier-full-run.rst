Run 30: registered pass-row flags through sign-off, setup left in the statistics multiplier
===========================================================================================

Run 30 is ``make -k signoff NUM_CORES=8`` from a clean checkout of commit 44b6609 in an empty build
folder, started at 03:48 UTC on 2026-12-26 and ended after 154 min 39 s. It is the first full run with the
registered column and pass-row flags (c7abb38, ef63d6f), the clock tree buffers' own net names (82d8780),
the skew step's clock slew limit (9eaf8bb), the ECO's removal of buffer chains (454297c) and the reach
buffers behind clock gates (097d210).

The stages took: synthesis 26 s, floorplan 24 s, placement 295 s, clock tree 146 s, global route 694 s,
detailed route 1,500 s, ECO with its skew step 1,958 s, finish 133 s. In sign-off the kit's DRC deck took
3,874 s.

Stages
------

=====================  ======================  ======================  ======================
Stage                  Run 28 (0729878)        Run 29 (7c0b6e1)        Run 30 (44b6609)
=====================  ======================  ======================  ======================
placement              -3.31 ns, TNS -367      -2.79 ns, TNS -295      -2.16 ns, TNS -144.9
clock tree             +0.008 ns, hold 0.050   +0.051 ns, hold 0.050   +0.035 ns, hold 0.050
global route repair    stopped at -0.988 ns    stopped at -0.379 ns    stopped at -0.518 ns
global route report    -2.85 ns, TNS -87       -0.86 ns, TNS -10.9     -0.76 ns, TNS -36.65
ECO, before            \-                      -0.836 ns               -0.683 ns
ECO, kept round        -0.292 ns (round 1)     -1.905 ns (round 1)     -0.644 ns (round 1)
skew step              -0.303 ns, not kept     not reached             -0.653 ns, kept
sign-off               -0.292 ns               \-                      -0.653 ns
=====================  ======================  ======================  ======================

Global route had no overflow before or after its repairs, and no global route of the run took the clock
rule off a net (``make clock-ndr``: 230 clock nets keep it). The clock tree step's reach rule behind clock
gates found no register beyond 400 um on this placement. The detailed route ended with 0 violations.

The ECO
-------

The ECO read -0.683 ns on extraction before its rounds. Round 1 took out seven buffer chains that its
timing repair had strung, and its route converged. Round 2 stopped on the same router error as in run 29
and trial 29b::

    eco before: setup -0.683 ns, hold -0.016 ns, 40 slew, 43 capacitance and 2 fanout violations
    eco round 1: 7 buffer chains of 7, 13, 24, 14, 4, 5, 19 cells taken out
    [INFO RSZ-0026] Removed 87 buffers.
    eco after round 1: setup -0.644 ns, hold 0.050 ns, 0 slew, 2 capacitance and 0 fanout violations
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    eco round 2: the repairs stopped (GRT-0703); the rounds end, nothing of round 2 is kept

Round 2's timing repair had reached -0.127 ns on its estimate when it stopped, against -0.644 ns on the
extraction it started from. The skew step delayed seven register groups, took the two capacitance pins
away and was kept for that, at -0.653 ns setup and 0.034 ns hold. It did not move the six worst
``partial`` registers::

    skew: u_stats.u_mac.partial[41]$_DFF_PN0_/CLK at 214.2 ps of slew behind sg13g2_dlygate4sd3_1 on the estimate, over 150 ps
    skew: u_stats.u_mac.partial[41]$_DFF_PN0_ ... partial[37]$_DFF_PN0_ on clknet_leaf_220_clk_regs, setup -0.644, launched 4.879: no delay cell fits, clock kept
    eco skew, after: setup -0.653 ns, hold 0.034 ns, 0 slew, 0 capacitance and 0 fanout violations
    skew: 15 moved clock pins and delay cell inputs checked, 0 over 150 ps

Sign-off
--------

``signoff`` ended ``SIGNOFF FAIL ccm (not signed off): 26 passed; failed: electrical; open: slack``. The
electrical check failed only on its pending row: no electrical item failed, and ``signoff`` asks for a row
under which nothing fails to be removed. The run's pending list still keyed its rows on whole checks.

============================  ==========================================================================
Check                         Run 30
============================  ==========================================================================
setup, slow, func             -0.653 ns on 10 of 10,769 endpoints (4.62 ns in all), seven of them
                              ``u_stats.u_mac.partial`` registers; met at typical (2.926 ns), at fast
                              (3.729 ns) and in shift
hold                          met at every corner in both modes, worst 0.034 ns at fast
recovery, removal, output     met at every corner in both modes
setup and hold, pulse width
electrical                    pass: no slew, capacitance or fanout pin over at any corner (worst
                              capacitance ``u_stats.u_wc.u_macro/A_DOUT[59]`` 60.44 fF against 64 at
                              slow), port buffers met
clocks                        pass: clock pin slew at most 95.29 ps at typical, port registers within
                              0.303 ns of the mean arrival
DRC (kit's deck)              no marker (sign-off does not check metal density)
LVS, grid, IR, antennas,      pass
routing, equivalence, bench,
coverage, mutants, gates
synthesized cells             40,383
power                         24.68 mW
wire length                   3,493,420 um
============================  ==========================================================================

Sign-off's report names the worst paths of each group only. The ten endpoints were listed by
``report_checks -format end`` in the session of ``make routed-timing`` (the same database and
parasitics), run again by hand:

=============================================  ==================  ============================
Endpoint                                       Slack (ns)          Start
=============================================  ==================  ============================
``u_stats.u_mac.partial[41]``, ``[40]``,       -0.653 to -0.564    ``u_stats.u_mac.b_op[1]`` for
``[42]``, ``[39]``, ``[38]``, ``[37]``,                            the worst five
``[35]``
``u_ctrl.u_step_gate.u_cell/GATE``             -0.24               ``u_bist.bist_mode``
``u_stats.u_zt.u_macro/A_ADDR[1]``             -0.10               ``u_stats.step[4]``
``u_apply.u_fetch.offset_step[18]``            under 0.01          ``u_luma.s1_x[5]``
=============================================  ==================  ============================

The clock gate's check is clocked at 1.74 ns, at the gate's place high in the tree, and ``bist_mode``
launches at 2.84 ns from a leaf. The worst path runs from ``b_op[1]``, whose clock passes the operand clock gate
``u_stats.u_mac.u_b_gate`` and arrives at 2.859 ns, to ``partial[41]``, whose clock arrives at 2.250 ns. The
select reaches the Booth multiplexers 1.27 ns after the register's output, through an inverter and four
placement buffers (``place13726`` to ``place13723``), and the partial-product adder takes the rest::

     4   25.8301    0.1088    0.4279    3.2872 v u_stats.u_mac.b_op[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     3   34.6876    0.1419    0.4302    4.9915 v _66916_/X (sg13g2_mux2_2)
                    0.2277    0.0048   10.9374 v u_stats.u_mac.partial[41]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       -0.6528   slack (VIOLATED)

Post-route scripts
------------------

``make signoff`` ended with ``signoff: failed: signoff stage-margins``. ``make routed-timing`` read
-0.653 ns setup and 0.034 ns hold at fast, as sign-off did. ``make rc-correlation`` passed: every layer's
unit R and C within 0.7% of extraction, and the 100 worst setup paths at global route within 5.34% of the
detailed-routed database (mean -0.53%). ``make clock-ndr``, ``make clock-report`` and ``make handoff``
passed, and every bad case failed as it must. ``make stage-margins`` failed:

==============  ========  =====================  ========
Stage           Corner    Drift to sign-off      Margin
==============  ========  =====================  ========
placement       slow      setup -1.507 ns        0.76
placement       slow      hold -0.609 ns         0.58
clock tree      slow      setup +0.688 ns        0.05
clock tree      fast      setup -0.880 ns        0.05
global route    slow      setup -0.107 ns        0.05
global route    fast      hold -0.084 ns         0.05
==============  ========  =====================  ========

Pending rows
------------

After the run, ``signoff/pending`` keys the setup row on its item, ``setup/func/slow_1p08V_125C``, with
this run's figure. The electrical rows are removed, because no electrical item failed, and so are the rows
of ``make rc-correlation`` and ``make clock-ndr``, which passed. The row of ``make stage-margins`` carries
this run's drifts.

The run's tree was then moved to commit 82ef882, which holds those rows and changes no input of a flow
stage, and ``make -k signoff NUM_CORES=8`` was run in it again (77 min). Every stage reported ``inputs
unchanged``, so sign-off and the post-route scripts ran on the same databases::

    SIGNOFF OPEN ccm (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: failed: stage-margins

The slack and electrical figures are the ones above, and the post-route scripts gave the same results.

What was not done
-----------------

The difference between the ECO's estimate and the extraction in the multiplier, the router error that
stops round 2 in every run since run 29, and the gated operand clock's lateness at ``partial`` were not
worked on. The run's routed layout picture and ``runs/signoff.csv`` were not committed; the committed ones
are release 1.0's (run 26).
