Run 34: the SRAM diodes after the repairs' legalization
=======================================================

Runs 31 and 33 put an antenna diode beside each SRAM input and beside each cell input that an SRAM
output drives, and lost 0.57 ns of setup at slow in ``func`` against run 30 (-1.219 ns on 12 endpoints
against -0.653 ns on 10). This record traces that loss to its cause at global route, gives the global-route
trials that did and did not mend it, and gives run 34, the full run of the mend (commit d39902c).

The cause
---------

Every trial below starts from the clock-tree database of a clean clone of 9408344 built with ``make cts
NUM_CORES=8`` (synthesis 30 s, floorplan 28 s, placement 397 s, clock tree 214 s). Its placement and tree
are those of 16e6e7c. Each trial runs a copy of ``flow/global_route.tcl`` with 4 threads, with the worst
setup slack and total negative slack read after each step (the stage itself reads them only before its
repairs and at its end). Trial 34a is 9408344's stage; trial 34b is the same stage with both calls of the
diode step left out, which gives 16e6e7c's figures.

=======================================  =====================  =====================
Global-route stage (WNS / TNS, ns)       34a: 9408344, diodes   34b: no diodes
=======================================  =====================  =====================
first route, before the repairs          -1.398 / -211.37       -2.109 / -227.50
after ``repair_design``                  -1.062 / -186.33       -0.965 / -189.69
end of ``repair_timing``                 -0.680 / -22.74        -0.518 / -27.07
legalization and incremental route,      -1.374 / -47.19        -0.758 / -38.47
estimated again
stage report                             -1.316 / -45.94        -0.759 / -36.65
=======================================  =====================  =====================

The repairs end within 0.16 ns of each other. The loss is in the detailed placement and incremental
route after ``repair_timing``: the stage's estimate reads the repairs' result only at its end, after that
legalization. Comparing the databases written before and after the legalization:

==============================  =====================  =====================
Legalization after the repair   34a: diodes            34b: no diodes
==============================  =====================  =====================
cells moved                     2,448                  1,145
displacement in all             21,519 um              6,581 um
mean, largest                   8.8 um, 102.1 um       5.8 um, 46.3 um
==============================  =====================  =====================

On 34a's worst path after that legalization (``u_stats.u_mac.b_op[1]`` through the Booth select to
``partial[41]``), the repair's buffers ``rebuffer18949`` and ``rebuffer18951`` moved 45 and 26 um, and
five cells of the adder 15 to 22 um. These cells stand at x 370 to 420 um, y 98 to 193 um, in the
multiplier's cluster in front of ``u_stats.u_gg``. Read in 40 um bins from the stage's final database, the
bins of that cluster are 85 to 103% full, and the two bins in the rows right in front of the SRAM's edge
are 16 and 11 points fuller with diodes than without (0.929 against 0.772 at x 400 um, 0.847 against 0.735
at x 360 um, y 80 um), diodes making up 6.4 points of each. The diodes, in before the first route, had
taken the free sites there, so the repair's new cells there were legalized far from where the repair put
them.

Trials that did not mend it, from the same clock-tree database:

=====  ===============================================================  ======================
Trial  Change to 9408344's stage                                        Stage report (ns)
=====  ===============================================================  ======================
34c    no diode step after ``repair_timing``                            -1.424, TNS -66.29
34d    no ``repair_antennas``                                           -1.374, TNS -47.19
34e    a second ``repair_timing`` after the legalization, then          -1.257, TNS -232.92
       legalization and incremental route again (-0.613 ns before
       its legalization)
34f    diodes on free sites in bins no fuller than the density          -0.997, TNS -24.39
       target, still before the first route
34g    34f and 34e together                                             -1.109, TNS -14.59
=====  ===============================================================  ======================

34c and 34d show that neither the 85 diodes added after the repairs nor antenna repair made the loss. 34e
shows that repairing again does not win it back while the diodes hold the sites: the second
legalization undid the second repair. 34f, which keeps the diodes off full bins, won back 0.32 ns of it.

The mend
--------

Commit d39902c (trial 34h when run as a global-route trial):

- ``flow/global_route.tcl`` runs the diode step after ``repair_timing``, once its cells are legalized,
  and no longer before the first route. The repairs then find the same free sites as without diodes.
