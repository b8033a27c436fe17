Abakan-CCM specification
========================

The block corrects the colour of the camera stream with a 3x3 matrix that varies across the image.
Firmware gives an illuminant position for each of 16x9 zones. The statistics unit smooths that map with
a guided filter on a grid of 32x32 block luma means, so that the illuminant position of each pixel follows
object edges. The apply unit interpolates the grid's slope and offset to each pixel, forms the position
from the pixel's luma, interpolates the matrix between the two nearest calibrated matrices and applies it.
Coefficients computed from frame N are applied to frame N+1.

The block is one flat level, ``ccm``, on IHP SG13G2. Ports and registers are specified in
:doc:`interface`. This document gives the arithmetic, the sequencing and the physical plan. The Python
model in ``model/`` follows it bit for bit.

Units
-----

=========== ============= ====================================================================
Unit        Module        Function
=========== ============= ====================================================================
Luma        ``ccm_luma``  input registers, pixel position, luma, block sums, frame checks
Statistics  ``ccm_stats`` zone interpolation, guided filter, coefficient grid writes, zone table
Apply       ``ccm_apply`` coefficient fetch, position, matrix tables and interpolation, 3x3 multiply
Control     ``ccm_ctrl``  core-side registers, commit, coefficient-valid state, events
AHB slave   ``ccm_ahb``   AHB-Lite protocol, the ``hclk`` side of the register bridge, status
BIST access ``ccm_bist``  BIST port registers, SRAM access windows, read-data multiplexer
=========== ============= ====================================================================

SRAMs, clock gates, synchronizers and the reset synchronizer are behind the wrappers ``ccm_sram_512x64``,
``ccm_sram_64x64``, ``ccm_sram_512x16``, ``ccm_clock_gate``, ``ccm_sync`` and ``ccm_reset_sync``.
The parameter ``NUM_MATRICES`` sets the number of calibrated matrices (4 to 12). It is 4, the lowest
value that the requirements accept, and the block still synthesizes to 42,499 cells by sign-off's count
(33,883 logic cells without buffers) at the RTL of the first full pass. That is the planned size of the
block. The requirements' estimate of about 31,000 cells was low, mostly for the apply unit's 216-bit
matrix table and its nine multipliers, and the design is neither padded nor cut to meet it. The lock's
ceiling of 62,000 cells is twice the estimate, and the size check holds the synthesized count to 1.5
times that.

Frame geometry
--------------

A frame is W pixels by H lines, with 64 <= W <= 1920 and 104 <= H <= 1080, taken from ``FRAME_SIZE``.
Blocks are 32x32 pixels. The grid has one point per block, GW = ceil(W/32) columns and GH = ceil(H/32) rows.
The last block column is LW = W - 32(GW - 1) pixels wide and the last block row LH = H - 32(GH - 1) lines
tall. Block (r, c) is w(c) pixels wide, 32 except LW for c = GW - 1, and h(r) lines tall, 32 except LH for
r = GH - 1. Grid point (r, c) stands at pixel (32c + 16, 32r + 16), the centre of a full block, also for a
partial last block.

Pixel position
--------------

Only cycles with ``pix_in_valid`` high carry pixels. A pixel with ``pix_in_sof`` is pixel (0, 0) of a new
frame. After a pixel with ``pix_in_eol`` the next pixel is x = 0 of the next line, and otherwise x counts
up by one. Both counters saturate at 2047. Until the first start of frame after reset, pixels are counted
from (0, 0) but belong to no frame, so they take part in no statistics and raise no frame error.

Pixel pipeline
--------------

A pixel presented at the inputs in cycle k leaves the outputs in cycle k + 11, for every pixel and every
setting. When ``pix_out_valid`` is low, ``pix_out_sof``, ``pix_out_eol`` and ``pix_out_rgb`` are 0.

