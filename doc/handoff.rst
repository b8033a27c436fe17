Hand-off views
==============

The block ``ccm`` goes to chip integration as a hard macro. ``make handoff`` writes its views into
``build/handoff`` from the routed database, the GDS and the final constraints of the flow that ``make
signoff`` builds (``6_final.odb``, ``6_final.gds`` and ``6_final.sdc`` in
``build/flow/results/ihp-sg13g2/ccm/base``). The folder is emptied first, and each OpenROAD session keeps
its log in ``build/handoff/run``. The target then runs ``make handoff-readback``, which reads every view
back with the tool that will use it and keeps its logs in ``build/handoff/readback``. None of these files
is committed.

The views were built by ``make handoff`` inside ``make signoff`` of run 26, from its final database, GDS
and constraints (the towers floorplan after the ECO and its skew step, commit b1d0592; ``runs/26``), and
every read-back step passed. The block is not signed off, so its timing figures will move. The port budgets below still come from run 09's
models on the first floorplan.

Views
-----

================= ============================================================ =======
File              Content                                                      Corner
================= ============================================================ =======
``ccm.gds``       layout with the SRAM macros, the flow's ``6_final.gds``      all
``ccm.lef``       abstract with outline, pins and obstructions                 all
``ccm.v``         netlist without supply ports                                 all
``ccm_pg.v``      netlist with ``VDD`` and ``VSS``                             all
``ccm_func.sdc``  functional constraints, ``constraints/ccm_func.sdc``         all
``ccm_shift.sdc`` scan shift constraints, ``constraints/ccm_shift.sdc``        all
``ccm_slow.spef`` parasitics                                                   slow
``ccm_typ.spef``  parasitics                                                   typ
``ccm_fast.spef`` parasitics                                                   fast
``ccm_slow.lib``  timing model, library ``ccm_slow``, cell ``ccm``             slow
``ccm_typ.lib``   timing model, library ``ccm_typ``, cell ``ccm``              typ
``ccm_fast.lib``  timing model, library ``ccm_fast``, cell ``ccm``             fast
================= ============================================================ =======

The corners are those of the flow set-up (:doc:`flow_setup`):

====== ============================ ============================
Corner Standard cells               SRAMs
====== ============================ ============================
slow   1.08 V, 125 C                1.08 V, 125 C
typ    1.20 V, 25 C                 1.20 V, 25 C
fast   1.32 V, -40 C                1.32 V, -55 C
====== ============================ ============================

The flow closes timing at slow and fast only. The typical views are for the chip's own use.

Abstract
--------

The outline is 2115.36 um by 1062.18 um with its origin at the lower left corner. The 385 signal pins
(244 inputs and 141 outputs) lie on the outline:

