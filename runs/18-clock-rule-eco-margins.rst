Run 18: the clock tree's non-default rule and the ECO's margins, to sign-off
============================================================================

``make -k signoff NUM_CORES=8`` from a clean checkout of commit 6f80cfc in a fresh build folder on a new
machine, started at 20:58 UTC. Its stages from synthesis to detailed routing ran at 6f80cfc, which builds
the clock tree with the tree builder's non-default rule (trial 17n) and adds ``make clock-ndr``. At 21:32,
during detailed routing and before the ECO stage began, the checkout was moved to commit 8a61d5b, which
changes only ``flow/eco.tcl`` (no input of the earlier stages): the ECO repairs hold with a margin of
0.05 ns and slew and capacitance 20% inside their limits. The ECO stage and every later stage ran at
8a61d5b in the same ``make`` (the ECO's log shows ``repair_timing -setup_margin 0.0 -hold_margin 0.05``).
The ECO was stopped before its end (below), so fill, GDS and sign-off ran on the detailed-routed
database without the ECO.

Figures
-------

============================== =====================================================================
Stage                          Result (run 17 for comparison)
============================== =====================================================================
synthesis to placement         as run 17: setup WNS -1.58 ns, TNS -84.35 ns at slow with ideal clocks
clock tree and its repair      as run 17: setup 0.059 ns at slow, 2.716 ns at fast; hold 0.141 ns at
                               slow, 0.050 ns at fast; ``clk`` arrival spread 0.298 ns at slow; SRAM
                               clock pins 0.66 to 0.83 ns ahead at slow and 0.29 to 0.36 ns at fast
global route                   no overflow before the repairs; 222 clock nets with the rule before and
                               after (``make clock-ndr`` on this log: PASS); after design, timing and
                               antenna repair (123 + 89 buffers, 197 resized, 30 hold buffers, 107
                               jumpers) setup -1.53 ns, TNS -14.65 ns (-1.68, -48.4)
detailed route                 violations after each round: 15,914, 3,780, 3,460, 283, 83, 32, 21, 21,
                               0; antenna round: 26 nets, re-routed 742, 81, 56, 0; wire 3.60 m
ECO, before                    setup -3.21 ns, hold -0.015 ns, 111 slew and 80 capacitance violations on
                               extracted parasitics (-2.97, -0.055, 145, 97)
ECO repairs                    42 cells resized and 58 buffers in 309 nets for slew and capacitance
                               (20% inside the limits); 93 cells resized for setup, which the resizer
                               ended at +0.003 ns on the extraction before its route; 76 hold buffers
                               (0.05 ns margin); 1,605 nets changed; the incremental global route took
                               the rule off two clock nets (``GRT-0273``: ``clknet_0_u_luma.row_clk``,
                               ``clknet_2_0_1_clk_regs``)
ECO route                      all 39,843 signal wires taken out and routed again from the global
                               routes: 20,191, 7,115, 6,655, 2,101, 1,391, 1,075, 640, 561, 356, 352,
                               198, 158, 148, 95, 75, 68, 68 (the stage's 16 rounds; run 17 reached 0);
                               antenna round: 36 nets, re-routed 4,944, 1,670, 1,609, 1,255
ECO stopped                    at 00:24 UTC, 3 h 26 min into the run and 2 h 33 min into the stage, so
                               that sign-off could end inside the session; the stage's fallback went on
                               with the detailed-routed database (no ECO) and wrote ``eco_failed.txt``
============================== =====================================================================

The ECO's route was much slower than run 17's (rounds of 5 to 14 minutes from the eighth on, against 83
minutes for all of run 17's stage), and it ended its 16 rounds at 68 violations (shorts and spacing on
Metal2 to Metal5), so its database would have failed routing even if its antenna rounds had ended. Its
repairs were larger than run 17's: 58 buffers for slew and capacitance with the 20% margin (12 in run 17),
76 hold buffers (25), 1,605 changed nets (1,267).

Sign-off
--------

``signoff run signoff/ccm.toml -j 12 --record`` inside ``make signoff``, on the GDS and final database of the
detailed-routed block without the ECO. The misses::

    fail setup/func/slow_1p08V_125C: -4.317 ns, u_bist.bist_rd_sel[0]$_DFF_PN0_/Q to u_bist_north.rdata[62]$_DFF_PN0_/D; 264 of 10699 endpoints miss, by 248 ns in all
    fail slew/func/slow_1p08V_125C: 176 pins over; worst wire12828/A 4.725 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 118 pins over; worst u_luma.u_bsr.u_macro/A_DOUT[46] 342.3 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_hclk_regs/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 33 pins over; worst u_luma.u_bsr.u_macro/A_BIST_BM[4] 1.402 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 26 pins over; worst u_luma.u_bsr.u_macro/A_BIST_BM[4] 1.131 ns (at most 0.38)
    fail slew/func/typ_1p20V_25C (clocks): 178.71 ps (at most 150), u_stats.u_gg.read_done$_DFF_PN0_/CLK; 2 of 4435 pins over
    fail pending/*: nothing fails under the pending row ccm:routing: remove the row

The 264 setup misses at slow in ``func`` by group of endpoints: the north BIST read-back bus 64, the east bus
39, the statistics multiply-accumulate 45 (``a_op`` 28, ``partial`` 17), the luma access word 17, the apply
unit's fetch and product registers 43, and smaller groups. Setup is met at typical (1.247 ns) and fast
(3.611 ns) and in ``shift`` at every corner (5.578 ns at slow); hold is met at every corner in both modes
(0.043 ns at slow, 0.001 ns at fast). Routing passes, with nothing under its pending row, which is removed:
without the ECO the detailed router's database keeps its patches. Antenna, LVS and the power grid pass; IR
drop 0.51 mV (0.04%) on VDD and 0.63 mV (0.05%) on VSS. The kit's DRC deck (93 minutes) finds no marker; its pending row
is removed. Its note says that metal density was not checked. The verdict is ``SIGNOFF FAIL``: routing and
DRC fail only on their pending rows, which had nothing left under them; slack, clocks and electrical stay
open. ``runs/signoff.csv`` holds this run's figures.

Beside the sign-off run, on the same final database: ``make clock-report`` (into a scratch folder) passed.
On the routed block the ``clk`` register sinks span 2.048 to 2.957 ns at slow (spread 0.909 ns, against
0.298 ns at the clock tree) and 0.890 to 1.528 ns at fast; the SRAM clock pins average 1.428 ns against
2.244 ns for the registers at slow (0.632 against 0.986 ns at fast). ``make handoff`` (into a scratch
folder) built the twelve views and every read-back step passed (``doc/handoff.rst``). The correlation
script of ``make rc-correlation`` and ``make rc-table``, run on the detailed-routed database ``5_2_detail.odb``
with its global-route database: unit R within 1.4% on every layer, unit C of Metal2 21.5% above extraction
and of Metal5 54.8% below it, the other layers within 2.8%; of the 100 worst setup paths, 24 beyond 10%
(largest 29.9%, mean -3.0%). Its fitted table is
committed as ``flow/setup/layer_rc.txt`` (commit 26b52a1). ``make clock-ndr`` of 6f80cfc passed on the
global-route log; the version of commit 452e305, which also reads the ECO's log, fails on this run's two
``GRT-0273`` lines.

Stage margins
-------------

``scripts/stage_margins.py`` on this run's stage reports and sign-off report (by hand, after the sign-off
run): setup at slow drifts +2.98 ns from placement, +4.38 ns from the clock tree and +2.79 ns from global
route to sign-off without the ECO; at fast, setup drifts -0.90 ns from the clock tree; hold drifts +0.10 ns
at slow and +0.05 ns at fast from the clock tree, and +0.05 ns at fast from global route. The margins were
not set from these figures. Used as repair margins, as the flow uses the clock-tree and global-route
margins, setup drifts of this size do not work: in a scratch session on this run's clock-tree database,
``repair_timing`` with a setup margin of 1.7 ns was still at +1.116 ns against that margin after 2,390
rounds, held on a synchroniser's first stage (``u_ahb.u_running_sync.stage1``), and was stopped. The drift
is to be measured again on a pass with the ECO and the fitted RC table.

The luma access path
--------------------

The setup misses at slow end in ``u_luma.access_data``, the word that the luma unit writes into the
block-sum row SRAM ``u_bsr``. The path was read on this run's databases with ``find_timing_paths`` and the
place of each cell (a scratch script, not committed). At the clock tree, on placement parasitics, the worst
path runs from ``u_luma.s1_x[5]`` (the column's low bit, which selects the odd or even previous sum) to
``u_luma.access_data[19]`` with +0.098 ns of slack; on global-route parasitics the same path has
-1.534 ns. Two causes add up on it:

- ``s1_x`` also feeds the apply unit's fetch logic, which stands 350 to 1,200 um to the east (x 1,150 to
  1,830 um, y 720 to 770 um), while the luma access logic stands beside ``u_bsr``'s north-east corner
  (x 750 to 930 um, y 380 to 500 um). The placement stage's buffer tree for the net and its inverse puts
  the luma-side loads behind buffers in the east: the path goes from the register at (622, 461) through
  ``place9793`` at (644, 480), the inverter ``_37508_`` at (1,303, 737), ``place9627`` at (1,484, 726) and
  ``place9626`` at (685, 484) before it reaches the adder, about 1.9 ns at the clock tree.
- Two nets of the adder beside ``u_bsr``'s north-east corner take long global routes: ``_13557_``, two
  pins 41 um apart at (808, 403) and (805, 444), has a 1,231 um global route that leaves through Metal4
  and Metal5 to x 1,231 um and comes back; the driving NAND2's delay grows from 0.13 to 1.08 ns. In the
  column x 799 to 814 um, 3 Metal2 and 14 Metal4 global routes pass through y 410 to 432 um, and a
  TopMetal1 supply strap stands at x 796.6 to 800.6 um; why the router found no vertical room for the
  41 um hop there was not found in this run.

The adder itself (``column_sum`` plus the previous sum, 20 bits) is 25 cells deep after area-oriented
synthesis (``ABC_AREA = 1``), about 5.5 ns of the 8.7 ns period at slow. A copy of the ``s1_x`` register
for the apply unit would cut the first cause, but synthesis merges two equal registers even with a
``keep`` attribute on the signal or the process (tried on a small module with yosys), so the copy needs a
boundary that synthesis keeps.

Trial 19: clock nets split to the fanout limit
----------------------------------------------

A clean checkout of commit 8bb9a5f (run 18's ECO margins, and ``flow/post_cts.tcl`` splitting every clock
net over the kit's fanout limit of 8), ``make -k signoff NUM_CORES=6`` beside run 18. The split found one
net, the ``hclk`` register tree's root (16 loads), and split it into two groups of 8 with a buffer each;
the ``hclk`` arrival spread at slow went from 0.083 to 0.114 ns (the gated registers, which are not behind
that root, are now 0.05 ns earlier than the free ones). Placement gave run 18's figures; global route had
no overflow and kept all 224 rules, but ended its repairs at setup -2.25 ns, TNS -23.20 ns (run 18:
-1.53, -14.65), at a different thread count. Detailed routing converged to 0 violations. ECO before:
setup -3.94 ns, hold -0.041 ns, 180 slew and 107 capacitance violations. The ECO's incremental global
route took the rule off one clock net (``GRT-0273``) and then stopped on ``GRT-0183`` (heap underflow
during 3D maze routing, on the signal net ``u_stats.frame_step_x[2]``); the stage's fallback went on
with the detailed-routed database and wrote ``eco_failed.txt``. The trial was stopped in its sign-off, so
that run 18's sign-off had the machine. The split stays in the flow; its own full pass is open.

Next
----

- The ECO's new detailed route did not converge in its 16 rounds with this run's larger repairs (58 slew
  and 76 hold buffers), and its incremental global route took the rule off two clock nets. Where its last violations and
  those two nets lie was not read in this run; read them first. Clock nets must keep their rule in the
  ECO's incremental route, or have it restored before its detailed route.
- Setup at slow: the BIST read-back buses and the statistics multiply-accumulate lead the misses without the
  ECO. The worst path spends 11.7 ns in eight cells after the register: ``u_bist.bist_rd_sel[0]`` drives an ``sg13g2_inv_1``
  loaded with 469 fF (1.86 ns), then a NOR2 and a NAND2 of size 1 on 103 and 149 fF and three ``buf_1``
  placement buffers on up to 244 fF. The repairs before routing estimated Metal5 at 0.086 fF/um against 0.190
  fF/um in extraction, which can leave such drivers at size 1; whether it did on this path was not
  checked. The fitted RC table (commit 26b52a1) gives the repairs the extracted figure from the next pass.
  The luma access path has the causes found above (the shared ``s1_x`` net's buffer tree, and the
  global-route detour beside ``u_bsr``'s north-east corner).
- The routed ``clk`` register spread at slow is 0.909 ns against 0.298 ns at the tree. The latest sinks
  are ``u_gg``'s read-data registers behind its capture gate (``u_stats.u_gg.u_capture_gate``), read with
  sign-off's slow parasitics on the final database: the tree's ``delaybuf_21_clk`` drives 566 fF into the
  gate's net, and the gate's clock to gated clock takes 0.947 ns, so the registers' clock arrives at
  2.97 ns after the edge (11.668 ns on the next edge). The tree was balanced on placement estimates with
  Metal5 at half its extracted capacitance; the next pass with the fitted table shows whether that was the
  cause.
- Run the clock-net split (trial 19) and the fitted RC table in a full pass, then set the stage margins from
  that pass's drift.
