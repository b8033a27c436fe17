Run 16: placement target density 0.50, stopped at global route
================================================================

``make -k signoff NUM_CORES=8`` from a clean checkout of commit 9f7f338, started at 15:20 UTC and stopped by
hand at 16:05 UTC once global route of the clock-tree database had ended its 30 rounds with overflow left.

Reason for the run
------------------

Run 15's global route ended without overflow, but its guides took long ways round the west tower's
north-east corner and the courtyard's north-west corner: a 2-pin BIST branch net with 350 um between its
pins had 2.4 mm of guides, up to y 731 um and x 1,389 um, and 101 two-pin nets were routed with more than
twice their pin span. The route guides of run 15 put horizontal and vertical demand at or over the usable
capacity from x 560 to 1,000 um and y 346 to 520 um, where the standard cells stood at 64% of the area
(the placer's target density was 0.62, the cells fill 40% of what the macros leave). The u_bsr read-back
registers with their select logic (142 cells) and the 136 branch buffers for u_bsr's pins shared one
60 um square there on 5 um grids.

Commit 9f7f338 changed two things against run 15's commit 83aa095: ``PLACE_DENSITY`` 0.62 to 0.50, and the
two moved groups onto separate 10 um grids (branch buffers centred 60 um east of the tower at u_bsr's level,
read-back registers 70 um west of the tower's corner and 65 um above it).

Figures
-------

============================== =====================================================================
Stage                          Result (run 15 for comparison)
============================== =====================================================================
placement                      setup WNS -2.32 ns, TNS -303.5 ns at slow with ideal clocks
                               (-1.89, -92.8)
clock tree and its repair      setup -0.42 ns, TNS -3.96 ns at slow (-0.176, -0.176)
global route (30 rounds)       657 overflow (Metal4 499, Metal5 73, Metal2 60, Metal3 25), 562 of it
                               on tiles over the macros (0); wire length 4.62 m (4.36 m)
============================== =====================================================================

The overflow lies at the towers: x 200 to 400 um, y 200 to 400 um (channel W's mouth and u_wc / u_bsr) and
x 100 to 800 um, y 0 to 100 um (u_gg). With the lower target the placer moved logic into the channels,
whose nets then left through the mouths and over the strips.

Decision
--------

Density 0.62 is kept. The separate 10 um grids of the two moved groups are kept and judged in run 17,
with density 0.62.
