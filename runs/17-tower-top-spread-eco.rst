Run 17: tower-top groups spread, ECO routed again from the global routes, to sign-off
=====================================================================================

``make -k signoff NUM_CORES=8`` from a clean checkout of commit 7d451e6 in a fresh build folder, started at
16:22 UTC. Its stages from synthesis to detailed routing ran at 7d451e6. The checkout was then moved to
commit c6e55da, which changes only ``flow/eco.tcl`` (no input of the earlier stages), and ``make -k signoff
NUM_CORES=8`` was started again at 17:13 UTC: synthesis to detailed routing reported "inputs unchanged",
and the ECO and every later stage ran at c6e55da. An ECO of the intermediate commit 822f332 had begun at
17:08 and was stopped after three minutes. The flow of c6e55da differs from run 15's commit 83aa095 in two
places: the tower-top branch buffers and u_bsr's read-back registers on separate 10 um grids (commit
9f7f338, density back at 0.62), and the ECO stage.

Figures
-------

============================== =====================================================================
Stage                          Result (run 15 for comparison)
============================== =====================================================================
synthesis                      as run 15 (same RTL and synthesis settings)
placement                      setup WNS -1.58 ns, TNS -84.35 ns at slow with ideal clocks (-1.89,
                               -92.8)
clock tree and its repair      setup 0.059 ns at slow, 2.716 ns at fast; hold 0.141 ns at slow,
                               0.050 ns at fast (-0.176, 2.715; 0.137, 0.050); ``clk`` arrival spread
                               0.298 ns at slow over 4,311 sinks; SRAM clock pins 0.66 to 0.83 ns
                               ahead at slow and 0.29 to 0.36 ns at fast; SRAM input hold 0.141 ns at
                               slow and 0.058 ns at fast
global route (30 rounds)       no overflow before the repairs (none); after design, timing and antenna
                               repair setup -1.68 ns, TNS -48.4 ns (-4.91, -227.1), 4 markers (22)
detailed route                 violations after each round: 14,870, 3,618, 3,561, 271, 128, 42, 3, 3, 0;
                               antenna rounds 30 and 5 nets, re-routed to 0; one antenna net left
                               wire 3.42 m for 2.89 m of pin spans (3.59 m for 2.97 m)
ECO, before                    setup -2.97 ns, hold -0.055 ns, 145 slew and 97 capacitance violations on
                               extracted parasitics (-6.73, -0.56, 176, 112)
ECO repairs                    17 cells resized and 12 buffers in 154 nets for slew and capacitance;
                               144 cells resized for setup, which the resizer left at -0.215 ns; 25 hold
                               buffers; 1,267 nets changed
ECO route                      all 40,119 signal wires taken out and routed again from the global routes:
                               16,185, 5,127, 4,694, 699, 308, 183, 139, 67, 63, 63, 27, 27, 4, 4, 1, 0;
                               antenna rounds: 32 nets, re-routed 1,990, 252, 214, 89, 87, 87, 0;
                               5 nets, re-routed 277, 30, 16, 10, 10, 0; no antenna net left
ECO, after                     setup -1.072 ns, hold -0.023 ns, 75 slew and 72 capacitance
                               violations on extracted parasitics; 83 minutes for the stage
============================== =====================================================================

Sign-off
--------

``signoff run signoff/ccm.toml -j 12 --record`` inside ``make signoff``, on the GDS and final database of the
ECO stage. The misses::

    fail setup/func/slow_1p08V_125C: -1.6129 ns, u_luma.s1_luma[1]$_DFF_PN0_/Q to u_luma.access_data[19]$_DFF_PN0_/D; 118 of 10699 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.00469 ns, u_ctrl.shadow_step_y[5]$_DFF_PN0_/Q to u_stats.frame_step_y[5]$_DFF_PN0_/D; 2 of 10647 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.004706 ns, the same path; 2 endpoints
    fail slew/func/slow_1p08V_125C: 137 pins over; worst _73962_/A 3.479 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 100 pins over; worst fanout14158/X 534.1 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pin over; clkbuf_0_hclk_regs/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 17 pins over; worst u_luma.u_bsr.u_macro/A_BIST_DIN[13] 0.9048 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 12 pins over; worst u_luma.u_bsr.u_macro/A_BIST_DIN[13] 0.7173 ns (at most 0.38)
    fail slew/func/typ_1p20V_25C (clocks): 176.87 ps (at most 150), u_stats.u_gg.read_done$_DFF_PN0_/CLK; 2 of 4435 pins over
    fail rules/Min_Area/Metal2: 7930; Metal3: 1278; Metal4: 524
    fail rules/Metal_Spacing/Metal2: 5, on net _11914_ at 1356.47 769.25 um

