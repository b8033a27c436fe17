Integration notes
=================

The block is one instance of ``ccm`` on the ISP pipeline of the camera processor, between noise reduction
on the west and tone mapping on the east. It is a hard macro of 2115.36 um by 1062.18 um with its origin at
the lower left corner. Its signal pins lie on the outline, on Metal3 on the west and east edges and on
Metal2 on the north and south edges, and its supply pins are TopMetal1 straps across the block. TopMetal2
is left to the chip.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed database of ``make signoff`` and
reads each of them back with the tool that uses it. They are described in :doc:`handoff`.

=========== ========================================================= ==================================
View        File                                                      Made by
=========== ========================================================= ==================================
GDS         ``ccm.gds``                                               the flow's final GDS
LEF         ``ccm.lef``                                               OpenROAD, abstract
Liberty     ``ccm_slow.lib``, ``ccm_typ.lib``, ``ccm_fast.lib``       OpenROAD, one corner a session
Netlist     ``ccm.v``, ``ccm_pg.v``                                   OpenROAD, from the routed database
SPEF        ``ccm_slow.spef``, ``ccm_typ.spef``, ``ccm_fast.spef``    OpenRCX
SDC         ``ccm_func.sdc``, ``ccm_shift.sdc``                       ``constraints/``
=========== ========================================================= ==================================

Outline and floorplan
---------------------

The core runs from (4.80, 3.78) to (2110.56, 1058.40) um. The eight SRAMs stand in a row along the north
edge and in two towers on the south edge, and no two of them abut. The logic lies in the courtyard between
the towers and in the middle band between the towers and the north row. The positions below are those of
the placed database of the floorplan of commit f906f49. That floorplan has not been routed yet.

========= =================================== =========== ================= ================== =========
Instance  Macro                               Orientation Lower left (um)   Upper right (um)   Pins face
========= =================================== =========== ================= ================== =========
``u_zt``  ``RM_IHPSG13_1P_512x16_c2_bm_bist`` R0          (300.00, 867.06)  (536.80, 1058.40)  south
``u_cg0`` ``RM_IHPSG13_1P_512x64_c2_bm_bist`` R0          (539.04, 867.06)  (1323.52, 1058.40) south
``u_cg1`` ``RM_IHPSG13_1P_512x64_c2_bm_bist`` R0          (1325.76, 867.06) (2110.24, 1058.40) south
``u_gg``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``  MX          (4.80, 8.84)      (789.28, 73.20)    north
``u_wc``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``  R0          (4.80, 279.60)    (789.28, 343.96)   south
``u_bsr`` ``RM_IHPSG13_1P_64x64_c2_bm_bist``  MX          (4.80, 347.24)    (789.28, 411.60)   north
``u_sa``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``  MX          (1325.76, 8.84)   (2110.24, 73.20)   north
``u_sb``  ``RM_IHPSG13_1P_64x64_c2_bm_bist``  R0          (1325.76, 279.60) (2110.24, 343.96)  south
========= =================================== =========== ================= ================== =========

Each SRAM is the instance ``u_macro`` inside its wrapper, for example ``u_apply.u_cg0.u_macro`` and
``u_stats.u_gg.u_macro``. The west tower is aligned to the core's west edge, and its channel W between
``u_gg`` and ``u_wc`` is 206.4 um tall. The east tower is aligned to the core's east edge, with channel E,
also 206.4 um, between ``u_sa`` and ``u_sb``. ``u_gg`` and ``u_sa`` stand 5.06 um above the core's south
edge, so that their pin edges clear a global-route tile edge. The courtyard is 536.48 um wide, from x = 789.28 to
1325.76 um, and reaches from the south edge to the middle band.

Pins
~~~~

======================================================== ===== ====== ==== =================================
Ports                                                    Edge  Layer  Pins Extent along the edge (um)
======================================================== ===== ====== ==== =================================
``clk``, ``rst_n``, ``pix_in_*``                         West  Metal3 35   y = 537.18 to 741.30
``pix_out_*``                                            East  Metal3 33   y = 509.46 to 701.40
``hclk``, ``hresetn``, AHB-Lite slave, ``irq``           North Metal2 89   x = 21.60 to 288.48
``bist_*``, ``test_mode``, ``scan_en``, ``scan_in``,     South Metal2 228  x = 800.64 to 1314.72
``scan_out``
======================================================== ===== ====== ==== =================================

The pixel pins lie within the middle band, the AHB pins west of ``u_zt``, and the BIST and scan pins within
the courtyard. Each pin is a 0.2 um wide rectangle reaching 0.8 um into the outline, and it is reached from
outside the outline on its own layer.

Routing over the block
----------------------

The abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the whole outline, and
the layout uses each of them. The chip must not route, place fill or drop vias on those layers, or on the
vias between them, over the block.

TopMetal2 over the block is the chip's, for its supply straps and for signals. The block has no shape on
TopMetal2 or TopVia2, and the hand-off refuses a layout that has one. The chip may drop TopVia2 only onto
the block's supply pins. The chip's metal fill on TopMetal2 over the block is the chip's to place.

