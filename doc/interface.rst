Interface
=========

The block has a pixel input and output on the core clock, an AHB-Lite slave with an interrupt on the
fabric clock, an SRAM BIST port and scan. The arithmetic behind the pixel path is given in :doc:`spec`.

Ports
-----

================= ===== ====== ==========================================================================
Port              Dir   Clock  Function
================= ===== ====== ==========================================================================
clk               in           core clock, 115 MHz
rst_n             in           core reset, asserted low asynchronously
pix_in_valid      in    clk    a pixel is presented
pix_in_sof        in    clk    first pixel of a frame, meaningful with valid
pix_in_eol        in    clk    last pixel of a line, meaningful with valid
pix_in_rgb[29:0]  in    clk    red 29:20, green 19:10, blue 9:0
pix_out_valid     out   clk    a corrected pixel, 11 cycles after its input
pix_out_sof       out   clk    delayed ``pix_in_sof``, 0 when not valid
pix_out_eol       out   clk    delayed ``pix_in_eol``, 0 when not valid
pix_out_rgb[29:0] out   clk    corrected pixel, 0 when not valid
hclk              in           fabric clock, 66 MHz, asynchronous to clk
hresetn           in    hclk   AHB reset, asserted low asynchronously, released on hclk
hsel              in    hclk   AHB-Lite slave select
haddr[11:0]       in    hclk   byte address
htrans[1:0]       in    hclk   transfer type
hwrite            in    hclk   write
hsize[2:0]        in    hclk   transfer size, word (2) only
hwdata[31:0]      in    hclk   write data
hready            in    hclk   previous transfer complete
hreadyout         out   hclk   transfer done
hresp             out   hclk   ERROR response
hrdata[31:0]      out   hclk   read data
irq               out   hclk   OR of the enabled status bits
bist_en           in    clk    BIST owns the SRAMs
bist_sel[2:0]     in    clk    SRAM selected for bist_men and read data
bist_addr[8:0]    in    clk    word address
bist_men          in    clk    memory enable of the selected SRAM
bist_wen          in    clk    write
bist_ren          in    clk    read
bist_din[63:0]    in    clk    write data
bist_bm[63:0]     in    clk    write bit mask, 1 writes the bit
bist_dout[63:0]   out   clk    read data, 4 cycles after the request
test_mode         in           test mode, bypasses the core reset synchronizer
scan_en           in           scan shift enable, test enable of the clock gates
scan_in[8:0]      in           chain inputs, chains 0 to 7 on clk and 8 on hclk
scan_out[8:0]     out          chain outputs, low in the RTL and the last register of each chain after insertion
================= ===== ====== ==========================================================================

Pixel port
----------

A pixel can arrive in every cycle, across line and frame ends, and the block never stalls the source.
``pix_in_sof`` and ``pix_in_eol`` are ignored when ``pix_in_valid`` is low. The output of a pixel that is
presented in cycle k appears in cycle k + 11 with its flags.

While the core is in reset the inputs are ignored and every pixel output is 0. Let e be the first rising
edge of ``clk`` that samples ``rst_n`` high. The synchronized reset ends after edge e + 1, and the first
pixel accepted is the one sampled at edge e + 2. With ``test_mode`` high the reset is not synchronized and
the first pixel accepted is the one sampled at edge e.

AHB-Lite slave
--------------

The slave takes word accesses only. A transfer is addressed to it when ``hsel`` is high, ``htrans[1]`` is
high and ``hready`` is high. The slave then holds ``hreadyout`` low for at least one cycle of its data phase.
It ends the transfer either with OKAY, ``hreadyout`` high and ``hresp`` low, or with ERROR, one cycle with
``hresp`` high and ``hreadyout`` low followed by one with both high. ``hrdata`` is 0 except in the last
cycle of a read that ends with OKAY, when it holds the data. Idle and busy transfers, and cycles with
``hsel`` low, get OKAY without wait states.

The response is ERROR in these cases, and the access then changes nothing:

- ``hsize`` is not 2 or ``haddr[1:0]`` is not 0,
- the address is not in the register map, or names a matrix at or beyond ``NUM_MATRICES``,
- the core-reset view is asserted (see the specification), which covers every transfer while the core
  is in reset,
- a write to a read-only register,
- a write to ``CTRL``, a shadow register, the matrix table or the zone table while a commit is pending,
- a zone table access, or a write to ``CTRL``, while BIST is active.

Every access but those to ``STATUS`` and ``IRQ_ENABLE`` crosses the register bridge, so its number of
wait states depends on the phase of the two clocks. A zone table access also waits while the statistics
unit uses the zone table SRAM, which has priority. Its accesses come in groups of at most four reads, so an
AHB access waits a bounded number of cycles.

Registers
---------

