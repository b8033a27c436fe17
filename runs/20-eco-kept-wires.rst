Run 20: the fitted RC table, the clock-net split and an ECO that routes only its changes
========================================================================================

``make -k signoff NUM_CORES=8`` from a clean checkout of commit 00305ee in a fresh build folder, started at
02:39 UTC. Its stages from synthesis to detailed routing ran at 00305ee: the first full pass with the RC
table fitted to run 18 (``flow/setup/layer_rc.txt``, 26b52a1) and the split of clock nets over the fanout
limit (``flow/post_cts.tcl``, 8bb9a5f). Before its ECO stage began, the checkout was moved to commit
ca17708, which changes only ``flow/eco.tcl`` and the flow set-up's text (no input of the earlier stages).
That ECO stopped in its hold repair (below); the ``make`` was stopped in its final report, the checkout
moved to 8c2c75a (again ``flow/eco.tcl`` only), and ``make -k signoff NUM_CORES=8`` was started again in
the same checkout at 03:55. Every stage to detailed routing was found up to date by its input digests;
the ECO stage and every later stage ran at 8c2c75a.

Figures
-------

============================== =====================================================================
Stage                          Result (run 18 for comparison)
============================== =====================================================================
placement                      setup WNS -2.99 ns, TNS -440 ns at slow with ideal clocks, on the
                               fitted RC table (run 18, platform table: -1.58, -84.35)
clock tree and its repair      setup -0.069 ns at slow, 2.710 ns at fast; hold 0.167 ns at slow,
                               0.050 ns at fast (0.059, 2.716; 0.141, 0.050); ``clk`` arrival spread
                               0.365 ns at slow; SRAM clock pins 0.55 to 0.80 ns ahead at slow and
                               0.24 to 0.35 ns at fast; ``clknet_0_hclk_regs``'s 16 loads split into
                               2 groups of 8
global route                   no overflow before the repairs; the router took the rule off one
                               clock net in the first route and two more in the repairs' routes
                               (``GRT-0273``: ``clknet_2_3_1_clk_regs``,
                               ``clknet_1_1_0_u_apply.u_cg0.capture_clk``,
                               ``clknet_1_1_1_u_stats.u_wc.capture_clk``), so ``make clock-ndr``
                               fails; after design, timing and antenna repair (124 + 121 buffers,
                               254 resized, 10 hold buffers, 135 jumpers, 258 diodes) setup WNS
                               -2.76 ns and TNS -61.6 ns in the stage's report (-1.53, -14.65); the
                               resizer had ended its setup repair at -0.997 ns
detailed route                 violations after each round: 16,704, 3,770, 4,106, 224, 68, 35, 34, 22,
                               22, 1, 1, 0; two antenna rounds, each routed to 0; wire 3.72 m; 40
                               minutes
ECO at ca17708, stopped        before: setup -3.222 ns, hold -0.785 ns, 132 slew and 48 capacitance
                               violations on extracted parasitics; with parasitics estimated from the
                               global routes the resizer routed its changed nets again during the
                               hold repair and stopped on ``GRT-0232 Routing congestion too high``;
                               the stage's fallback went on without the ECO
ECO at 8c2c75a                 the same figures before; 108 buffers and 40 resized for slew and
                               capacitance, 25 buffers and 36 resized for setup (the resizer's own
                               figure +0.017 ns), 2 hold buffers (hold left at -0.384 ns on a scan
                               enable pin, RSZ-0064); 42,249 unchanged cells locked, 1,135 nets routed
                               again beside the kept wires: 12,928, 3,510, 3,361, 451, 254, 217, 215,
                               215, 146, 98, 15, 14, 14, 2, 2, 2, 1 (16 rounds, one short left); two
                               antenna rounds ended at 2 shorts on one net; after, on extraction:
                               setup -1.553 ns, hold -0.083 ns, 21 slew and 3 capacitance
                               violations; 54 minutes
============================== =====================================================================

Sign-off
--------