===== ========================================================================================
Stage Work
===== ========================================================================================
0     input registers, pixel position
1     luma Y
2     slope x Y (16 x 10 multiply)
3     position P, or the default position
4     clamp, matrix index and fraction
5     table read of matrices i and min(i + 1, NUM_MATRICES - 1), registered
6     nine fraction x difference products
7     interpolated matrix
8     nine coefficient x colour products
9     row sums and rounding
10    clamp to [0, 1023], output registers
===== ========================================================================================

Arithmetic
----------

Integers are exact. ``>>`` is an arithmetic shift (floor), ``/`` below is an integer division that
truncates toward zero, and ``clamp(v, lo, hi)`` saturates. S14 is the range [-8192, 8191].

Luma
~~~~

With R, G and B the 10-bit fields of ``pix_in_rgb`` (red in bits 29:20, green 19:10, blue 9:0)::

    Y = (77 R + 150 G + 29 B) >> 8

Block means
~~~~~~~~~~~

Each block sums the luma of its pixels that lie inside the frame (x < W and y < H). The mean of block
(r, c) is::

    I(r, c) = floor(S(r, c) / (w(c) h(r)))

so partial blocks, in the last row or column, are normalized by their true pixel count.

Guide position
~~~~~~~~~~~~~~

The zone table holds 144 unsigned 4.12 positions z[j][i], zone row j in 0 to 8 and zone column i in 0 to 15,
at table index 16j + i. ``ZONE_STEP`` gives two unsigned 2.12 steps, sx and sy, in zones per grid point.
For grid point (r, c)::

    zx = c sx              ix = zx >> 12          fx = (zx >> 2) & 1023
    zy = r sy              iy = zy >> 12          fy = (zy >> 2) & 1023

If ix >= 15 the point takes zone column 15 alone (i0 = i1 = 15, fx = 0), otherwise i0 = ix and i1 = ix + 1.
Rows are limited at 8 in the same way. The guide position, unsigned 4.4, is::

    p(r, c) = ( z[j0][i0] (1024 - fx)(1024 - fy) + z[j0][i1] fx (1024 - fy)
              + z[j1][i0] (1024 - fx) fy + z[j1][i1] fx fy ) >> 28

Guided filter
~~~~~~~~~~~~~

The window of grid point (r, c) holds the points (r', c') with abs(r' - r) <= 1 and abs(c' - c) <= 1 that lie in
the grid. It has n = nr nc points, where nr is 2 for r = 0 or r = GH - 1 and 3 otherwise, and nc alike for
columns (GW >= 2 and GH >= 4, so n is 4, 6 or 9). The window sums are SI = sum I, Sp = sum p,
SII = sum I*I and SIp = sum I*p. The slope and offset of the point, with eps from ``REGULARIZATION``, are::

    cov = n SIp - SI Sp
    den = n SII - SI SI + n n eps
    a   = 0                                         if den = 0
    a   = clamp(sign(cov) (|cov| 4096 / den), S14)  otherwise
    b   = clamp(((4096 Sp - a SI) K(n)) >> 26, S14)

with K(4) = 16384, K(6) = 10923 and K(9) = 7282. The slope a is in units of 1/16 position per luma step
with 12 fraction bits, and the offset b in units of 1/16 position with 2 fraction bits.

The second pass averages a and b over the same windows, with SA and SB their window sums::

    slope(r, c)  = clamp((SA K(n)) >> 16, S14)
    offset(r, c) = clamp((SB K(n)) >> 16, S14)

The hardware forms the window sums by column-sum recursion over three grid rows, with the row that leaves
the window subtracted, and by three-column sums along the row. Because the sums are exact, the order of
work does not change the result.

Coefficient interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~

Let v be the slope or the offset of the grid. For a pixel in fetch line y (see below) the rows are::

    r0 = r1 = 0,            wy = 0                  if y < 16
    r0 = r1 = GH - 1,       wy = 0                  if y >= 32 (GH - 1) + 16
    r0 = (y - 16) >> 5,     r1 = r0 + 1,  wy = (y - 16) & 31    otherwise