Setup at typical is met (run 15: -1.09 ns), and setup at slow is 6.4 ns better than run 15's. Antenna and
LVS pass. IR drop passes, read at the feed points of this grid: worst 0.46 mV (0.04%) on VDD and
0.64 mV (0.05%) on VSS; its pending row is removed. The kit's DRC deck (80 minutes) finds 34,267 M2.d, 4,389 M3.d and
2,122 M4.d minimum-area markers and 2 M2.b spacing markers, at (1166.50, 428.17) and (1356.58, 769.25) um.
The verdict is ``SIGNOFF FAIL``: routing and DRC failed beyond the pending list, and IR drop on its
pending row, which is removed. ``runs/signoff.csv`` holds this run's figures. The post-route scripts
that ``make signoff`` runs after the sign-off run had not ended when this record was written.

The minimum-area markers come from the ECO stage itself: it wrote its database after its closing
extraction, and extraction orders every wire into branches and drops the detailed router's patches. On
this run's detailed-routed database, the patch records go from 71,521 to none when the wires are
extracted (a load and ``extract_parasitics`` alone, counted with ``dbWireDecoder``); the ECO's database has
none. The same loss, with the reordering, explains the first ECO tries below. Commit 51a780a writes the
database before that extraction; it has not run yet.

ECO tries on run 15's database
------------------------------

Before the ECO of c6e55da, two versions were tried on run 15's detailed-routed database (in its clone,
``RUN_SCRIPT`` pointed at the trial script, 4 or 6 threads):

- Pin-access wires that end on an extended point were rewritten with the point moved by its extension
  less the half-width, shape by shape equal, so that the router's reader does not join them into a
  diagonal segment (``DRT-1010``). After the opening extraction none could be rewritten (all 704 not
  changed by the repairs were in junction form); before it, all 2,207 were (1,825 on SRAM pins, 382 on
  ports). With them rewritten and only the 2,860 changed nets routed again, the first round stood at
  506,048 violations at 80% of the block and was stopped, as in run 15's ECO (554,069).
- c6e55da takes out every signal wire and routes the block again from the global routes; that is this
  run's ECO.

Trial 17n: the clock tree's non-default rule
--------------------------------------------

A second clone of commit 7d451e6 with ``-apply_ndr none`` taken out of ``CTS_ARGS``, run to detailed route
with ``make groute NUM_CORES=3`` and ``make route NUM_CORES=4``, then ``make eco NUM_CORES=4`` at c6e55da.
The tree builder gave 222 of 1,352 clock nets a rule of their own (94 rules). Placement and the tree's
repair gave the same figures as run 17. Global route ended without overflow after 9 extra rounds, with no
GRT-0273 (the router no longer takes the rule off nets), at setup -1.53 ns and TNS -14.65 ns after its
repairs (run 17: -1.68, -48.4). Detailed routing: 15,914, 3,780, 3,460, 283, 83, 32, 21, 21, 0; one
antenna round re-routed to 0 with no antenna net left. ECO before its repairs: setup -3.21 ns, hold -0.015 ns, 111 slew and 80 capacitance violations (run 17: -2.97, -0.055, 145, 97); its ECO route had not ended when this record was written.

The rule is not yet in ``flow/config.mk``: the next full pass takes it in.

Next
----

- Run the ECO of 51a780a, which keeps the patches, in a full pass with the clock tree's non-default rule
  (trial 17n), and read the minimum-area and spacing markers again.
- The setup misses are the luma unit's access path (``u_luma.s1_luma`` to ``u_luma.access_data``) at the
  west tower's north-east corner, where detours remain: a 2-pin net with 65 um between its pins has
  2.4 mm of wire in the detailed-routed database (``net56``), and the routed wire exceeds the pin spans by
  0.53 m in all (run 15: 0.61 m).
- The slew and capacitance misses after the ECO are long nets whose repair the resizer left (``fanout14158``,
  ``place9648``) and the BIST data pins of ``u_bsr``; the clock root ``clkbuf_0_hclk_regs`` drives 16 loads
  against the kit's 8.