======= ================== ====== ========= ================================================================
Offset  Register           Access Reset     Fields
======= ================== ====== ========= ================================================================
0x000   CTRL               RW     0         bit 0 COMMIT: writing 1 requests a commit, reads 1 while pending
0x004   STATUS             RW1C   0         bit 0 FRAME_DONE, bit 1 FRAME_ERROR, bit 2 COMMIT_TAKEN
0x008   IRQ_ENABLE         RW     0         bits 2:0 enable the STATUS bits onto ``irq``
0x00C   FRAME_SIZE         RW     1920,     bits 10:0 width W, bits 26:16 height H
                                  1080
0x010   REGULARIZATION     RW     0         bits 15:0 eps
0x014   ZONE_STEP          RW     0         bits 13:0 sx, bits 29:16 sy, unsigned 2.12
0x018   DEFAULT_POSITION   RW     0         bits 11:0 position, unsigned 4.8
0x01C   CORE_STATUS        RO               bit 0 coefficient-valid state of the current frame,
                                            bit 1 zone table committed, bit 2 BIST active,
                                            bits 11:8 NUM_MATRICES
0x100   MATRIX             RW     identity  coefficient k of matrix m at 0x100 + 0x40 m + 4 k,
                                            k = 3 row + column, bits 11:0 signed with 8 fraction bits
0x800   ZONE               RW     random    zone z (0 to 143) of the firmware bank at 0x800 + 4 z,
                                            bits 15:0 unsigned 4.12
======= ================== ====== ========= ================================================================

Unused bits read 0 and writes to them are ignored. Reads of shadow registers, the matrix table and the zone
table return the shadow values and the firmware bank. ``STATUS`` and ``IRQ_ENABLE`` are on ``hclk`` and are
reset by ``hresetn``. All other registers are on ``clk`` and are reset by ``rst_n``. ``irq`` is registered
and follows a change of ``STATUS`` or ``IRQ_ENABLE`` one ``hclk`` cycle later.

Where requests meet
-------------------

A commit is pending from the write of ``CTRL.COMMIT`` until it is taken or cancelled (by BIST or a core
reset), and ``CTRL.COMMIT`` reads 1 for that time. BIST is active from the first ``clk`` edge that samples
``bist_en`` high until the third edge that samples it low in a row, and ``CORE_STATUS`` bit 2 reads 1 for
that time. An AHB access reaches the core some ``clk`` cycles after its address phase, a number that
depends on the phase of the two clocks. The order of an AHB access and an event on ``clk`` within that
crossing is therefore free at the ports, and each row below gives the outcome for either order where it
matters.

Commit and frames
~~~~~~~~~~~~~~~~~

=================================== ===================================================================
Requests                            Outcome
=================================== ===================================================================
commit and start of frame           the commit is sampled by the first start-of-frame pixel to reach
                                    stage 0 in a cycle after the core has performed the write to
                                    ``CTRL``. A start of frame in the same cycle as that write does not
                                    sample it, and the next one does. At the ports, a write that
                                    arrives while a start of frame is presented is sampled by that
                                    start of frame or the next, and the order is free.
                                    ``STATUS.COMMIT_TAKEN`` tells firmware when it has been taken.
commit and the statistics flush     taken by the statistics unit only after the flush, or at once when
                                    the previous frame ended early or its flush was cut
second commit while pending         ERROR, nothing changes
shadow register or matrix write     ERROR, nothing changes. The pixel path reads only the active
while pending                       settings, which change when the commit is taken, so an AHB write
                                    never meets a pixel.
shadow register or matrix read      returns the shadow value at any time. The active matrix table and
                                    the active settings cannot be read.
commit and BIST                     ``bist_en`` sampled high cancels a commit that no start of frame has
                                    sampled, and no commit-taken event follows. A commit that a start of
                                    frame has sampled but the statistics unit has not yet taken is taken
                                    and reported, without the zone table's committed state. A start of
                                    frame at the edge that first samples ``bist_en`` high samples the
                                    commit first. A write to ``CTRL`` while BIST is active gets ERROR.
frame-done and ``STATUS`` clear     a set and a write-1-to-clear in the same ``hclk`` cycle leave the
                                    bit set
=================================== ===================================================================

Zone table
~~~~~~~~~~

The zone table SRAM holds two banks. The statistics unit reads one of them and the AHB slave reaches the
other, the firmware bank. The banks swap when the statistics unit takes a commit.

=================================== ===================================================================
Requests                            Outcome
=================================== ===================================================================
AHB access and a statistics read    the statistics read goes first, and the AHB access waits for a
in the same cycle                   cycle without one
AHB write while a commit is         ERROR, nothing changes
pending
AHB read while a commit is pending  returns the word of the bank that is the firmware bank in the cycle
                                    the access is served. That is the table firmware wrote until the
                                    statistics unit takes the commit, and the table used before the
                                    commit after that. The order is free.