and the columns j0, j1 and the weight wx follow from x and GW in the same way. Then::

    V(j)  = 32 v(r0, j) + wy (v(r1, j) - v(r0, j))
    H     = 32 V(j0) + wx (V(j1) - V(j0))
    value = H >> 10

A row or column outside the interpolation is selected, never weighted by zero. The fetch line is y for
y < H and y - H for the lines of a frame longer than programmed (the fetch prepares each line during the
previous one and takes line 0 to follow line H - 1).

Position and matrix
~~~~~~~~~~~~~~~~~~~

With the interpolated slope sl and offset of (both S14) and the pixel's luma Y, the position, in
matrix steps with 8 fraction bits, is::

    P  = ((sl Y) >> 8) + 4 of       if the frame's coefficient-valid state is set
    P  = DEFAULT_POSITION           otherwise
    Pc = clamp(P, 0, 256 (NUM_MATRICES - 1))
    i  = Pc >> 8,   f = Pc & 255,   i1 = min(i + 1, NUM_MATRICES - 1)

Each matrix has nine signed 12-bit coefficients with 8 fraction bits, m[row][col], row and column in the
order red, green, blue. For each coefficient::

    m = M(i) + ((f (M(i1) - M(i))) >> 8)
    out[row] = clamp((m[row][0] R + m[row][1] G + m[row][2] B + 128) >> 8, 0, 1023)

After reset every matrix is the identity (256 on the diagonal) and the default position is 0, so the block
passes pixels through unchanged until firmware configures it.

Settings and frames
-------------------

Every setting applies to whole frames. Firmware writes the shadow registers, the shadow matrix table and
the firmware bank of the zone table, then sets ``CTRL.COMMIT``. While a commit is pending, writes to those
registers and tables, and to ``CTRL``, get an ERROR response and change nothing.

The commit is sampled once, by the next start-of-frame pixel to reach stage 0, for every unit.

- The luma unit takes the frame size with that pixel.
- The apply unit takes the grid size with that pixel, the default position when it reaches stage 3 and the
  matrix table when it reaches stage 5, so the last pixel of the old frame and the first of the new one
  never see a mixed setting.
- The statistics unit keeps the previous frame's frame size, regularization, zone step and zone bank
  until that frame's flush is done, and then takes the committed ones and swaps the zone banks. If the
  previous frame ended early it has no flush. Its statistics are then discarded and the commit is taken
  at once.
- The commit is reported as taken (``STATUS.COMMIT_TAKEN``, and ``CTRL.COMMIT`` reads 0) once both the
  apply and the statistics units have taken it.

Coefficient-valid state
~~~~~~~~~~~~~~~~~~~~~~~

The state is taken at each start of frame for the whole frame. At the start of frame F it is set when
all of these hold, and clear otherwise:

- frame F - 1 had exactly H lines of exactly W pixels and raised no frame error,
- its statistics used a committed zone table, either committed earlier or by the commit that frame F - 1
  sampled,
- no clearing event happened between the start of frame F - 1 and the start of frame F,
- frame F has the same frame size as frame F - 1.

The clearing events are a core reset, any cycle with ``bist_en`` high and a frame error. ``bist_en`` also
clears the committed state of the zone table, so firmware must write the table and commit again after BIST.
The state is clear for the first frame after reset.

Frame errors
~~~~~~~~~~~~

A frame error is raised, at most once a frame, when a pixel lies beyond the programmed size (x >= W or
y >= H), when a line ends at x != W - 1, when a start of frame arrives before line H - 1 has ended, or at
a start of frame whose programmed size is out of range. Pixels keep flowing with the constant latency.
Pixels beyond the programmed width follow the column interpolation by x like any pixel, and take column
GW - 1 alone from x = 32 (GW - 1) + 16. Lines beyond the programmed height read the grid while the frame's
own statistics rewrite it, so their pixel values are not specified. Once a line has ended short, or
``bist_en`` has been high in a frame that uses the grid, the pixel values of the rest of that frame are
not specified either. Valid, flags and latency are specified in every case.