``signoff run signoff/ccm.toml -j 12 --record`` inside ``make signoff``, on the GDS and final database after
the ECO. The misses at slow in ``func``::

    fail setup/func/slow_1p08V_125C: -2.1673 ns (at least 0), u_luma.s1_x[4]$_DFFE_PN0P_/Q to u_luma.access_data[19]$_DFF_PN0_/D; 104 of 10709 endpoints miss, by 51.81 ns in all
    fail hold/func/fast_1p32V_m40C: -0.011183 ns (at least 0), u_stats.luma_new[3]$_DFF_PN0_/Q to u_stats.u_gg.u_macro/A_DIN[3]; 1 of 10647 endpoints miss
    fail slew/func/slow_1p08V_125C: 41 pins over; worst u_stats.u_wc.u_macro/A_ADDR[5] 1.005 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 22 pins over; worst _59858_/Y 345.3 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst load_slew13971/X 15 (at most 8), load_slew13973/X 15 (at most 8)
    fail nets: 1 nets break an antenna rule: gg_bist_rdata[5] on Metal2 at hold16335/A (ratio 214.43, at most 200.00)
    fail port_skew/func/slow_1p08V_125C/clk: 0.55212 ns (at most 0.5), u_stats.frame_step_x[0]$_DFF_PN0_/CLK at 2.907, mean 2.355; 3 of 289 port registers over
    fail slew/func/typ_1p20V_25C (clocks): 300.64 ps (at most 150), u_stats.u_gg.read_done$_DFF_PN0_/CLK; 2 of 4435 pins over

======================= ========================= =========================
Corner                  Setup, func (ns)          Hold, func (ns)
======================= ========================= =========================
slow                    -2.167 (104 endpoints)    0.153
typical                 2.168                     0.102
fast                    3.648                     -0.011 (1 endpoint)
======================= ========================= =========================

Setup in ``shift`` is met at every corner (5.866 ns at slow); hold in ``shift`` has the same miss at fast.
The setup misses by group of endpoints, with the worst of each: statistics multiply-accumulate 46 (-0.61
ns), north BIST read-back bus 16 (-1.11 ns), apply unit 16 (fetch difference -0.70 ns), luma access 12
(-2.17 ns) and column sum 3 (-0.57 ns), and a few SRAM enables and clock-gate enables. Every slew miss is
on an SRAM input at the end of a long wire (the BIST inputs of ``u_bsr`` and ``u_gg`` and two address
pins). The two fanout misses are buffers that global route's repair put on the coefficient SRAMs' bit-mask
nets, each driving 15 macro pins; the flow's repair does not count macro pins against the fanout limit.
Routing, LVS, the power grid and IR drop pass. The kit's DRC deck finds no marker (86 minutes; its note says
that metal density was not checked). The verdict is ``SIGNOFF FAIL``: antenna fails, and slack, clocks and
electrical stay open under their pending rows. ``runs/signoff.csv`` holds this run's figures.

The project's scripts
---------------------

The post-route part of ``make signoff`` ran on the same final database:

==================================== ===================================================================
Script                               Result
==================================== ===================================================================
``make routed-timing``               ran; with the flow's constraints (scan enable free) setup -2.167 ns
                                     at slow; ``clk`` register sinks from 2.042 to 3.578 ns at slow
                                     (spread 1.536 ns, 0.365 ns at the clock tree on placement
                                     parasitics); SRAM clock pins 0.78 to 0.91 ns ahead at slow
``make clock-report``                PASS; ``clk`` registers 1.970 to 3.366 ns at slow (mean 2.262), the
                                     latest being ``u_gg``'s 64 read-data registers behind its capture
                                     gate, at 3.75 ns on sign-off's parasitics, as in run 18
``make rc-correlation``              FAIL on the final database: every layer's unit R and C within 3.3%
                                     of extraction, but 23 of the 100 worst paths were not found after
                                     the ECO and 64 of the other 77 were beyond 10% (mean +22%), since
                                     the ECO had repaired them. Run by hand with the same script on the
                                     detailed-routed database before the ECO (same cells and nets as
                                     global route): PASS, 100 paths, mean error -1.27%, largest 7.45%.
                                     ``mk/post_route.mk`` reads that database from commit 199f2cd
``make stage-margins``               FAIL, as expected with the margins unset (table below)
``make handoff`` and read-back       PASS: every view built from this run's final database and read
                                     back; the bad cases failed as they must
==================================== ===================================================================

Drift of the worst slack from each stage's own report to sign-off (``scripts/stage_margins.py``):

