Design review
=============

The plan was reviewed twice before the RTL was written, from the requirements and the plan alone. Each
finding below was shown with a concrete failing case, and the plan was corrected before design work. The
last column names the bench run (``+test=NAME``) or the flow run that covers it. The runs are listed in
:doc:`verification` and the flow runs in ``runs/``.

First review
------------

===== ======== ============================================ ============================================= ==========================
Case  Severity Failing case                                 Fix                                           Covered by
===== ======== ============================================ ============================================= ==========================
R1    serious  A core reset shorter than two ``hclk``       The ``hclk`` side keeps its own view of the   ``reset_core``,
               periods is missed, the core leaves reset     core reset, a pending transfer ends with      ``reset_ahb``
               with the request raised and ``hreadyout``    ERROR, only the flags are reset, and a core
               stays low. A reset edge on the held fields   leaving reset with a request raised answers
               can write a register that was never          it as aborted.
               addressed.
R2    serious  After an odd number of frame-done events a   While the core-reset view is asserted and for ``reset_core``,
               core reset returns the toggle to 0 and       two cycles after either reset, the receiver   ``reset_ahb``
               raises frame-done and ``irq``. An            loads its reference from the synchronizer
               ``hresetn`` pulse does the same.             and raises no event.
R3    serious  The last three grid rows of frame N are      The statistics unit keeps the previous        ``commits``
               computed in frame N+1, so a commit at that   frame's settings and bank until its flush is
               start of frame gave them frame N+1's         done, and only then releases the bank and
               settings and bank.                           reports the commit.
R4    serious  With 96 lines or fewer every grid row is     Frames have at least 97 lines (raised to 104  ``sizes``
               written after the frame ends, and the next   by S6), a smaller size sets the frame error
               frame reads row 0 before it is written.      and never sets coefficient-valid, and edge
                                                            rows are selected rather than weighted by
                                                            zero.
R5    serious  Functional accesses meet the change of       ``bist_en`` passes three registers, with no   ``bist``, the SRAM
               ``A_BIST_EN``, and the next frame set        access on either side of the change, and      wrapper's assertion
               coefficient-valid from BIST patterns.        BIST clears the zone table's committed state.
R6    serious  About 617 nets had to leave the statistics   The channel SRAMs' BIST read data is          global route,
               channel through one 110 um mouth.            selected in the channel, and a street opens   ``runs/04``, ``runs/05``,
                                                            the channel to the middle band (widened to    ``runs/08``
                                                            80 um by F1 to F6).
R7    serious  The shadow and active matrix tables were a   Both copies sit at stage 5 in the apply unit, placement of the first
               millimetre apart, with about 1,000 copy      and only the register write bus crosses the   floorplan
               wires across the block.                      block.
R8    minor    At the top clamp the second matrix index     The second index saturates at                 ``clamp``
               addressed a matrix that does not exist.      ``NUM_MATRICES - 1``.
R9    minor    A partial last block column was normalized   Partial columns and rows are normalized by    ``sizes``
               as a full block.                             their true pixel count.
R10   minor    An eps of 0 on a flat window divided 0 by 0. A zero denominator gives a slope of 0.        ``flat``
R11   minor    With 0.5 ns of SRAM clock offset, data hold  The offset is about 0.7 ns at slow, and the   clock tree run, SRAM
               at slow missed by 0.17 ns, and the control   control pins are budgeted with their          pin timing at both
               pins' setup is positive.                     positive setup.                               corners, ``runs/07``, and
                                                                                                          routed in ``runs/09``
===== ======== ============================================ ============================================= ==========================

Second review
-------------

===== ======== ============================================ ============================================= ==========================
Case  Severity Failing case                                 Fix                                           Covered by
===== ======== ============================================ ============================================= ==========================
S1    serious  A commit set during the flush was taken by   The commit is sampled once, at start of       ``commits``
               the statistics unit at the end of the        frame, for every unit, and shadow writes get
               flush but by the apply unit only at the next ERROR while it is pending.
               start of frame, and with vertical blanking
               the commit was reported early while the
               shadow matrices could still change.
S2    serious  After ``hresetn`` alone the core could       After ``hresetn`` the ``hclk`` side makes one ``reset_ahb``
               finish the cut-off zone table write with the empty handshake before it serves a transfer,
               next transfer's fields and answer it OKAY,   and the core copies the held fields when it
               so the new write was lost.                   accepts a request.