Statistics sequence
~~~~~~~~~~~~~~~~~~~

The luma unit adds 32 luma values in a register and adds that to the block-sum row SRAM at the end of
each block column. On the first line of a block row the partial sum overwrites the word. Each word holds
two sum fields, and block rows use them in turn, so that the statistics unit reads a completed row while
the next one is being summed. When the last line of block row r has ended, the statistics unit reads the
row, forms I and p for each column and updates the window column sums. It then computes a and b for grid
row r - 1 and the final slope and offset for grid row r - 2, and writes them to the coefficient grid. After
the frame's last line it runs this pass for rows GH - 1, GH and GH + 1, which flushes grid rows GH - 3 to
GH - 1, and the frame-done event is raised when the flush ends. A frame error before line H - 1 has ended
stops that frame's statistics, so the frame has no flush and raises no frame-done. A frame error after line
H - 1 has ended (extra lines) does not stop the flush, but a start of frame that comes before the flush has
ended cuts it: no frame-done is raised for that frame, and a commit that this start of frame samples is taken
at once. The frame has raised a frame error, so the next frame does not use its grid.

A pass reads the block sums of its row first, one word every 33 cycles (43 for a partial block), and
then works from its own SRAMs. A field is overwritten by the first line of the next block row but one,
which starts at least one line after the pass has begun, so every sum is read in time.

A pass takes about 100 cycles a grid column, at most 4.6 lines at W = 65 and about 3 lines at widths that
are a multiple of 32. When the next frame has the same size, the flush therefore ends within its first 15
lines. That writes grid row GH - 3, which the next frame reads from line 16 when GH = 4, in time, and it
leaves the statistics unit free before the next frame's first block row ends. When the next frame is
narrower, the flush can last longer than its first block row. The flush is then cut when that block row
ends, frame-done is not raised for the old frame, and the commit is taken. The next frame has another size,
so it does not use the grid.

Grid row g of frame N is written only after block row g + 2 has ended, when the apply unit of frame N is
already at line 32 g + 96 and reads rows g + 2 and below. The coefficient grid is therefore updated in place,
and frame N + 1 reads frame N's coefficients.

The next frame reads grid row 0 from its first line, and the fetch prepares that line during the last line
of the previous frame. Row 0 is written by the pass that follows block row 2, so with four grid rows that pass
must end within the last block row, before its last line begins. The pass takes about 100 cycles a grid
column, or about three lines, so the last block row of a frame with four grid rows needs at least 8 lines.
Frames therefore have at least 104 lines, and a frame that the next one reads has at least four grid rows,
so every row is written before it is needed.

BIST overwrites the zone table. ``bist_en`` therefore cancels a pending commit without a commit-taken event,
``CTRL`` writes get ERROR while BIST is active, and a commit that a start of frame has sampled but the
statistics unit has not yet taken is taken without setting the zone table's committed state.

Memories
--------

========== ================================ ======================================================
Instance   Macro                            Word
========== ================================ ======================================================
``u_cg0``  RM_IHPSG13_1P_512x64_c2_bm_bist  even grid rows, word (g >> 1) 30 + (c >> 1)
``u_cg1``  RM_IHPSG13_1P_512x64_c2_bm_bist  odd grid rows, same address
``u_bsr``  RM_IHPSG13_1P_64x64_c2_bm_bist   word c: sum fields in bits 19:0 and 51:32
``u_gg``   RM_IHPSG13_1P_64x64_c2_bm_bist   word c: I and p of the last three grid rows
``u_wc``   RM_IHPSG13_1P_64x64_c2_bm_bist   word c: column sums of I (12), p (10), I x I (22), I x p (20)
``u_sa``   RM_IHPSG13_1P_64x64_c2_bm_bist   word c: a of the last three rows (14 each), column sum (16)
``u_sb``   RM_IHPSG13_1P_64x64_c2_bm_bist   word c: b, as ``u_sa``
``u_zt``   RM_IHPSG13_1P_512x16_c2_bm_bist  bank k zone z at 256 k + z, unsigned 4.12
========== ================================ ======================================================

