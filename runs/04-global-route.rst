Global route of the first floorplan
===================================

The placed database of ``make place`` (commit 59b045b, ``NUM_MATRICES`` = 4) was routed globally by
``make grt`` with ten rounds of rip-up on 4 threads, to judge the statistics channel's two openings (review
case R6) and the matrix tables' region (R7). The router's final table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          132873         80754           60.78%             1 /  5 / 4407
    Metal3          253680        159294           62.79%             6 /  2 / 673
    Metal4          318195        160525           50.45%             2 /  8 / 9053
    Metal5          424928        164060           38.61%             7 /  1 / 759

The table is from an identical placement routed with eight rounds; the run with ten gave 14,779 in all
(Metal2 4,556, Metal3 639, Metal4 8,894, Metal5 690). Setup WNS fell from -0.20 ns at placement to
-1.84 ns with the detours, and hold WNS is -0.52 ns.

=============================== ============ ============ ================
Opening                         Nets across  Tracks       Overflow markers
=============================== ============ ============ ================
west mouth of the channel       357          522          12
street to the middle band       102          164          63
=============================== ============ ============ ================

Diagnosis. The usage is 45 to 63% on average, so the overflow is local. The congestion markers drawn over
the placement fill the whole area of the South 2 and South 3 strips (``u_sa``, ``u_sb`` and ``u_bsr``) and
the street between them. The strips block Metal1 to Metal4 and Metal5 runs west to east, so there is no
vertical capacity over them. Every net between the statistics channel and the middle band must therefore
pass the 40 um street or the west mouth, and the router, short of capacity there, routes them straight
across the strips. The main users are the 64-bit read data of ``u_bsr``, whose owner, the luma unit, is in
the middle band while its reader is in the channel, the grid writes to the north row, the settings from the
control corner, and the BIST data and mask buses, which enter the channel from the south-west corner.

The matrix tables (R7) met their plan. Both copies lie at the table-read stage, the shadow flops within
5.8 to 529.9 um by 366.7 to 653.9 um and the active ones within 27.4 to 656.2 um by the same height, and the
432 copy nets are 84.6 um long on average and 280.7 um at most.

Two other runs were made on the same placement or netlist, and neither is kept:

=================================== ========================= ==============================
Run                                 Result                    Outcome
=================================== ========================= ==============================
layer adjustment 0.3 on Metal2 to   overflow 13,666, WNS      the adjustments are not the
Metal5                              -2.01 ns                  cause
channel 160 um and street 60 um     placement TNS -13.7 ns,   rejected
(``CCM_CHANNEL_UM``,                the router stopped with
``CCM_STREET_UM``)                  GRT-0228 (edge usage
                                    65535)
=================================== ========================= ==============================

Next. The channel needs fewer nets across the strips, not wider openings. The luma unit will select the
20-bit sum field before the data leaves for the channel (44 nets fewer in the street), and the block-sum
read-modify-write will be moved into the channel beside the statistics unit, so that only the pixel luma
crosses. Detailed routing waits until global routing is free of overflow.
