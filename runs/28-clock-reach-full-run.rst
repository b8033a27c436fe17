Run 28: the clock tree's reach limit in a full run
==================================================

Run 28 is ``make -k signoff NUM_CORES=8`` from a clean checkout of commit 0729878 in an empty build
folder, started at 11:05 UTC on 2026-12-25. It is the first full run with the clock tree's reach limit and
the ECO's stop on a resizer error (352c585) and with the fixed ``make routed-timing`` (0729878). Its
netlist, placement, clock tree, global route and detailed route repeat trial 27a figure for figure.

The stages took: placement 385 s, clock tree 208 s, global route 913 s, detailed route 1,590 s, ECO and
skew step 5,951 s, finish 143 s; sign-off started at 13:45.

Clock tree
----------

Four registers in channel W had no fitting tree net within 400 um, and went behind two buffers of their
own::

    clock tree: u_stats.u_wc.read_done$_DFF_PN0_/CLK is 604 um round a macro from its driver, and the best net, clknet_6_12_0_clk_regs, 598 um away
    clock tree: 3 registers behind ccm_clock_reach_0 (sg13g2_buf_8, 0.194 ns) at (369, 217) on delaynet_14_clk
    clock tree: 1 registers behind ccm_clock_reach_1 (sg13g2_buf_8, 0.194 ns) at (424, 119) on clknet_5_4_0_clk_regs

The clock tree stage ended at +0.009 ns setup at slow and 0.050 ns hold at fast on placement parasitics.

Global route and its worst path
-------------------------------

The first global route had no overflow. The incremental routes after the repairs ended with the same 18
one-track overflow markers as run 27. The resizer's setup repair stopped at -0.988 ns on 149 endpoints,
and the stage's report read -2.85 ns (TNS -87; run 27: -3.27 ns, TNS -176) after the incremental route
and the antenna repair.