A coefficient grid word holds the even column c in bits 31:0 and the odd column in bits 63:32, each with
the slope in the low 16 bits and the offset in the high 16 bits, sign-extended from S14. Points are written
one at a time with the bit mask. The field widths bound the formats above: three 10-bit luma means sum to
12 bits, three 4.4 positions to 10 bits, and three squares of 10 bits to 22 bits.

SRAM contents are random at power-up and after BIST, so every SRAM word is written before it is read in a
frame, and the coefficient-valid state gates the grid. The fetch always reads the grid.

Every SRAM read is registered next to the macro's pins with no logic between, in the wrapper. The read
data is therefore available two cycles after the request is presented.

BIST
----

BIST owns every SRAM while ``bist_en`` is high. The SRAM datasheet allows no access in the cycle before and
the cycle after ``A_BIST_EN`` changes, so ``bist_en`` passes three registers, b1, b2 and b3. b2 drives
``A_BIST_EN``, functional accesses are blocked while any of the three is high, and BIST accesses are let
through only while all three are high. Both kinds of access are therefore off for one cycle on each side of
every change of ``A_BIST_EN``. ``A_BIST_CLK`` is the core clock and ``A_DLY`` is tied to 1, as the datasheet
asks. The port protocol is given in :doc:`interface`.

Clocks and resets
-----------------

======== ====== ====================================== ================================
Clock    Port   Frequency                              Setup and hold uncertainty
======== ====== ====================================== ================================
``clk``  clk    115 MHz (8.695 ns), slow 1.08 V, 125 C 0.26 ns, 0.05 ns
``hclk`` hclk   66 MHz (15.15 ns), asynchronous         0.45 ns, 0.05 ns
======== ====== ====================================== ================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz (40 ns), ``scan_en`` and
``test_mode`` are 1, and ``rst_n`` and ``hresetn`` are held released. In ``func`` ``scan_en`` and
``test_mode`` are 0.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer on ``clk``, which
``test_mode`` bypasses. ``hresetn`` is asserted asynchronously and released synchronously to ``hclk`` by
the system, so it is used directly.

A reset of one domain leaves the other running. While the core is in reset, pixels are ignored,
``pix_out_valid`` is low and the AHB slave answers every transfer with ERROR. While ``hresetn`` is low the
core keeps processing with its current settings.

The register bridge
~~~~~~~~~~~~~~~~~~~

Each register access crosses to ``clk`` through a four-phase request and acknowledge handshake, with the
address, write data and read data held stable while the other side samples them. The core copies the held
fields when it accepts a request. Each request carries a sequence bit that the core returns with its reply,
and the ``hclk`` side takes a reply only with the bit of its current request, so that an acknowledge left
over from an access cut off by either reset never answers the next one. Only the request and acknowledge
flags and the sequence bit are reset, each by its own side's reset, so that no reset edge can change a field
while the other side samples it.

The ``hclk`` side keeps its own view of the core reset. ``rst_n`` sets a capture flag asynchronously, and
the flag reaches the AHB logic only through a two-stage ``hclk`` synchronizer, so no ``hclk`` register sees
the asynchronous edge. The flag is cleared once the synchronized view is asserted and the core's released
reset has passed its own two-stage ``hclk`` synchronizer. ``hresetn`` holds both synchronizers at 0, so a
core reset that overlaps ``hresetn`` asserts the view again for up to four ``hclk`` cycles after
``hresetn`` ends. A pending transfer ends with ERROR when the view asserts. A core that leaves reset with a
request raised answers it as aborted and performs nothing.