S3    serious  ``rst_n`` asserted the core-reset view       ``rst_n`` sets a capture flag, which reaches  ``reset_core``, the
               asynchronously inside the ``hclk`` logic,    the ``hclk`` logic only through a two-stage   crossings check
               so its registers could take it in different  synchronizer.
               cycles and hang the bus.
S4    serious  Frames that end early have no flush, so a    A start of frame after an incomplete frame    ``errors``
               commit that corrects the frame size was      discards its statistics and takes the
               never taken.                                 pending commit at once.
S5    serious  A narrow last block column ends one cycle    The statistics unit reads a completed block   ``sizes``, ``widths``
               after the previous column, so the statistics row from the block-sum SRAM during the next
               unit and the block-sum SRAM saw two          block row, and the luma unit pipelines its
               accesses in one cycle and lost a sum.        read-modify-write so that columns ending in
                                                            consecutive cycles never meet.
===== ======== ============================================ ============================================= ==========================

Found in verification
---------------------

The first bench runs on the RTL showed a fault of the plan itself, and the plan was corrected as below.

===== ======== ============================================ ============================================= ==========================
Case  Severity Failing case                                 Fix                                           Covered by
===== ======== ============================================ ============================================= ==========================
S6    serious  With 97 lines, grid row 0 is written by the  Frames have at least 104 lines, so the last   ``sizes``, and every
               pass after block row 2, which ends at line   block row of a four-row grid has 8 lines and  case that streams
               95, but the fetch reads it for the next      the pass ends before the last line begins.    frames of 104 lines
               frame's first line during line 96. The next  A frame of 103 lines sets the frame error.    back to back
               frame's first lines took the older row 0.
===== ======== ============================================ ============================================= ==========================

The change was then reviewed by a reviewer who had no part in the design, from the requirements, the plan
and the specification alone.

===== ======== ============================================ ============================================= ==========================
Case  Severity Failing case                                 Fix                                           Covered by
===== ======== ============================================ ============================================= ==========================
S7    serious  A 1920 x 1080 frame followed by 64 x 104     The flush is cut when the next frame's first  ``sizes`` (1000 x 104,
               frames: the old flush outlasts the next      block row ends, frame-done is not raised for  then 64 x 104)
               frame's first block row, so its statistics   the old frame, and the commit is taken then.
               never run.
S8    serious  A 1920 x 129 frame followed by the same: a   A pass reads the block sums of its row first, ``sizes`` (136 x 120,
               pass that read one block-sum word every 100  one word every 33 to 43 cycles, so every sum  64 x 150), ``widths``
               cycles would read words that the next        is read before the next block row but one     (two 1920 x 129 frames),
               frame's first line has overwritten.          overwrites it. Stated in the specification.   ``runs/11`` (1920 x 1080)
S9    minor    The bound was derived for widths that are a  Derived from the worst width (4.6 lines at    specification
               multiple of 32, and the flush was said to    W = 65), with the true limits stated.
               end within 16 lines in every case.
S10   medium   Firmware sets COMMIT, BIST runs, the zone    ``bist_en`` cancels a pending commit,         ``ahb``, ``bist_commit``
               rewrite gets ERROR, and the stale commit     ``CTRL`` writes get ERROR during BIST, and a
               sets the coefficient-valid state from BIST   commit sampled before BIST is taken without
               patterns.                                    the zone table's committed state.
S11   medium   A core reset returns an event toggle to 0    The toggle passes one register more than the  ``reset_core``, crossings
               one ``hclk`` edge before the core-reset      view, so the view always sees the reset
               view asserts, raising a false event.         first.
===== ======== ============================================ ============================================= ==========================

Floorplan change
----------------

Global routing of the first floorplan overflowed over the South 2 and South 3 strips (``runs/04`` and
``runs/05``). The scan order was corrected and the channel and street were widened (``runs/08``). That
change was reviewed by a reviewer who had no part in it, from the requirements, the plan and the change.

===== ======== ============================================ ============================================= ==========================
Case  Severity Failing case                                 Fix                                           Covered by
===== ======== ============================================ ============================================= ==========================
F1    serious  About 130 BIST data and mask nets join the   Every SRAM net with pins on both sides of     global route of the
               channel's SRAMs to ``u_cg1``. Bit i has      South 2 is split after global placement,      main run
               pins at the same x on ``u_sb`` and           and a buffer in the west column drives its
               ``u_cg1``, so the router crosses the strip   northern branch.
               (792 overflow
               on Metal4), and the street (about 250 usable
               tracks) cannot take them besides its own
               traffic of about 160 nets.