- ``flow/eco.tcl`` does the same in each ECO round: it legalizes the round's new and resized cells, then
  adds the diodes and legalizes them.
- ``flow/sram_diodes.tcl`` puts each diode on the free sites nearest its pin within 40 um in a 20 um bin,
  five rows high, that is no fuller than ``PLACE_DENSITY`` (0.62); where there are none, on the nearest
  free sites within 40 um; where no sites are free within 40 um, at its pin for the detailed placer.
  Sites under a placement blockage are not used.

Trial 34h's stage, from the same database: the repairs as in 34b (-0.518 ns at the end of
``repair_timing``), then 2,514 diodes (165 left at their pins for the detailed placer), stage report
-0.723 ns, TNS -27.87, with the worst path again from ``u_stats.u_mac.b_op[1]`` to ``partial[41]``.

Run 34
------

Run 34 is ``make -k signoff NUM_CORES=8`` in a clean clone of d39902c, started at 08:33 UTC. The stages
took: synthesis 33 s, floorplan 31 s, placement 391 s, clock tree 205 s, global route 1,274 s, detailed
route 1,683 s, ECO with its skew step 4,023 s, finish 161 s, and in sign-off the kit's DRC deck 5,831 s.
The inputs of placement and the clock tree did not change, and their figures are those of runs 31 and 33.

=====================  ======================  ======================  ======================
Stage                  Run 30 (44b6609)        Run 31 (bb06c14)        Run 34 (d39902c)
=====================  ======================  ======================  ======================
global route, before   \-                      -1.40 ns, TNS -211.37   -2.11 ns, TNS -227.50
the repairs
global route report    -0.76 ns, TNS -36.65    -1.32 ns, TNS -45.94    -0.72 ns, TNS -27.87
ECO, before            -0.683 ns               -1.305 ns, hold -0.041  -1.045 ns, hold -0.034
ECO, kept round        -0.644 ns (round 1)     -1.213 ns (round 1)     -0.912 ns (round 1)
skew step              -0.653 ns, kept         -1.219 ns, kept         -0.917 ns, not kept
sign-off               -0.653 ns               -1.219 ns               -0.912 ns              
=====================  ======================  ======================  ======================

Global route found no overflow before its repairs. It added 2,514 diodes after its repairs, 165 of them
left at their pins for the detailed placer, and the ECO's round 1 added 174 (23 at their pins). The
detailed route ended with 0 violations. Its worst path, read by the ECO on its extraction, was
``u_apply.u_fetch.difference[28]`` at -1.045 ns, which the ECO's first moves took to -0.679 ns, with
``u_stats.u_mac.partial[41]`` then the worst.

The global-route stage now ends 0.04 ns better than run 30's, but the block does not get back to run 30's
-0.653 ns. The ECO's round 1 repaired the multiplier to -0.154 ns on its estimate, and its route was
extracted at -0.912 ns. A copy of the ECO run on run 34's detailed-routed database up to its round 1
legalization shows that legalization moving 420 new and resized cells by 7,339 um in all (mean 17.5 um,
largest 134.7 um); in the multiplier's area (x 300 to 1,200 um, y 80 to 280 um) 121 cells by 1,181 um, the
repair's ``rebuffer20454``, ``rebuffer20517`` and ``rebuffer20492`` by 50, 43 and 33 um. The ECO's diodes
come after that legalization, so they are not what moved these cells. The cells stand in the multiplier's
cluster, whose bins were 85 to 103% full at global route, and every unchanged cell is locked while they
are legalized; this is taken, by reasoning, to be the same mechanism as at global route. No ECO without
diodes was run to compare. The ECO's round 2 ended on a segmentation fault in the detailed router's pin
access (``drt::FlexPA::genInstRowPatternPerform``), round 1 went on, and ``eco_failed.txt`` fails ``make
signoff``. The skew step ended at -0.917 ns with a clock pin's slew over its limit, so the ECO's database
stayed.

Diodes in the final database, by distance from the pin they serve:

=====================  =====  ======  ========  ========  ========  =======
Diodes at              < 5    5-12    12-16     16-20     20-40     >= 40
=====================  =====  ======  ========  ========  ========  =======
SRAM inputs (2,153)    0      0       600       589       767       197
SRAM output loads      216    100     60        47        79        33
=====================  =====  ======  ========  ========  ========  =======