AHB read after a commit is taken    returns the table that was in use before the commit, because the
                                    banks have swapped
AHB access while BIST is active     ERROR, nothing changes
AHB access that BIST overtakes      ``bist_en`` sampled high while the access crosses to ``clk`` either
                                    ends it with ERROR and no change, or lets it end with OKAY, fully
                                    performed. Which of the two is free. A write is never partly done.
=================================== ===================================================================

SRAMs under BIST
~~~~~~~~~~~~~~~~

=================================== ===================================================================
Requests                            Outcome
=================================== ===================================================================
BIST entry in mid-frame             functional SRAM accesses stop at the first edge that samples
                                    ``bist_en`` high, the frame is cleared for the coefficient-valid
                                    state, the zone table's committed state is cleared and a pending
                                    commit is cancelled. Pixels keep flowing with their latency.
BIST request and functional access  never in the same cycle. Both kinds of access are off in the cycle
                                    before and after each change of the SRAMs' ``A_BIST_EN``.
BIST request too early              dropped, with no access and no read data, when ``bist_en`` has not
                                    been sampled high at the request's edge and the two edges before
BIST exit                           functional accesses resume three cycles after ``bist_en`` falls.
                                    The next frame uses the default position until firmware commits a
                                    zone table and a complete frame has followed.
register and matrix access during   performed as usual, except the zone table and writes to ``CTRL``
BIST                                (ERROR, see above)
``bist_wen`` and ``bist_ren`` in    passed to the selected SRAM as they are. The outcome is the SRAM's
one request                         and is not specified, so the BIST controller must not request both.
BIST requests in consecutive cycles served in order, one a cycle, to the same or another SRAM
=================================== ===================================================================

Resets
------

A core reset (``rst_n``) alone
    The core's registers return to their reset values, the shadow and active matrix tables to the
    identity, ``pix_out_valid`` is low and the AHB slave answers ERROR. A pending commit is cancelled
    without a commit-taken event, and the statistics of the current frame are discarded. A transfer
    pending in the bridge ends with ERROR. If it was a zone table write, its word may or may not have been
    written. The zone table keeps its words, but its committed state is cleared and the firmware bank
    after the reset need not be the one before it, so firmware writes the whole table and commits again.
    ``STATUS`` and ``irq`` keep their values and no status bit is set by the reset. After the reset ends,
    transfers get ERROR until the ``hclk`` side's view of the core reset is released, at most 3 ``clk``
    cycles and 6 ``hclk`` cycles later, and are then performed. A transfer addressed within that time ends
    either way, ERROR with no change or OKAY and performed.

An AHB reset (``hresetn``) alone
    ``STATUS`` and ``IRQ_ENABLE`` clear, ``irq`` is low, ``hreadyout`` is high and ``hresp`` is low. The core
    keeps processing pixels with its current settings, and an access that the reset cut off is either
    performed or dropped. A pending commit stays pending and is taken as usual, but its commit-taken event
    is lost if it reaches ``hclk`` during the reset or within four ``hclk`` cycles after it ends, and so
    are frame-done and frame-error events. A transfer in the first cycle after the reset ends is accepted
    and held until the bridge's empty handshake is done, and is then performed. No status bit is set by
    the reset.

Both resets
    When ``hresetn`` is asserted while the core is in reset, or before the view of a core reset is
    released, transfers addressed within 4 ``hclk`` cycles after ``hresetn`` ends get ERROR with no
    change, and events are not raised for that time.

BIST port
---------

The BIST controller of the chip drives the port on ``clk``. The port's inputs are registered, so inputs
sampled at edge e access the SRAM selected by ``bist_sel`` at edge e + 1. A request is let through only
when ``bist_en`` has been sampled high at edge e and at the two edges before it, and is dropped otherwise.
Functional accesses resume when ``bist_en`` has been sampled low at three edges in a row. The registers
that sample ``bist_en`` are cleared by the core reset, so after it ``bist_en`` is first sampled at edge
e + 2 (e as defined under Pixel port), and the first request let through is the one sampled at edge e + 4.

======== ========== ==========================
bist_sel Instance   Address and data bits
======== ========== ==========================
0        ``u_cg0``  8:0, 63:0
1        ``u_cg1``  8:0, 63:0
2        ``u_bsr``  5:0, 63:0
3        ``u_gg``   5:0, 63:0
4        ``u_wc``   5:0, 63:0
5        ``u_sa``   5:0, 63:0
6        ``u_sb``   5:0, 63:0
7        ``u_zt``   8:0, 15:0
======== ========== ==========================

The data of a read sampled at edge e appears on ``bist_dout`` from edge e + 4 until edge e + 5. In every
other cycle ``bist_dout`` is 0. Unused address bits are ignored, and unused read data bits are 0.