The abstract has no antenna values, so nets that cross the block's edge are not judged by the chip's
antenna check. The chip must place an ``sg13g2_antennanp`` diode beside each of the block's inputs and
beside each gate that the block drives.

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4 um wide, which run from the south edge to the north
edge. Each net has 42 of them at a pitch of 50.4 um, and the two nets alternate 25.2 um apart. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are on ``VDD`` and their ``VSS!`` on ``VSS``.

The chip feeds each strap from its own TopMetal2 straps through TopVia2. The block's IR analysis assumes
that those straps run west to east at a pitch of 100 um, from y = 50 um, so that every TopMetal1 strap is
fed at 11 points (``signoff/ccm.power.toml``). A wider pitch or a missing strap leaves the block's figure
invalid.

The static IR drop is at most 2% of the supply per rail from the chip's supply to every cell, and the block
and the chip share that limit. The block's own drop from the feed points was 0.06% on ``VDD`` and 0.04% on
``VSS`` in sign-off run 09, on the first floorplan. That leaves 1.94% on ``VDD`` and 1.96% on ``VSS`` for
the chip's grid down to the feed points. The block's sign-off checks its own drop against the whole 2%, so
the chip must hold its share to what the block's latest figure leaves.

Clocks
------

``clk`` and ``hclk`` are asynchronous and need no phase relation. The chip must drive ``clk`` at 115 MHz and
``hclk`` at 66 MHz in functional mode, and both at 25 MHz in scan shift. Every crossing inside the block is
synchronized, so the chip's constraints need no exception between the two clocks at the block's ports.

The block's clock tree adds its own insertion delay, which the Liberty views state. The figures below are
from the views of the routed database of run 09 and will change with the new floorplan.

===== ============ ============ ============
Clock Slow (ns)    Typical (ns) Fast (ns)
===== ============ ============ ============
clk   1.16 to 2.85 0.80 to 2.05 0.59 to 1.58
hclk  0.68 to 0.74 0.44 to 0.48 0.30 to 0.33
===== ============ ============ ============

The port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree
should deliver ``clk`` and ``hclk`` to the block earlier than to its own registers by the block's insertion
delay. The chip must time the models with propagated clocks, or with one corner in each session. With ideal
clocks and several corners in one OpenSTA session, every corner takes the slow model's clock tree delay.

Port timing
-----------

The port budgets are met at the block's pins with the chip's delays of the specification:

============================= ======================== =====================================
Ports                         Chip's delay outside     Left inside the block
============================= ======================== =====================================
``pix_in_*``, ``bist_*`` in   3.9 ns                   4.5 ns
``pix_out_*``, ``bist_dout``  3.5 ns                   4.9 ns
AHB inputs and ``hresetn``    7.6 ns                   7.1 ns
AHB outputs and ``irq``       7.6 ns                   7.1 ns
============================= ======================== =====================================

Pixel latency
-------------

A pixel presented at the inputs in cycle k leaves the outputs in cycle k + 11, for every pixel, every
setting and every frame, including frames with errors and frames during BIST. The chip delays its own sync
markers around the block by exactly 11 ``clk`` cycles to match. While the core is in reset the pixel
outputs are 0.

Resets
------

``rst_n`` resets the core. It may be asserted at any time, without a clock, and is released through a
two-stage synchronizer on ``clk``, which ``test_mode`` bypasses. ``hresetn`` resets the AHB side and must
follow the AHB-Lite rule, released synchronously to ``hclk``.

The two resets need no order. At power-up both are asserted, and either may be released first once its
clock runs. Either reset may later be applied alone, and the other side keeps running. The AHB slave
answers every transfer with ERROR while the core is in reset and for at most 3 ``clk`` and 6 ``hclk``
cycles after ``rst_n`` is released. When ``hresetn`` overlapped the core reset, the window ends at the
later of that bound and 6 ``hclk`` cycles after ``hresetn`` is released. Firmware therefore polls
``CORE_STATUS`` after a core reset until a read ends with OKAY before it programs the block. The outcome
of each reset is given in :doc:`interface`.

Firmware
--------

After reset the block passes pixels through unchanged. Firmware writes the frame size, the zone step, the
regularization, the calibrated matrices and the firmware bank of the zone table, then sets ``CTRL.COMMIT``
and waits for ``STATUS.COMMIT_TAKEN``, or for ``CTRL.COMMIT`` to read 0, before it writes again. A commit
that BIST or a core reset cancels is never taken and raises no event. Every commit swaps the zone table
banks, so the firmware bank must hold the complete table that the following frames are to use. The grid is
used from the second complete frame after a commit of a zone table, and the default position is used until
then.

BIST
----

The chip's BIST controller drives the port on ``clk`` and owns every SRAM while ``bist_en`` is high. It must
wait until ``bist_en`` has been sampled high at three edges before the first access, and keep it high for
the last one. Pixels keep flowing with the same latency meanwhile. BIST overwrites the SRAMs, so firmware
writes the zone table and commits again afterwards.

Scan
----

There are nine chains, ``scan_in[7:0]`` and ``scan_out[7:0]`` on ``clk`` and ``scan_in[8]`` and
``scan_out[8]`` on ``hclk``. In shift mode ``test_mode`` and ``scan_en`` are held at 1, ``rst_n`` and
``hresetn`` are held released, and both clocks run at 25 MHz. In functional mode ``test_mode`` and
``scan_en`` are held at 0.
The SRAMs are not in the chains and are tested through the BIST port.