After ``hresetn``, and after the core-reset view is released, the ``hclk`` side cannot tell whether the
core is still working on an access that the reset cut off. It therefore starts with one empty handshake,
which performs nothing, before it serves any transfer. A transfer that arrives meanwhile is held with
``hreadyout`` low. The core answers the first request after its own reset as aborted.

Events
~~~~~~

Frame-done, frame-error and commit-taken are toggled on ``clk`` and carried to ``hclk`` by two-stage
synchronizers into sticky status bits. Each toggle passes one register more than the core-reset view, so
that a core reset that returns a toggle to 0 always reaches the view first. While the
core-reset view is asserted, and for four ``hclk`` cycles
after either reset ends, the receiver loads its reference from the synchronizer output and raises no event,
so that a reset of either side never raises a false event. Two cycles are not enough after ``hresetn``,
because the synchronizer itself restarts from its reset value. An event whose toggle changes within those
four cycles is not raised.

Test
----

Full scan uses 9 chains, 8 on ``clk`` and 1 on ``hclk``, so no chain crosses a clock and none needs a
lockup latch. The scan ports are in the RTL, with ``scan_out`` tied low until insertion. Chains are
stitched by location, and no chain ends on a synchronizer's first stage. Every register group with a shared
enable and at least 8 bits is behind a clock gate (``sg13g2_slgcp_1``, with its test enable from
``scan_en``). The SRAMs are not scanned and are tested through the BIST port.

Floorplan
---------

The outline is a 2:1 rectangle with its long axis west to east, sized for 52% utilization of standard
cells and macros over the core after scan insertion. The macros cover 0.598 mm2 (two 784.48 x 191.34 um,
five 784.48 x 64.36 um and one 236.8 x 191.34 um). The final outline is set from the scan-inserted netlist
and recorded in ``runs/``.

The SRAMs block Metal1 to Metal4 and have all their pins on one long edge, and Metal5 runs west to east, so
no signal can cross a strip from north to south. The strips stand in two towers on the south edge with a
courtyard between them, and the north row lies on the north edge, so that no strip runs past more than one
macro width and nothing has to cross the north row. The core is the one frozen with the RTL, 2105.76 x
1054.62 um (``CCM_CORE_SIZE_UM``).

=========================== ================================ =========== ===================================
Place                       Macros                           Orientation Pins face
=========================== ================================ =========== ===================================
North row, on the north     ``u_zt``, ``u_cg0``, ``u_cg1``,  R0          south, to control and the zone
edge, east-aligned          west to east                                 reads, and to the coefficient fetch
West tower, on the south    ``u_gg``, channel W, ``u_wc``,   MX, R0, MX  ``u_gg`` and ``u_wc`` into channel
edge, west-aligned          gap, ``u_bsr``, bottom to top                W, ``u_bsr`` north to the luma unit
East tower, on the south    ``u_sa``, channel E, ``u_sb``,   MX, R0      into channel E
edge, east-aligned          bottom to top
=========================== ================================ =========== ===================================

The towers are 784.48 um wide, so the courtyard between them is 536.5 um wide. Each channel holds the pass
whose two memories face it: the window sums of the guide and the zone positions (``u_gg``, ``u_wc``) in
channel W, and the box pass over slope and offset (``u_sa``, ``u_sb``) in channel E. Both channels are
206.4 um tall (``CCM_CHANNEL_W_UM`` and ``CCM_CHANNEL_E_UM`` of 200 um, with each strip's pin edge moved
into a free global-route tile) and open at their inner ends into the courtyard, where the divider, the
zone interpolation, the block-sum reader, the grid-write path and the BIST access sit. The height comes
from the count of nets that leave each channel (about 630 at channel W's mouth and 440 at channel E's
on the placed database) against the 761 horizontal tracks that the global router may use at 200 um
(``runs/10``, ``runs/13``). Soft blockages 40 um deep keep logic out of both mouths. The middle band is
about 455 um tall above the west tower and 523 um above the east tower, and carries the pixel path from the west edge to the east edge, luma
first, then the apply pipeline with the matrix tables at the table-read stage and the coefficient fetch
under the north row. Control and the AHB slave sit in the north-west corner under the AHB pins, beside
``u_zt``.