================================================================= ===== ====== ====
Ports                                                             Edge  Layer  Pins
================================================================= ===== ====== ====
``clk``, ``rst_n``, ``pix_in_*``                                  West  Metal3 35
``pix_out_*``                                                     East  Metal3 33
``hclk``, AHB-Lite slave, ``irq``                                 North Metal2 89
``bist_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` South Metal2 228
================================================================= ===== ====== ====

Their positions along each edge are given in :doc:`integration`. The supply pins ``VDD`` and ``VSS`` are the
block's TopMetal1 straps, 4 um wide, which run from the south edge to the north edge. Each net has 42 of
them at a pitch of 50.4 um, and the two nets alternate 25.2 um apart. The chip joins them from its own
TopMetal2 straps through TopVia2.

Metal1 to TopMetal1 are obstructed over the whole outline, so signal pins are reached from outside the
outline and supply pins from above. The abstract has neither a shape nor an obstruction on TopMetal2, which
is left to the chip for signals and supplies across the block. The layout must match it, so the hand-off
refuses a database with metal fill on TopMetal2.

The abstract has no antenna values. Nets that cross the block's edge are therefore not judged by the
chip's antenna check, and the chip must place an ``sg13g2_antennanp`` diode beside each of the block's
inputs and beside each gate that the block drives.

Netlists
--------

``ccm.v`` is the flat netlist of the routed block. ``ccm_pg.v`` adds the ports ``VDD`` and ``VSS`` and the
supply pins of every cell, with the SRAMs' ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!`` on ``VSS``.
Fill cells (``FILL_CELLS`` of the flow set-up) are left out of both, and the hand-off stops when a name on
that list is not a cell of the libraries, since the netlists would then keep the fill cells. Antenna
diodes stay in.

Timing models
-------------

Each Liberty file is written by ``write_timing_model`` in an OpenROAD session that loads only its own
corner's libraries and SPEF. With several corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the chip. The session reads the flow's ``6_final.sdc``
without its ``set_driving_cell`` lines, because ``write_timing_model`` counts the clock port's driving cell
into every arc. Clocks are propagated, and every input has an ideal transition.

Each model holds these arcs and values:

- setup and hold of every input that reaches a register, against ``clk`` or ``hclk``, as scalars,
- clock-to-output delay of every registered output as a table over the output load, from the latest path
  to that output, which serves the chip's hold check too,
- the insertion delay of ``clk`` and ``hclk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``,
- the capacitance of every input.

It holds nothing of the SDC's port delays, loads, clock uncertainty or derates, which the chip applies with
its own constraints. Setup and hold count from the clock edge at the block's clock port, while the port
budgets of ``ccm_func.sdc`` count from the mean clock arrival at the block's registers. The chip's clock tree
must therefore deliver ``clk`` and ``hclk`` to the block earlier than to its own registers by the block's
insertion delay. Note that the flow leaves ``scan_en`` and ``test_mode`` free, so the models also contain
the scan shift paths.

The chip must time the models with propagated clocks, or with one corner in each session. With ideal
clocks, OpenSTA removes each model's clock tree delay from its arcs, and with the three models in one
session it takes the slow model's value for every corner. A chip of one block, as in the read-back, gives
these delays from ``clk`` to ``pix_out_valid`` with ideal clocks:

======= ======================================== ========================================
Corner  Three corners in a session               One corner in a session
======= ======================================== ========================================
slow    -0.374 ns                                -0.374 ns
typ     -1.232 ns                                -0.429 ns
fast    -1.712 ns                                -0.436 ns
======= ======================================== ========================================

With propagated clocks the same arc gives 2.480, 1.622 and 1.142 ns in either set-up.

Ports that reach no register (``htrans[0]``, ``hwdata[31:30]``) have no check, and the tied outputs
``hrdata[31:30]`` have no arc. ``VDD`` and ``VSS`` appear as input pins without arcs, and the files have no
``pg_pin`` groups. The cell's ``area`` is the sum of its instances' areas, fill cells included, and not the
outline.

Port budgets
~~~~~~~~~~~~

Each figure is the worst of its port group in ns, from the models of run 09's routed database on the first
floorplan; they were not read again from run 20's models. That layout missed setup by 6.7 ns at slow, so the
figures will move. Setup and hold count from the clock edge at the
block's clock port, and the clock-to-output delay (out) is read at the SDC's load of 20 fF. A negative
setup means that data may arrive after the clock edge at the port, because the block's insertion delay
exceeds its input path.

============================================ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Ports                                        Clock Slow  Slow  Slow  Typ   Typ   Typ   Fast  Fast  Fast
                                                   setup hold  out   setup hold  out   setup hold  out
============================================ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
``pix_in_*``                                 clk   -1.12 1.84        -0.80 1.24        -0.62 0.91
``pix_out_*``                                clk               2.86              1.86              1.29
AHB inputs, ``hresetn``                      hclk  2.01  0.43        1.27  0.28        0.81  0.20
AHB outputs, ``irq``                         hclk              1.54              0.97              0.65
``bist_*`` inputs                            clk   -1.20 2.00        -0.88 1.38        -0.69 1.03
``bist_dout``                                clk               3.84              2.53              1.76
``rst_n``                                    clk   2.05              1.39              0.98
``rst_n``                                    hclk  2.01              1.28              0.84
``scan_in[7:0]``, ``scan_en``, ``test_mode`` clk   3.03  1.84        1.91  1.27        1.20  0.97
``scan_en``, ``test_mode``                   hclk  2.07  -0.61       1.36  -0.41       0.92  -0.28
``scan_in[8]``                               hclk  0.22  -0.06       0.11  -0.02       0.05  0.01
``scan_out[7:0]``                            clk               5.03              3.47              2.52
``scan_out[8]``                              hclk              2.55              1.63              1.08
============================================ ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The clock insertion delay, from the clock port to the clock pins inside the block, lies in these ranges:

===== ============ ============ ============
Clock Slow (ns)    Typ (ns)     Fast (ns)
===== ============ ============ ============
clk   1.16 to 2.85 0.80 to 2.05 0.59 to 1.58
hclk  0.68 to 0.74 0.44 to 0.48 0.30 to 0.33
===== ============ ============ ============

Parasitics
----------

Each SPEF file comes from OpenRCX with the kit's ``rcx_patterns.rules``, coupling capacitance below 0.1 fF
grounded. The rules hold a single model, so each corner's file is that one extraction with its
capacitance scaled to the corner as sign-off scales it: 1.12 at slow (max RC), 1.0 at typical and 0.88
at fast (min RC), resistance as extracted (``ccm_cap_scale`` in the flow set-up's ``setRC.tcl``,
``adjust_rc`` in ``flow/handoff.tcl``). A chip that times with these files must not scale them again.

Constraints
-----------

``ccm_func.sdc`` and ``ccm_shift.sdc`` are the mode constraints as committed. Both source ``sdc.tcl`` of the
installed ``signoff`` command, whose ``at_mean_arrival`` refers each port delay to the register nearest the
mean clock arrival, so they must be read where that file is present. In functional mode ``scan_en`` and
``test_mode`` are held at 0, and in shift mode both clocks run at 25 MHz with ``scan_en``, ``test_mode`` and
``rst_n`` held at 1. ``rst_n`` has no input delay in functional mode, only its bound of one core period.

Read-back
---------

``make handoff-readback`` reads the views in ``build/handoff``, or in the folder given as
``CCM_READBACK_DIR``, and fails unless every step prints its own PASS line. A crash, a time-out, a missing
file or a warning where none is allowed is a failure.

=============== ======== ===================================================================================
Views           Tool     Read and checked
=============== ======== ===================================================================================
``ccm.gds``     KLayout  one top cell ``ccm``, the layer list with shape counts, no shape on TopMetal2 or
                         TopVia2, no empty cell but the SRAMs' placeholders (``GDS_ALLOW_EMPTY``), and the
                         top cell's box equal to the abstract's outline
``ccm.lef``,    OpenROAD a ``BLOCK`` macro, each signal pin on its edge and layer, ``VDD`` and ``VSS`` as
``ccm_*.lib``            TopMetal1 straps from the south edge to the north edge, Metal1 to TopMetal1
                         obstructed over the outline and nothing on TopVia2 or TopMetal2, the same pins in
                         the abstract and in each model; the block placed as a macro in a chip of one
                         block (a two-line top netlist), and a setup and hold check on ``pix_in_valid``
                         and ``hwrite`` and the paths to ``pix_out_valid`` and ``hreadyout`` at each corner,
                         with the clock-to-output delay strictly smaller from slow to typical to fast
``ccm.v``       Yosys    the kit's cell and SRAM Liberty as black boxes, ``hierarchy -check -top ccm``,
                         ``ccm`` the only module with a body, one port bit for each signal pin of the
                         abstract
``ccm_*.spef``  OpenSTA  with ``ccm.v`` and the corner's libraries, no warning while reading, no driver
                         with loads left without parasitics, none partly annotated
``ccm_*.sdc``   OpenSTA  each mode at each corner, read after the netlist and the SPEF with no warning,
                         the clocks ``clk`` and ``hclk`` defined, then ``check_setup`` and the worst paths
                         for the log, with the clocks as the constraints leave them
=============== ======== ===================================================================================

On run 26's views every step passed, as on runs 25 and 20. On run 20's views the GDS has the top cell ``ccm`` alone, 40 layer and datatype pairs
and a box of 2115.36 by 1062.18 um, with no shape on TopMetal2 or TopVia2: the metal fill leaves them
empty, so the routed database itself is handed off. The abstract has 35, 33, 89 and 228 signal pins on the
west, east, north and south edges and 42 TopMetal1 straps for each supply net. The netlist has 385 port
bits, one for each signal pin of the abstract. Each SPEF leaves 236 drivers without parasitics, none of
them with a load, and no net partly annotated. Run 18's views had passed the same steps, and on run 09's
copy of the first floorplan (21,384 TopMetal2
fill shapes removed by hand) every step had passed too.

The abstract written from the placed database of commit da8fc98 passed the abstract's checks with the same
pin counts and straps.

``make handoff-readback-bad`` writes six broken copies of the views with ``tests/cases/readback_bad.py``,
each with one view broken, and reads each back by its own step alone. Each case must fail with the line
listed in ``tests/cases/readback_bad.txt``:

======== ===================================================== ================================================
Case     Broken view                                           Failure
======== ===================================================== ================================================
gds      a 10 um box on TopMetal2                              shapes on TopMetal2 (134/0): 1
lef      ``pix_in_valid`` 10 um in from the west edge, and     pin off the west edge, obstruction on TopMetal2
         an obstruction on TopMetal2
lib      ``ccm_fast.lib`` holding the slow model               clock-to-output not slower at typ than at fast
netlist  an instance of ``sg13g2_nand2_9``                     Yosys: module not part of the design
spef     a net of the name map renamed                         a read warning and a loaded driver without
                                                               parasitics
sdc      ``pix_in_valid`` misspelt in an input delay           a read warning
======== ===================================================== ================================================

Not read back: ``ccm_pg.v``, because the kit's Liberty files have no supply pins and the chip's LVS, which
would read it, was not run. The GDS was compared with the abstract in its outline only, and no model was
compared with flat timing of the block on the same SPEF. No view was read into a chip-level run.

Checks
------

``make handoff`` fails in these cases:

- an input is missing or empty,
- an OpenROAD session exits with an error, logs one, or runs beyond two hours,
- a name of the fill cell list is not a cell of the libraries,
- a corner gives no parasitics, as an unrouted database does,
- the model constraints keep a ``set_driving_cell``,
- a view is missing or empty,
- a netlist contains a fill cell,
- the abstract names TopMetal2, or the database holds metal fill on it,
- a supply pin lies on another layer than TopMetal1,
- a read-back step fails.

``make handoff-bad`` runs the target once with a missing GDS and once on the clock-tree database
``4_cts.odb``, and passes only when both runs fail at the expected step.
