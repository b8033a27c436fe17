Placement of the first floorplan
================================

The full design at ``NUM_MATRICES`` = 4 was synthesized, floorplanned, scan-replaced, placed, stitched into
nine chains and legalized by ``make place`` at commit 59b045b, with both corners loaded, 5% derates and the
locked uncertainties, on 4 threads. The check of the floorplan and scan targets passes (``make
check-floorplan``), and so does the placement check (``make check-placed``).

================================= ==========================================
Figure                            Value
================================= ==========================================
core                              2104.3 x 1054.6 um, 51.9% at floorplan
design area after placement       1,192,923 um2, 54% of the core
macro area                        597,960 um2
standard cells after placement    594,963 um2, 38,876 instances
scan flops                        4,267 on 9 chains (8 x 517 or 518, 1 x 124)
setup WNS, TNS (slow, ideal)      -0.20 ns, -0.55 ns
hold WNS (fast, ideal)            -0.56 ns
run time                          about 6 minutes
================================= ==========================================

The worst setup path runs from the statistics unit's frame height register into the operand multiplexer of
its shared multiplier::

    Startpoint: u_stats.frame_height[4]$_DFF_PN1_
    Endpoint: u_stats.u_mac.a_op[20]$_DFF_PN0_
    -0.20   slack (VIOLATED)

It is within the 0.43 ns allowed at placement and is left to the repairs after the clock tree. The worst
hold paths end on SRAM data and mask pins, such as ``u_stats.u_sb.rdata[1]`` into ``u_sb``. The SRAM
input hold, up to 0.6 ns at fast, is met by the plan's designed SRAM clock offset, which ideal clocks do
not have.

The apply unit fills the middle band from west to east, the statistics unit sits in its channel and the
BIST registers in the south-west corner (picture in the README).