No two macros abut. Every pair of neighbouring macros keeps at least 2 um (``CCM_MACRO_GAP_UM``), which is
twice the smallest gap that the kit's deck passes. ``scripts/macro_gap_drc.py`` builds each pair as the
floorplan meets it and runs the kit's deck on it, counting the markers in the band between the two macros:

=============================== ============== ==================================
Pair                            Gap (um)       Markers between the macros
=============================== ============== ==================================
64x64 back to back (``u_wc``,   0              1,288 (M2.b)
``u_bsr``)                      0.5            260 (NW.b)
\                               1, 2, 10       none
512x64 end to end (``u_cg0``,   0              209 (M1.b 201, Metal1 pin off grid 8)
``u_cg1``)                      1, 2           8 (Metal1 pin off grid)
512x16 and 512x64 end to end    0              209 (M1.b 201, Metal1 pin off grid 8)
(``u_zt``, ``u_cg0``)           1              8 (Metal1 pin off grid)
=============================== ============== ==================================

The eight off-grid markers are the macros' own Metal1 pins at their ends and stand at every gap. The deck
ran without its extra rules and density (``--disable_extra_rules --no_density``), flat.

The west tower's gap comes out at 3.68 um, because ``u_bsr`` starts on the next row boundary, and the
north row's at 2.24 um, since each macro there is rounded west to the site grid.

The BIST read data is selected next to each group: channel W's two SRAMs on one register, ``u_bsr`` on a
register of its own at the tower's top, channel E's two on another, and the north row's three on a fourth,
and the two west registers join on the way to the BIST port. After global placement, these registers and
their select logic are moved next to their groups (channel W's halfway along the channel, so that its
inputs do not fill the tracks in front of the mouth), and every SRAM net with pins inside a channel and
elsewhere is split, so that a buffer at the channel's mouth (or beside the west tower's north-east corner
for ``u_bsr``) drives that branch. At the tower's top the two groups stand apart on 10 um grids: the
branch buffers for ``u_bsr`` in the courtyard 60 um east of the tower at ``u_bsr``'s level, its read-back
register and select 65 um above the tower and 70 um west of its corner. On one 5 um grid at the corner the
two shared a 60 um square at over 100% cell density, and the global router routed nets round it
(``runs/16``, ``runs/17``). The buffers that timing-driven global placement has already put on these
nets are taken out first, since legalization moves those that land on a strip into the nearest channel.
The scan chains are stitched after these moves. The placer sees only wire length and the global router
would otherwise take such nets straight over a strip, where no vertical track exists (``runs/13``).

============ ====== =====================================================
Interface    Edge   Ports
============ ====== =====================================================
Pixel in     west   ``pix_in_*``, ``clk``, ``rst_n``
Pixel out    east   ``pix_out_*``
AHB-Lite     north  ``hclk``, ``hresetn``, ``h*``, ``irq``
BIST, scan   south  ``bist_*``, ``test_mode``, ``scan_en``, ``scan_*``
============ ====== =====================================================

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps over the SRAM rows that cross the
SRAMs' Metal4 supply pins (``VDDARRAY!`` joins ``VDD``), and TopMetal1 straps over the whole block, which are
also its supply pins. TopMetal2 belongs to the chip. The IR analysis feeds each TopMetal1 pin only where
the chip's TopMetal2 straps will cross it, at an assumed 100 um pitch.

Timing budgets
--------------