F2    serious  Placement misses setup (WNS -0.60 ns, TNS    None at placement. The clock tree stage       clock tree figures of
               -52.7 ns) with ideal clocks, and the SRAM    builds the offset and repairs setup and hold  the main run
               clock offset, not modelled there, costs the  with the offset in place.
               SRAM control pins up to 0.7 ns more.
F3    medium   The overflow fell with the scan fix and the  The scan fix was also run alone on the first  ``runs/08``
               wider floorplan together, so the gain could  floorplan (overflow 7,486), and the channel
               not be credited to the floorplan.            and street were then set by global route.
F4    medium   If the Metal5 straps kept their              The SRAM grid is defined on the macros'       supply checks after
               coordinates, the moved strips' supply pins   masters, so its straps follow the macros.     placement, sign-off's
               would have no strap.                                                                       grid and ir checks
F5    medium   With South 1 40 um further west, south pins  The south pins are placed between ``u_zt``    floorplan check
               could fall under ``u_gg``.                   and ``u_gg`` by query, and F6 keeps
                                                            ``u_gg`` in place.
F6    minor    The wider gap in South 1 carries no traffic  South 1 keeps its 40 um gap, and only the     floorplan check
               to the middle band but narrows the west      street in South 2 is 80 um.
               column and the pin window by 40 um.
===== ======== ============================================ ============================================= ==========================

Towers and courtyard
--------------------

The first full pass (``runs/09``) failed every layout check against the north edge of the row ``u_sa``,
``u_sb`` with ``u_bsr`` on top, a wall of 1.65 mm with one 80 um street. The floorplan was changed to two
towers on the south edge with a courtyard between them and the north row on the north edge, and the change
was reviewed by a reviewer who had no part in it, from the requirements, the plan and the change.

===== ======== ============================================ ============================================= ==========================
Case  Severity Failing case                                 Fix                                           Covered by
===== ======== ============================================ ============================================= ==========================
P1    serious  The north row read as two macros stacked.    One row on the north edge, west to east       floorplan check, bad case
               ``u_cg1`` on ``u_cg0`` puts 348 pins         ``u_zt``, ``u_cg0`` and ``u_cg1``, all R0     ``stacked``
               against a pinless edge with no channel, so   and east-aligned, with the AHB pins in the
               every net wraps round ``u_cg0``, and the     250 um west of ``u_zt``.
               middle band loses 190 um.
P2    minor    BIST read-back did not match the towers:     Registered read-back buses selected next to   ``bist`` (every word of
               ``u_bsr`` faces north, the north row had no  each group: west (``u_gg``, ``u_wc`` in       every SRAM, every pair of
               bus, and an unregistered read from ``u_cg1`` channel W, and ``u_bsr`` on a register of     SRAMs in consecutive
               to the courtyard is about 1.9 mm, leaving    its own at the tower's top, joined on the     cycles), routed timing in
               2.3 ns after the SRAM's read time.           way to the BIST port), east and north.        ``runs/10``
P3    minor    The gap rule covered only strips back to     Every pair of neighbouring macros keeps the   floorplan check, bad case
               back, while the north row's macros meet end  2 um gap derived from a DRC run of the pair   ``abutted``; the kit's
               to end under the same spacing rules.         (``scripts/macro_gap_drc.py``).               deck on the routed block
===== ======== ============================================ ============================================= ==========================

The same review found that the rest held on its arithmetic: utilization 52%, pins on every edge, about
390 nets through channel W's mouth against about 500 horizontal tracks, about 580 nets across the
courtyard against about 2,200 vertical tracks, and wire lengths under 1.9 mm with registered SRAM read
data. The counts measured on the placed database are in ``runs/10``.

The placed database showed one more fault of the same kind. ``u_bsr``'s read data and the BIST write
nets joined pins on both sides of the west tower, and the global router took about 200 of them straight
over ``u_wc`` and ``u_bsr``, where no vertical track exists. ``u_bsr`` got a read-back register of its own,
and each BIST net is split after global placement into a branch for channel W, buffered at its mouth, and a
branch for ``u_bsr``, buffered at the tower's north-east corner (``runs/10``).