Sign-off
--------

``signoff`` in run 34 ran with run 31's pending rows, which name only the setup item, and ended ``SIGNOFF
FAIL ccm (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen,
rebuilt, levels, faults, record``. The kit's DRC deck took 5,831 s. The commit that lands this record
lists the six slew and capacitance items in ``signoff/pending`` too; ``signoff run signoff/ccm.toml --only
electrical,slack`` on run 34's database with those rows reads both groups OPEN.

============================  ==========================================================================
Check                         Run 34
============================  ==========================================================================
setup, slow, func             -0.912 ns on 19 of 10,769 endpoints (9.00 ns in all); met at typical
                              (2.789 ns), at fast (3.727 ns) and in ``shift``
hold                          met at every corner in both modes, worst 0.047 ns at fast
slew                          7 pins over at slow in both modes: ``u_apply.u_cg0.u_macro/A_BM[59]``,
                              ``[61]``, ``[62]`` at 0.7125 ns, ``u_luma.u_bsr.u_macro/A_BM[47]``, ``[41]``,
                              ``[40]`` at 0.66 ns and ``u_apply.u_cg0.u_macro/A_BM[63]`` at 0.610 ns,
                              against 0.5952 ns
capacitance                   at slow in both modes ``fanout20188/X`` 612.6 fF against 600 and
                              ``u_luma.u_bsr.u_macro/A_DOUT[15]`` and ``A_DOUT[52]`` 73.14 and 66.14 fF
                              against 64; at typical ``A_DOUT[15]`` 65.83 fF
fanout, clocks                pass
strict antenna check          pass, no gate over 200 (13 minutes, beside sign-off)
DRC (kit's deck)              pass, no marker (5,831 s)
============================  ==========================================================================

The nineteen endpoints, by ``report_checks -format end`` on the final database with sign-off's
parasitics, in the session set-up of ``make routed-timing``: eleven ``u_stats.u_mac.partial`` registers
(``[41]``, ``[40]``, ``[39]``, ``[42]``, ``[37]``, ``[35]``, ``[38]``, ``[36]``, ``[34]``, ``[43]``,
``[33]``, -0.91 to -0.24 ns), the enable of the clock gate ``u_ctrl.u_step_gate`` (-0.48 ns), six
``u_apply.u_fetch`` registers (``difference[29]``, ``[44]``, ``[28]``, ``[43]``, ``offset_step[18]``,
``slope_step[18]``, -0.11 to -0.02 ns) and ``u_stats.u_zt.u_macro/A_ADDR[1]`` (-0.04 ns).

The slew pins are on ``A_BM`` nets that the ECO's ``repair_design`` split with fanout buffers
(``fanout20248`` drives ``u_apply.u_cg0.u_macro/A_BM[59]`` with six more loads, three of them diodes;
``fanout20186`` drives ``u_luma.u_bsr.u_macro/A_BM[47]`` with eight more, five of them diodes). The ECO's
round 1 left 7 slew and 4 capacitance pins over on its own extraction; round 2, which would have repaired
them on that extraction, crashed, and the skew step's database (no slew pin, one capacitance pin over)
was not kept. Run 31 passed every electrical item. Whether the diodes' places, farther from their pins
than in run 31, add to these nets was not measured.

``make signoff`` runs the post-route scripts (``make routed-timing``, ``rc-correlation``, ``clock-ndr``,
``clock-report``, ``stage-margins``, ``handoff``) after ``signoff``; they had not run when this record was
written, and run 34 has no figures of them here. ``eco_failed.txt`` fails ``make signoff`` whatever they
give.

What was not done
-----------------

Setup at slow in ``func`` is not back to run 30's -0.653 ns. Trials 34e, 34f and 34h (run 34) are the three
attempts; the loss at global route is mended, and what remains is lost between global route and the
ECO's end, where the ECO's repairs in the multiplier's full bins are legalized far from where the
repairer put them. That was not mended. The ECO's round 2 crash was not worked on. The routed picture of
run 34 is ``runs/34-routed.png``; ``doc/ccm_routed.png`` and ``runs/signoff.csv`` are still release
1.0's (run 26).