==================================== ==========================================================
Path                                 Budget
==================================== ==========================================================
pixel and BIST input to register     8.695 - 3.9 - 0.26 = 4.5 ns
register to pixel and BIST output    8.695 - 3.5 - 0.26 = 4.9 ns
AHB input to register                15.15 - 7.6 - 0.45 = 7.1 ns
register to AHB output               15.15 - 7.6 - 0.45 = 7.1 ns
SRAM read, 512x64 clock to data      6.43 ns slow, 6.75 ns with 5% derate, about 1.2 ns left for
                                     wire and capture
SRAM input hold                      0.3 to 1.4 ns at slow, up to 0.6 ns at fast
clk to hclk and back, rst_n          at most one core period (8.695 ns) of data delay
==================================== ==========================================================

The SRAM read data is registered next to the pins with no logic between. The SRAM clock pins are clocked
ahead of their driving and capturing registers by a designed offset of about 0.7 ns at slow
(``CCM_SRAM_CLOCK_LEAD_NS`` in ``flow/config.mk``). The offset is a difference of clock-tree delay, so at
fast it shrinks with the tree's delays: the mean ``clk`` arrival at the registers is 0.863 ns at fast against
1.970 ns at slow (0.44 times), and the eight SRAMs lead by 0.66 to 0.83 ns at slow and 0.29 to 0.36 ns at
fast (clock-tree report of runs 17 and 18, ``4_cts_clock.txt``). The plan's earlier figure of about 0.4 ns at
fast did not follow from 0.7 ns at slow; about 0.3 ns at fast is the figure, and SRAM input hold at fast is
met with it (0.058 ns of slack or more on every SRAM's inputs at the tree in runs 17 and 18). With
the 0.39 ns clock-to-output of a neighbouring scan flip-flop this meets the data and mask hold
of about 1.0 ns at slow without delay cells, and gives the same time back to the read path. Address and data
setup is negative, but ``A_MEN``, ``A_WEN`` and ``A_REN`` need up to 0.85 ns of setup, so those paths are
budgeted with the offset and that setup.

The tree builder places its buffers by the sinks' positions and the macro blockages, but not by the
routes round a strip, and the placement estimate sees no such route. ``flow/post_cts.tcl`` therefore
works on the built tree in this order: it splits every clock net over the fanout limit of 8; it moves
each load of a free tree net (buffer, gate or register) whose wire from its driver must go round a strip
to the free tree net on the load's own side that gives the same estimated arrival (from commit cc752e1;
in run 22 two tree buffers north of ``u_wc`` and ``u_bsr`` fed eight leaf buffers and a register in
channel W through 0.56 and 0.39 pF of routed wire, clocking those registers up to 1.1 ns late at fast
and leaving 680 ps of clock slew at typical on ``u_stats.u_gg.read_done``), except that a register whose
best net's driver stands more than 400 um away is not hung there: such registers, grouped within 200
um, get a buffer of the leaves' kind at their centre, on the net that gives their arrival with the
buffer's delay (run 27 hung three registers 560 to 670 um from their driver and sign-off read 180 to 182
ps of clock slew at typical on them, against 150 ps allowed; run 26 had one at 422 um with 123 ps); it
moves each clock gate whose registers are off the free registers' mean by more than 0.08 ns at slow, or
whose own wire goes round a strip; and it gives each SRAM a clock buffer beside its clock pins, fed from
the tap that sets its lead.

The flow's stage margins (``flow/stage_margins.toml``) are the slack that each stage must leave for the
stages after it. Placement keeps 0.76 ns of setup and 0.58 ns of hold, the drift to sign-off measured on
run 24, because it times ideal clocks on placement parasitics. The clock tree and global route keep 0.05
ns for setup and hold, and repair to that margin. Their measured drift is larger (run 28: +0.301 ns of
setup at slow from the clock tree and -2.558 ns from global route), but most of the global-route drift is
the ECO's repair of paths that global route left failing, and raising the clock tree's repair margin to 1.0
ns made global route worse (trial 25e). The margins therefore stay as they are until global route ends
near its margin, and ``make stage-margins`` fails meanwhile.
