Buffered grid writes, and a fence for the statistics unit
=========================================================

Commit b33d460 changed two things that the global route of run 04 pointed at. The statistics unit's grid
write had driven the coefficient SRAMs' pins and taken its acknowledge back in the same cycle, a path that
crossed the middle band twice, so the write now lands in a one-entry buffer beside the SRAMs with a
registered acknowledge. The luma unit now sends only the 20-bit sum field that the statistics unit reads,
so 44 fewer nets cross the street. Placement and global routing were then run as in runs 03 and 04.

========================= ============== ==============
Figure                    59b045b        b33d460
========================= ============== ==============
setup WNS at placement    -0.20 ns       0.00 ns
setup TNS at placement    -0.55 ns       0.00 ns
total overflow            14,779         13,374
street markers, nets      63, 102        45, 104
west mouth markers, nets  12, 357        12, 328
setup WNS, global route   -1.84 ns       -2.14 ns
hold WNS, global route    -0.52 ns       -0.55 ns
copy nets, mean and max   84.6, 280.7 um 61.4, 185.3 um
========================= ============== ==============

Placement now meets setup at the slow corner with ideal clocks. The congestion markers still cover the
South 2 and South 3 strips, because the placer keeps mixing statistics cells into the middle band and apply
cells into the channel.

A fence was tried next on the same commit (``FLOW_VARIANT`` ``fence``, with the statistics unit's 5,580
cells, found by connectivity from its flops, held in an exclusive region over the channel, 64% full). It
made things worse and is not kept::

    floorplan: 5580 cells of the statistics unit (92467 um2) fenced into the channel, 64% full
    wns max -4.15
    tns max -155.94
    overflow_total 49459

The exclusive region pushed the other cells north, the matrix tables spread over 1,500 um of the middle
band, and the west mouth was full (522 nets on 522 tracks). A fence that only keeps other units out of the
channel, together with moving the block-sum read-modify-write beside the statistics unit, is the next
attempt.