The worst path runs from the block column register ``u_stats.stats_bsr_addr[1]`` (the statistics unit's
``column``) through the column compares and the operand select decode of the sequencer to the operand
multiplexer and ``u_stats.u_mac.a_op[15]``. The column register drives the block-sum SRAM's address in the
west tower as well as the decode, so its output carries 0.45 pF with a 1.42 ns slew. The multiplexer
gathers SRAM read data from both towers and the north row, and the select signals cross the block twice:
``place13972`` at (1029, 295) um drives ``place13971`` at (395, 261), whose net of 0.56 pF ends with a 1.76 ns
slew, and ``place13870`` drives 0.43 pF back south. From the register's output to ``a_op[15]`` the path
takes 9.4 ns::

    Startpoint: u_stats.stats_bsr_addr[1]$_DFFE_PN0P_
    Endpoint: u_stats.u_mac.a_op[15]$_DFF_PN0_
         8    0.45    1.42    1.18    4.06 ^ u_stats.stats_bsr_addr[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
         6    0.56    0.69    0.46   10.24 ^ place13971/X (sg13g2_buf_4)
                      1.76    0.87   11.10 ^ _70322_/A (sg13g2_nand2_1)
                                     13.48   data arrival time
                                     -2.85   slack (VIOLATED)

Detailed route and ECO
----------------------

The detailed route ended at 0 violations. The ECO's rounds::

    eco before: setup -2.835 ns, hold -0.087 ns, 96 slew and 54 capacitance violations
    eco after round 1: setup -0.292 ns, hold 0.048 ns, 0 slew and 1 capacitance violations
    eco after round 2: setup -0.326 ns, hold 0.053 ns, 0 slew and 0 capacitance violations
    eco after round 3: setup -0.322 ns, hold 0.053 ns, 0 slew and 0 capacitance violations
    eco: round 3 gained nothing, no further round
    eco: the database of round 1 is kept, the best of the rounds

No round stopped on a resizer error, so the new stop was not exercised. Round 1's detailed route of its
696 changed nets took 28 minutes. The skew step found the misses that it cannot move. ``a_op[15]`` launches
paths with 0.054 ns, and the sequencer's own ``step`` and ``phase`` registers miss on both sides::

    skew: u_stats.u_mac.a_op[15]$_DFF_PN0_ on clknet_2_1__leaf_u_stats.u_mac.a_clk, setup -0.292, launched 0.054: no delay cell fits, clock kept
    skew: u_stats.step[1]$_DFFE_PN0P_ ... u_stats.step[2]$_DFFE_PN0P_ on clknet_leaf_240_clk_regs, setup -0.224, launched -0.160: no delay cell fits, clock kept
    skew: u_stats.step[0]$_DFFE_PN0P_ on clknet_leaf_239_clk_regs, setup -0.215, launched -0.100: no delay cell fits, clock kept
    eco skew, after: setup -0.303 ns, hold 0.043 ns, 0 slew and 0 capacitance violations
    skew: no gain on the extraction, the ECO's database stays

Sign-off
--------

``signoff`` ended ``SIGNOFF OPEN ccm (not signed off): 26 passed; open: slack, electrical``. The clock checks
pass: the four registers behind the new buffers are no longer over the limit, and the worst clock pin
slew is 140.61 ps at typical on ``u_stats.u_mac.partial[0]`` (run 27: 181.87 ps, three pins over 150).

============================  ==========================================================================
Check                         Run 28
============================  ==========================================================================
setup, slow, func             -0.292 ns on 21 of 10,703 endpoints (2.252 ns in all), ``u_stats.u_mac.a_op[15]``
                              from ``u_stats.stats_bsr_addr[5]``; met at typical (2.933 ns) and fast
                              (3.783 ns) and in shift (run 27: -0.0007 ns on 1)
hold                          met at every corner in both modes, worst 0.048 ns at fast
electrical                    one pin, ``fanout20869/X`` (an ECO buffer), 338.4 fF against 300 at slow,
                              304.0 at typical; slew and fanout met
clocks                        pass: clock pin slew at most 140.61 ps at typical, port registers within
                              0.298 ns of the mean arrival
DRC (kit's deck)              no marker (4,248 s; sign-off does not check metal density)
LVS, grid, IR, antennas,      pass; IR drop 0.04% (0.48 mV)
routing, equivalence, bench,
coverage, mutants, gates
synthesized cells             40,332 (41,250 placed)
power                         24.98 mW
wire length                   3,542,260 um
============================  ==========================================================================

``make signoff`` ended with ``signoff: failed: rc-correlation clock-ndr stage-margins`` after 239 min 54 s.
``make routed-timing`` read -0.292 ns setup and 0.048 ns hold at fast, as sign-off did, the first run with
the fixed script. ``make clock-report``, ``make handoff`` and every bad case passed, and no ECO failure
was written.

``make rc-correlation`` found every layer's unit R and C within 0.9% of extraction, and 2 of the 100 worst
setup paths beyond 10% (mean +1.43%, largest 10.30%, both on ``u_apply.u_fetch`` registers of bit 75).
Its table is ``flow/setup/rc_correlation.txt``.

``make clock-ndr`` failed: the router took the non-default rule off one clock net in the global-route
stage's antenna repair (``clknet_1_0_0_u_apply.u_cg1.capture_clk``), where the incremental routes left the
18 overflow markers. The route stage's antenna repair took it off ``clknet_2_0_1_clk_regs`` as well, which
the check did not read until this run; it reads the route stage's log now.

``make stage-margins``::

    stage  check  corner   stage_ns signoff_ns mode    drift_ns margin_ns  result
    place  setup  slow       -1.730     -0.292 func      -1.438     0.760  FAIL drift beyond margin
    place  hold   slow       -0.500      0.137 func      -0.637     0.580  FAIL drift beyond margin
    cts    setup  slow        0.009     -0.292 func      +0.301     0.050  FAIL drift beyond margin
    cts    setup  fast        2.860      3.783 func      -0.923     0.050  FAIL drift beyond margin
    cts    hold   slow        0.140      0.137 func      +0.003     0.050  pass
    cts    hold   fast        0.050      0.048 shift     +0.002     0.050  pass
    grt    setup  slow       -2.850     -0.292 func      -2.558     0.050  FAIL drift beyond margin
    grt    hold   fast       -0.150      0.048 shift     -0.198     0.050  FAIL drift beyond margin

The global-route drift is mostly the ECO's repair of the select paths above. Hold at the clock tree
drifted by 3 ps or less.

The ECO's choice of round
-------------------------

Round 1 was kept over round 2 because the rounds were ranked by setup first: round 2 had no capacitance
pin at 0.034 ns less setup, and the skew step, which buffered the pin, was dropped for 0.011 ns of setup.
Both databases fail setup at sign-off, and round 1's also fails on the pin. A pin beyond its slew or
capacitance limit is timed outside its Liberty tables, so the rounds and the skew step are now ranked by
their slew, capacitance and fanout violations first (commits 4fd3358 and 9734d44). Fanout is counted
without antenna diodes, as sign-off counts it: the timer's fanout list in run 28 named six pins over 8
that drove 2 to 5 loads and diodes for the rest.

Cause and next fix
------------------

.. image:: 28-routed.png

The routed block of run 28, drawn by ``make routed-picture`` (``scripts/layout_picture.py``) in the run,
with the colours of the README: the statistics unit (blue) lies thinly along channel W, the courtyard and
channel E, beside the SRAMs whose read data its operand multiplexer takes.

The worst misses left after the ECO are in the statistics unit's sequencer and its operand select: the
column register and ``step`` feed a decode of about 25 operand sources, and the decoded select must reach
multiplexer slices beside the SRAM read registers of both towers and the north row in the same cycle. In
run 27 the ECO's rounds kept gaining and ended at -0.037 ns before the skew step, with the multiply's
``partial`` registers as the worst; in run 28 round 1 was the best. The proposed fix is in the RTL: decode
the operand selects from the sequencer's next state and register them, so that only a register and the
multiplexer lie before ``a_op``, with each select taking the same value in the same cycle as now. Neither
the bench nor a run has it yet.

Trial 28a: the ECO's new order of rounds
----------------------------------------

Trial 28a ran ``flow/eco.tcl`` of commit 4fd3358 (rounds ranked by slew, capacitance and fanout
violations first, fanout still counted with antenna diodes) on a copy of run 28's detailed-routed
database, at 8 threads. Its first rounds repeat run 28's, figure for figure, with the fanout counts
added::

    eco before: setup -2.835 ns, hold -0.087 ns, 96 slew, 54 capacitance and 10 fanout violations
    eco after round 1: setup -0.292 ns, hold 0.048 ns, 0 slew, 1 capacitance and 6 fanout violations
    eco after round 2: setup -0.326 ns, hold 0.053 ns, 0 slew, 0 capacitance and 4 fanout violations
    eco after round 3: setup -0.322 ns, hold 0.053 ns, 0 slew, 0 capacitance and 2 fanout violations
    eco round 4: 46 nets changed by the repairs
    Signal 11 received

Because the fanout count went down, round 3 counted as a gain and round 4 ran, and OpenROAD crashed in
it (a segmentation fault after the repairs, before the route). In the flow the make rule then goes on
with the best round's database (round 3) and writes ``eco_failed.txt``, which fails ``make signoff``.
With the count of commit 9734d44, which leaves diodes out as sign-off does, every round here has no
fanout pin, round 3 gains nothing over round 2, and round 3 is kept without a fourth round; that follows
from the figures above and was not run. The trial then took round 3's database through the skew step,
fill, finish and ``signoff run --only slack,electrical,clocks``: the skew step's acceptance, which still counted diodes, took its database for one fanout pin fewer
although setup went from -0.322 to -0.344 ns::

    eco skew, before: setup -0.322 ns, hold 0.053 ns, 0 slew, 0 capacitance and 2 fanout violations
    eco skew, after: setup -0.344 ns, hold 0.021 ns, 0 slew, 0 capacitance and 1 fanout violations
    skew: the step's database is kept

Sign-off's timing groups on that database (with the pending list of 4fd3358): setup -0.344 ns on 8 of
10,703 endpoints (1.348 ns in all; run 28: 21 endpoints, 2.252 ns), again ``a_op[15]`` from the column
register; no slew, capacitance or fanout pin over its limit, so the electrical row had nothing under it;
hold 0.021 ns. ``clocks`` failed on one pin: the skew step had put ``u_bist_north.rdata[16]`` alone behind
a ``sg13g2_dlygate4sd1_1``, and its clock pin had 248.35 ps of slew at typical against 150. The skew step
does not check the clock slew of the registers it moves; that is a weakness of the step, found here,
and not yet fixed. DRC, LVS and the other groups were not run on the trial's database.

Not checked, and weaknesses found
---------------------------------

- The project's own reading of its extraction warns ``STA-1652`` on 571 nodes of 12 clock nets that
  carry the name of the buffer driving them (``ccm_sram_clk_0`` to ``_7``, ``ccm_clock_split_5379_0``
  and ``_1`` of ``flow/post_cts.tcl``, and the new ``ccm_clock_reach_0`` and ``_1``): the reader takes a
  node such as ``ccm_clock_reach_0:18`` for a pin of the instance of that name, so those nodes are read
  without their parasitics. ``make rc-correlation`` times data paths from the clock pin and does not
  use them, but the ECO and ``make clock-report`` read the same extraction. Sign-off's timing log has no
  such warning. The fix is to give those nets names of their own; it changes the clock tree stage and
  has not been run.
- ``make clock-ndr`` did not read the route stage's log before this run, so the runs before it were not
  checked for a rule taken off there.
- The ECO's new order of rounds has been tried only by reasoning on this run's figures and, for the
  counting, on its final database; trial 28a (above) reran the ECO with the first of the two commits,
  whose fanout count still took in antenna diodes.
- The skew step moves a register's clock without checking that register's clock pin slew (trial 28a).