============ ====== ======= ========== ========== =======
Stage        Check  Corner  Stage (ns) Sign-off   Drift
============ ====== ======= ========== ========== =======
placement    setup  slow    -2.060     -2.167     +0.107
placement    hold   slow    -0.490     0.153      -0.643
clock tree   setup  slow    -0.069     -2.167     +2.098
clock tree   setup  fast    2.710      3.648      -0.938
clock tree   hold   slow    0.167      0.153      +0.014
clock tree   hold   fast    0.050      -0.011     +0.061
global route setup  slow    -2.760     -2.167     -0.593
global route hold   fast    -0.990     -0.011     -0.979
============ ====== ======= ========== ========== =======

The setup drift from the clock tree, 2.1 ns, is mostly the routed clock spread: the tree is balanced on
placement parasitics to 0.365 ns at slow and spreads to 1.5 ns once routed. A repair margin of that size
would not converge (``runs/18``); the margins stay unset until the routed spread is near the estimated one.

A mistaken hand run of ``make rc-correlation`` with the database names on make's command line, after
sign-off had ended, changed every stage's input digest and started synthesis again in run 20's build
folder. It was stopped within a minute, but it had deleted that folder's synthesis results. Nothing of
this record came from that folder afterwards except the scripts' logs already written.

The worst path
--------------

The luma access word is the sum of the column sum (``column_acc`` or nothing, plus the pixel's luma) and
the previous block sum, two adders in series after the column-start compare on ``s1_x``. The path is 35
cells deep. Synthesized alone, the luma unit's worst arrival at ``access_data`` is 4.3 ns at slow without
wires; routed, the data path takes 9.3 ns. Its launch register's clock comes through the stage-1 clock
gate, which the tree builder hung off the ``clk`` net's own tree behind two of its delay buffers
(``delaybuf_12_clk``, ``delaybuf_13_clk``), so it arrives at 3.02 ns. The capture register's clock comes
through the access gate on the register tree and arrives at 2.04 ns, so 0.98 ns of the miss is skew. A
carry-save form of the two additions, with a correction of the top five bits by the column adder's carry,
was written and proven equal to the present expression by Yosys (``sat -prove`` and ``equiv_induct``, and
seen to fail with the correction taken out), and the bench passed with it; but the flow's synthesis maps
every adder to a ripple chain, so the depth stayed at 34 cells and the unrouted arrival rose from 4.30 to
4.49 ns. It was not merged.

ECO trials on run 18's database
-------------------------------

Each trial ran ``flow/eco.tcl`` of the named state in a scratch checkout holding run 18's
``5_2_detail.odb``, at 4 threads, with the route stage's settings.

===================================== ====================================================================
Trial                                 Result
===================================== ====================================================================
400 nets' wires taken out, routed     no ``DRT-1010``; 1,996, 1,396, 15, 0 violations; 6 minutes; the
again beside the kept wires           kept wires, read in a session without extraction, are routable
ed2b303: extraction in a process of   the same figures before as run 18's ECO (-3.206 ns, -0.015 ns, 111,
its own, unchanged cells locked, the  80); 58 buffers and 42 resized for slew and capacitance, 93 resized
changed nets routed beside the rest   for setup, 76 hold buffers; 633 nets routed again: 7,113, 2,469,
                                      2,277, 212, 17, 2, ... 0 in 13 rounds; after: setup -0.201 ns, hold
                                      0.045 ns, 54 slew and 32 capacitance; about 45 minutes (run 18's
                                      whole-block ECO route: 68 violations after 16 rounds and 2.5 hours)
the same ECO again on that result     50 nets changed (9 buffers, 5 resized, 5 hold buffers), routed to 0;
(a second round)                      after: setup -0.142 ns, hold 0.050 ns, 41 slew and 34 capacitance
3e8e5e7: no estimate, two rounds,     round 1 as ed2b303 (-0.201 ns); round 2: 50 nets, routed to 0;
re-route of nets with violations,     after: setup -0.174 ns, hold 0.051 ns, 41 slew and 34
four antenna rounds                   capacitance; 76 minutes beside other runs
placement estimates under the         573 nets; after: setup -1.287 ns, hold 0.042 ns, 43 slew and 34
extraction (8c2c75a)                  capacitance; the worst path is the north BIST read-back select with
                                      an ``inv_2`` on 397 fF and ``buf_1`` cells on 140 to 230 fF
===================================== ====================================================================

The ECO of 3e8e5e7 was also run on run 20's detailed-routed database (6 threads, beside other runs). Its
first round inserted 102 buffers for slew and capacitance, resized 40 cells for setup and inserted 335
hold buffers, where run 20's own ECO with placement estimates inserted 2; after its route it stood at
setup -2.982 ns, hold -0.055 ns, 65 slew and 9 capacitance violations, worse than run 20's own ECO (-1.553
ns). Its worst path is the luma access word again, with an ``xor2_1`` and an ``a21o_2`` now driving 154
and 153 fF. So neither way of estimating the changed nets holds on both databases: on run 18's the
estimate cost 1.1 ns, on run 20's leaving it out cost 1.4 ns. The second round (188 changed nets) stopped
when global route wrote its congestion markers into a reports folder that the scratch checkout lacked
(``ODB-0269``), so it gave no figure.

On run 20's ECO result, the two nets that the router's last report names (``u_bist_west.picked[11]`` and
``_28064_``) were taken out and routed again beside the rest: 726, 723, 723, 14, 0 violations in 5 rounds.

Trial 21: clock taps that go round the towers
---------------------------------------------

In run 20's final database, ``delaybuf_12_clk`` at (452, 423) um, above the west tower, fed
``ccm_sram_clk_3``, the clock buffer of ``u_gg`` at (388, 86) um in channel W, and ``delaybuf_13_clk``
fed ``u_gg``'s capture gate at (441, 154) um. Both wires must go round ``u_bsr`` and ``u_wc``, since no
layer crosses the strips upright. From each driver's output to the output of the cell behind the wire
took 1.30 and 0.92 ns at slow. ``flow/post_cts.tcl`` chose the SRAM buffer's tap, and the tree builder
or the same script's gate pass the gate's, by estimates that run straight across the strips.
From commit c2d8074, a tap whose wire must go round a macro is ranked down by 1 ps for each um of the
detour, and a gate whose wire does so is moved to another tap. A clean checkout of ef63afb with the file
as committed in c2d8074 was run with ``make groute NUM_CORES=8`` and compared with run 20's global-route
database by the same script (global routes as parasitics, slow corner):

=================================== ============ ============
Figure                              Run 20       Trial 21
=================================== ============ ============
worst setup slack                   -2.756 ns    -0.941 ns
setup TNS, stage report             -61.6 ns     -10.6 ns
``clk`` registers, mean and max     2.563, 3.998 2.566, 3.700
``u_gg`` read-data registers        3.656        2.989
luma stage-1 registers              3.060        2.375
``u_gg`` SRAM clock pin             3.253        2.109
SRAM clock pins, range              1.67 to 3.25 1.69 to 2.11
overflow markers after the repairs  56           4
clock nets losing their rule        3            1
=================================== ============ ============

At the clock tree (placement parasitics) the trial gave setup 0.013 ns and hold 0.105 and 0.050 ns, with
a ``clk`` spread of 0.492 ns. ``make route NUM_CORES=8`` then routed it to no violation in 26 minutes
(15,487, 3,759, 3,683, 170, 6, 0, and two antenna rounds). On the flow's extraction of each detailed-routed
database before the ECO, by the same script:

=================================== ============ ============
Figure                              Run 20       Trial 21
=================================== ============ ============
worst setup slack                   -3.222 ns    -1.153 ns
``clk`` registers, min and max      2.065, 3.616 2.108, 3.242
``u_gg`` read-data registers        3.572        2.739
luma stage-1 registers              2.909        2.192
``u_gg`` SRAM clock pin             3.049        1.946
=================================== ============ ============

The trial's ECO, fill and sign-off were not run.

What follows
------------

The ECO in the flow from commit 3e8e5e7 has no parasitic estimate (the placement estimate cost 1.1 ns on
run 18's database), runs up to two rounds, gives the route beside the kept wires 32 rounds, routes the
nets that the router's last report names again, and has four antenna rounds. It has not been through a
full pass. How the ECO should estimate the nets that it changes is still open: each way lost over a
nanosecond on one of the two databases.

The largest cause in run 20 was the routed clock spread of 1.5 ns at slow, against 0.365 ns at the clock
tree, from tree wires round the west tower (trial 21). The next full pass, with the taps of trial 21 and
the ECO of 3e8e5e7, is to show what is left. Then come the SRAM inputs at the end of long wires and the
bit-mask nets whose buffers drive 15 macro pins.
