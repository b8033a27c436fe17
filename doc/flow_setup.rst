Flow set-up
===========

The flow set-up is the platform that OpenROAD-flow-scripts reads for the block ``ccm``: the cell lists, the
tracks and routing layers, the layer RC table, the metal fill rules and the library views of each corner.
It is not committed. ``make platform`` generates it at build time into ``build/flow/platform`` with
``flow/setup/make_platform.py``, which reads the installed kit and is given the SRAM macros that the block
uses. The stage reruns when the generator or one of the kit files in its input list
(``CCM_PLATFORM_INPUTS`` in ``flow/flow.mk``) changes. The Liberty files and the SRAM views are not in that
list.

The generator only removes cells from the kit's lists and only tightens its rules. Every removal or
tightening has its reason beside it in the generator. It stops with a ``make_platform:`` message, and
writes nothing, when a kit file is missing, when a cell that it lists is not a cell of the kit, when two of
the kit's files disagree (tie cells, Liberty against LEF), when the kit asks for tap cells, or when a list
that it writes comes out empty or names anything but a kit cell.

Kit files
---------

``$FLOW_HOME/platforms/ihp-sg13g2`` is the flow's platform and ``$PDK_ROOT/ihp-sg13g2`` the PDK. Nothing
of either is copied into the repository.

================================================== ==========================================================
Kit file                                           Read for
================================================== ==========================================================
platform ``config.mk``                             don't-use, fill and tie cells, synthesis buffers,
                                                   ``GDS_ALLOW_EMPTY``
PDK ``libs.tech/librelane/config.tcl`` and         tristate, decap and clock cells, tap distance, tie cells
``sg13g2_stdcell/config.tcl``                      to compare with the platform's
``sg13g2_stdcell/synth_exclude.cells``,            don't-use
``pnr_exclude.cells``
``sg13g2_stdcell/tracks.info``                     routing tracks
platform ``lef/sg13g2_tech.lef``                   layers, Metal1 capacitance, via resistance
platform ``lef/sg13g2_stdcell.lef``                cell names and classes
platform ``lib/sg13g2_stdcell_*.lib``              every cell present at slow, typical and fast
platform ``rcx_patterns.rules``                    wire resistance, and the extraction rules themselves
platform ``setRC.tcl``                             wire capacitance of Metal2 to Metal5
platform ``fill.json``                             metal fill rules
PDK ``libs.ref/sg13g2_sram``                       LEF, GDS and Liberty of each SRAM macro
================================================== ==========================================================

The generator writes ``config.mk``, ``setRC.tcl``, ``make_tracks.tcl``, ``fastroute.tcl``, ``fill.json``
and ``tapcell.tcl``.

Cell lists
----------

============ ===================================================== ================================================
List         Cells                                                 Source and reason
============ ===================================================== ================================================
Don't-use    ``sg13g2_antennanp``, ``sg13g2_dfrbp_2``,             the platform's list, both kit exclude lists, the
             ``sg13g2_ebufn_{2,4,8}``, ``sg13g2_einvn_{2,4,8}``,   kit's tristate cells and the antenna diode
             ``sg13g2_lgcp_1``, ``sg13g2_sdfbbp_1``,
             ``sg13g2_sighold``, ``sg13g2_slgcp_1``
Clock        root ``sg13g2_buf_16``, tree ``sg13g2_buf_8``,        the kit's tool configuration
             ``sg13g2_buf_4``, ``sg13g2_buf_2``
Hold fix     ``sg13g2_dlygate4sd{1,2,3}_1``, ``sg13g2_buf_1``,     the generator's own choice, checked against the
             ``sg13g2_buf_2``                                      kit
Tie          ``sg13g2_tiehi`` (``L_HI``), ``sg13g2_tielo``         the platform, equal to the kit's tool
             (``L_LO``)                                            configuration
Fill         ``sg13g2_fill_1``, ``sg13g2_fill_2``                  the platform's list without its decap cells,
                                                                   which break rule M1.b when placed as fill
Decap        ``sg13g2_decap_4``, ``sg13g2_decap_8``                the kit's ``sg13g2_decap_*``
Tap          none                                                  the kit has no well taps or end caps
                                                                   (``FP_TAPCELL_DIST`` 0)
============ ===================================================== ================================================

The tristate cells are barred because the block has no bus with several drivers, and the antenna diode
because only antenna repair and the SRAM diode step place it, by name. ``sg13g2_sdfbbp_1`` is in the kit's exclude lists but not
in the platform's, and the generator bars it too, since no flip-flop of the block needs both set and reset.

Three lists are records only, because no step of the flow reads them. The clock tree step passes
``CTS_BUF_LIST`` and no root buffer, so ``CTS_ROOT_BUF`` has no effect. Hold repair takes any buffer that is
not barred, not only ``HOLD_CELLS``, and the routed netlist of run 09 holds 122 ``sg13g2_dlygate4sd3_1``
among its buffers. No step inserts decap cells. ``tapcell.tcl`` only removes the rows under the macros and
their halos (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` of ``flow/config.mk``).

The clock gate ``sg13g2_slgcp_1`` is barred although the RTL uses it. The wrapper ``ccm_clock_gate``
instantiates it by name, and the list only keeps synthesis and the repairs from choosing or resizing it.

The clock tree step's arguments are written out in full in ``flow/config.mk`` (``CTS_ARGS``). The tree
builder's default non-default rule (double spacing) is kept: it gives the upper half of every tree's
levels the rule, about 220 nets in this block, since each clock gate's subtree counts its own levels.
While global route keeps overflow, the router takes the rule off one clock net per thirty rounds of
rip-up (``GRT-0273``); on the first floorplan that step never ended (run 10), and the block was built
with ``-apply_ndr none`` until the towers floorplan routed without overflow (trial 17n, runs/17: 222
nets with the rule, no overflow, no ``GRT-0273``). ``make clock-ndr`` reads the logs of the global-route
stage, of the route stage, whose antenna repair routes globally again, and of the ECO and its skew step,
and fails when a net lost its rule or the router took one off in any of them; ``make signoff`` runs it.
In run 18 the global-route stage kept all 222 rules, and the ECO's incremental global route, which allows
congestion, took the rule off two clock nets (``GRT-0273``). In run 28 the antenna repairs of the
global-route and route stages took it off one clock net each, where those stages' incremental routes
left 18 one-track overflows; the route stage's log was read from run 28 on. A new block keeps
the rule and this check; it turns the rule off only on a floorplan that still overflows, and says so
in its pending list.

After the tree is built, ``flow/post_cts.tcl`` splits every clock net that drives more than the kit's
fanout limit of 8. Where a tree covers a small area, the tree builder places no buffer at its upper H-tree
levels and the root drives every buffer of the lowest level (the ``hclk`` register tree's root drove 16
in runs 17 and 18). The loads are split into groups of at most 8 along the net's longer extent, and each
group gets a buffer at its centre with the net's rule, so that every load gains the same stage. A new
block keeps this step.

The same script feeds each SRAM's clock buffer, and moves clock gates, from the tree net that gives the
wanted arrival. The placement estimate runs a wire straight across a macro, while the router must go
round a strip that no layer crosses upright, so a tap whose wire must go round a macro is ranked down by
1 ps for each um of the detour, and a gate fed that way is moved. In run 20 two such wires round the west
tower took 1.30 and 0.92 ns at slow (``runs/20``). A register is never hung more than 400 um from its
net's driver; beyond that it gets a buffer of its own next to it (``ccm_register_reach``, from run 27's
clock slew of 182 ps at typical on registers 560 to 670 um from their driver). Behind a clock gate, a
register beyond that reach gets a buffer of its group on the same gated net, so that it stays behind its
gate (in run 29 a gated leaf buffer stood 612 um from ``u_luma.u_bsr.rdata[1]``, which had 400.54 ps at
typical in trial 29b). A new block keeps the limit, and sets it anew only from its own kit's clock slew
at that distance. Every buffer that the script adds drives a net named after it with ``_net`` appended,
because a net that bears an instance's name loses its nodes when the extraction is read back
(``STA-1652``).

OpenROAD's ``check_antennas`` and ``signoff`` judge a net from the LEF's antenna values, which cannot show
the metal and gates inside an SRAM, and the kit's antenna deck counts a driver for the whole net, though
it protects a gate only through the metal that joins them. Each SRAM input therefore gets an
``sg13g2_antennanp`` diode beside its pin, and each cell input that an SRAM output drives gets one beside
its cell (``flow/sram_diodes.tcl``). The global-route stage puts them in after its timing repair, once the
repair's cells are legalized, and each ECO round does the same after legalizing its own new and resized
cells. Each diode records the pin that it serves, so a later round adds a diode only for a pin that a
repair has put on a new net. A diode goes on the free sites nearest its pin within 40 um whose 20 um bin,
five rows high, is no fuller than the placement's density target (0.62); where there are none, on the
nearest free sites within 40 um; and where no sites are free within 40 um, at its pin for the detailed
placer. Sites under a placement blockage are not used. The order and the choice of sites keep the diodes
off the sites that the repairs need: a repair's cell that finds no free site near it, in a bin that dense
logic fills, is legalized far from where the repair put it, and the repair's gain is lost (``runs/34``).
The rows begin 10 um from a macro (``MACRO_ROWS_HALO_Y``). In run 34's final database, of the 2,153 diodes
at SRAM inputs 600 stand within 16 um of their pin, 1,356 from 16 to 40 um and 197 further. The diodes
cannot go in before the clock tree: the tree builder stops on a diode in a macro's clock net (``ODB-0047``
on the diode, then a segmentation fault in its latency balancing). Diodes fixed at the floorplan beside
the pins, in trial 32, brought global-route overflow at the mouth of channel W and an ECO that crashed
(``runs/31``).

``make antenna-strict`` runs a strict copy of the kit's deck, made at run time, on ``6_final.gds``, in
which a driver or a diode protects a gate only from the metal that joins it: a ratio above 220 fails,
and one from 200 to 220 is listed and stands. ``make antenna-strict-bad`` shows it failing a gate at
316.9 and letting one at 210.8 stand, on a GDS that the kit's deck passes. ``make signoff`` runs the
check beside ``signoff``; it took 13 minutes on run 34's GDS. In run 34 it passed with no gate over 200.
A new block keeps the diodes and the check.

After detailed routing, the ECO stage (``flow/eco.tcl``) repairs slack, slew and capacitance on
parasitics extracted from the routed wires, locks every unchanged cell while the new and resized cells
are legalized, gives the changed nets new global routes, and routes only those nets again in detail
beside the kept wires, with up to four antenna rounds. Nets that the router's last report still names
are taken out and routed again, at most twice. After ``repair_design``, a step of its own buffers what
the resizer leaves on extracted nets: a buffer beside each SRAM input with too slow a slew, a strong one
beside each driver over its capacitance or slew limit, and one for each group of 8 loads of a net over
the fanout limit. After the timing repair, chains of four or more single-load ``rebuffer`` cells are
taken out and the electrical repair runs again: in run 29 the repair strung chains of 38 and 37
``sg13g2_buf_1`` on the multiplier's paths, and round 1 read -1.905 ns on extraction against -0.131 ns on
its own estimate. Rounds follow, each on the extraction of the last one's routes, up to four or until one
gains nothing, and the best round's database is kept. The best round is the one with the fewest slew,
capacitance and fanout violations, and among those the least setup and hold miss, because a pin beyond
its slew or capacitance limit is timed outside its Liberty tables. Up to run 28 the order was the other
way round, so run 28 kept round 1 (-0.292 ns, one capacitance pin) over round 2 (-0.326 ns, none), and
sign-off failed on both. Fanout is counted without antenna diodes, as sign-off counts it: the timer's
fanout list counts them, and in run 28 it listed six pins over 8 that drove 2 to 5 loads. The extraction runs in an OpenROAD process of its
own on the written database, because extraction in the ECO's own session orders every wire into branches
and drops the router's patches, and the first round of a route beside wires so rewritten counted over
500,000 violations (``runs/17``). Parasitics are estimated from the placement under the extraction, so
that the resizer estimates the nets it changes; without the estimate it took them as wires without load,
and the first round on run 22's database ended at -1.131 ns against -0.842 ns (``runs/22``). Estimates
from the global routes stopped run 20's hold repair on ``GRT-0232`` (``runs/20``). Run 18's ECO took out every signal
wire and routed the whole block again; it had 68 violations left after 16 rounds and took 2.5 hours.
Run 20's ECO routed its 1,135 changed nets in 54 minutes at 8 threads. If the detailed router stops on
the kept wires, the stage falls back to the whole-block route. A round after the first whose repairs
stop on an error of the resizer ends the rounds with the best round's database and prints the error; in
run 27 ``repair_design`` stopped at the start of round 4 on ``RSZ-0074`` (a net's global route no longer
reached all its pins) after round 3 had brought setup from -3.316 to -0.037 ns. Any other failed ECO
leaves the best finished round's database, or else the detailed router's, to go on and fails ``make
signoff`` at its end. It is part of the flow, not of the set-up.

The repairs cannot shorten a path that is deep in logic, and in run 25 every setup miss left after the
ECO was a capture register of the multiply's stage 1, whose next stage had over 4.6 ns of slack. The
ECO stage therefore ends with ``flow/eco_skew.tcl``, which delays the clock of such registers. The
flip-flops that miss setup at slow on the extraction are grouped by their clock net, and each group is
put behind the shortest of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` that leaves 0.05 ns of setup
both at the registers and on the paths that they launch. A group that no cell fits keeps its clock, and
so does every port register, because the clock checks hold port registers within 0.5 ns of the clock's
mean arrival. The step first buffers the slew, capacitance and fanout violations that the ECO's kept
round left, as the ECO's rounds do. Hold is then repaired to just under its worst slack before the step, so
that only the paths into the delayed registers are repaired, and the changed nets are routed beside the
kept wires. The result is kept when its extraction has fewer slew, capacitance and fanout violations than
the ECO's, or as many and better setup, with hold no worse, and when no clock pin that it moved and no
delay cell input is over 150 ps at slow (``CCM_SKEW_CLOCK_SLEW_PS``). Sign-off reads that limit at typical,
but the step loads only slow and fast, so it holds the stricter corner. A group over the limit on the
estimate keeps its clock. In trial 28a one register alone behind a delay cell had 248 ps at typical. On a
copy of run 25's database the step put ten registers of ``u_stats.u_mac.partial`` behind five delay
cells and added hold cells on their scan inputs. At sign-off setup went from -0.314 to -0.090 ns at
slow, hold from 0.032 to 0.029 ns at fast, and the electrical misses from two pins to one (``runs/25``).

Where no delay cell leaves 0.05 ns on both sides, the step takes the one of ``sg13g2_buf_1`` and the delay
cells that leaves most on the worse side, if that is positive; ``u_stats.u_mac.a_op[6]``, 0.085 ns short
with 0.223 ns on the paths it launches, gets ``sg13g2_dlygate4sd1_1`` that way (0.086 and 0.037 ns). The
ECO and the step read slew, capacitance and fanout from ``report_check_types``' list of the 1,000 worst
pins, in fF and ps, and not from its list of violators: that list left out an SRAM output 0.94 fF over its
64 fF limit and three buffers over the fanout limit of 8 on run 25's database, so the ECO counted one
capacitance pin where there were three. The buffers of the electrical step take slew and capacitance 2%
inside their limits. On a copy of run 25's ECO database the step so changed ended at +0.0004 ns of setup
at slow, 0.027 ns of hold at fast and no slew, capacitance or fanout pin, by ``signoff``'s timing,
electrical, clock, routing and antenna checks (``runs/26``).

Synthesis takes ``sg13g2_buf_1`` as the smallest buffer and ``sg13g2_buf_4`` with 6 fF as ABC's driver
and load, all from the platform.

Tracks and layers
-----------------

The tracks come from the kit's ``tracks.info``, which match the cells' pin grid. The platform's own
``make_tracks.tcl`` differs on Metal5 (3.48 um across) and on the TopMetal1 offset (1.46 um), and is not
used.

========== ========== ========== ============== ============== ===================================
Layer      Direction  Pitch (um) Tracks in x    Tracks in y    Use in the block
                                 (offset/pitch) (offset/pitch)
========== ========== ========== ============== ============== ===================================
Metal1     horizontal 0.42       0 / 0.48       0 / 0.42       cell pins and supply rails only
Metal2     vertical   0.48       0 / 0.48       0 / 0.42       signals, north and south pins
Metal3     horizontal 0.42       0 / 0.48       0 / 0.42       signals, west and east pins
Metal4     vertical   0.48       0 / 0.48       0 / 0.42       signals
Metal5     horizontal 0.42       0 / 0.48       0 / 0.42       signals, grid straps over the SRAMs
TopMetal1  vertical   2.28       1.64 / 2.28    1.64 / 2.28    grid straps, which are the supply pins
TopMetal2  horizontal 4.0        2.00 / 4.00    2.00 / 4.00    none, it belongs to the chip
========== ========== ========== ============== ============== ===================================

Signals are routed on Metal2 to Metal5 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``), below the kit tool
configuration's TopMetal2. Global routing holds back capacity on each layer, more than the platform's 0.05:

====== ==========
Layer  Held back
====== ==========
Metal2 0.65
Metal3 0.3
Metal4 0.15
Metal5 0.15
====== ==========

Metal2 loses most, to the cells' pin access and the vias down to Metal1. Metal3 keeps 0.3, because at
0.5 the mouths of the channels between SRAM strips, which only Metal3 and Metal5 cross, offered fewer
tracks than the nets that must pass them (``runs/10``).

The grid itself is set by ``flow/pdn.tcl`` and is not part of the set-up.

Metal fill
----------

``fill.json`` is the platform's, without TopMetal2, because TopMetal2 over the block is the chip's. Fill
shapes are drawn on datatype 22 and may reach the outline.

========= ========= ================== ============= =================
Layer     GDS layer Shape (um)         Space to fill Space to design
========= ========= ================== ============= =================
Metal1    8         2.0 x 5.0          1.2           1.0
Metal2    10        5.0 x 2.0          1.2           1.0
Metal3    30        2.0 x 5.0          1.2           1.0
Metal4    50        5.0 x 2.0          1.2           1.0
Metal5    67        2.0 x 5.0          1.2           1.0
TopMetal1 126       10.0 x 5.0         3.0           4.9
========= ========= ================== ============= =================

RC table
--------

``setRC.tcl`` gives the estimates before extraction. Metal2 to Metal5 take the unit R and C of
``flow/setup/layer_rc.txt``, which ``make rc-table`` fits to the extraction of a routed block; this one
comes from the detailed-routed database of run 18 (``5_2_detail.odb``, commit 6f80cfc), before the ECO and
without metal fill. Metal1, which the platform leaves at a placeholder of 1e-10, takes the technology
LEF's area capacitance times the width plus both edges.

========= ================== ================= ========================================
Layer     R (kohm/um)        C (pF/um)         Source
========= ================== ================= ========================================
Metal1    6.875e-4           6.8784e-5         technology LEF
Metal2    4.46064e-4         1.39178e-4        ``layer_rc.txt``, extraction of run 18
Metal3    4.42265e-4         1.84530e-4        ``layer_rc.txt``, extraction of run 18
Metal4    4.36243e-4         1.71325e-4        ``layer_rc.txt``, extraction of run 18
Metal5    4.39065e-4         1.89590e-4        ``layer_rc.txt``, extraction of run 18
TopMetal1 1.09756e-5         1.1085e-4         technology LEF
TopMetal2 5.50001e-6         9.006e-5          technology LEF
========= ================== ================= ========================================

Before the table, the platform's correlation gave Metal2 to Metal5 4.4e-4 kohm/um and 1.69121e-4,
1.82832e-4, 1.66454e-4 and 8.57431e-5 pF/um. The generator falls back to it when ``layer_rc.txt`` is
absent.

Via resistance is the technology LEF's: 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on
TopVia2. That is ten times the platform's table on Via1 to Via4. Before routing, signal wires take the
average of Metal2 to Metal5 and clock wires that of Metal4 and Metal5.

The table above is the nominal. Sign-off extracts once with the same rules and times the slow corner
with max RC and the fast corner with min RC: its parasitics files are that one extraction with
``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast, resistance unscaled. ``setRC.tcl`` therefore sets each
layer's capacitance at each corner as the nominal times ``CAP_SCALE`` of the generator (slow 1.12, fast
0.88, any other corner 1.0), for the estimates before routing, and defines ``ccm_read_spef``, which
reads an extracted SPEF at each corner with the corner's scale in its ``*C_UNIT`` line. The ECO, ``make
clock-report`` and ``make rc-correlation`` read their extraction through it, and ``make handoff`` writes
each corner's SPEF scaled (``adjust_rc``). Up to run 23 the flow estimated and extracted at nominal at
both corners, and its last timing read about 0.5 ns better than sign-off's at slow (run 22: setup -0.40
against -0.91 ns in the flow's final report and in sign-off, and no slew or capacitance miss in the
ECO's last extraction where sign-off found 9 and 18 pins).

Corners
-------

====== ======================================= =======================================
Corner Standard cells                          SRAMs
====== ======================================= =======================================
slow   ``sg13g2_stdcell_slow_1p08V_125C``      ``*_slow_1p08V_125C``
typ    ``sg13g2_stdcell_typ_1p20V_25C``        ``*_typ_1p20V_25C``
fast   ``sg13g2_stdcell_fast_1p32V_m40C``      ``*_fast_1p32V_m55C``
====== ======================================= =======================================

The kit has no fast SRAM library at -40 C, so the SRAMs take -55 C. The generator takes each SRAM's views
from the PDK and refuses a Liberty view whose output load limit is under 1 fF, because the platform's
copies limit it to 6.4e-14 pF and stop the resizer (RSZ-0169). The flow closes timing at slow and fast
(``CORNERS`` in ``flow/config.mk``). Typical is used by the hand-off.

Use for a new block
-------------------

A new block on this kit reuses the generator as it is and gives it its own macros with ``--macro``.

A new block must:

- keep every list a subset of the kit's and write the reason for each further removal or tightening in
  the generator, next to it,
- put its own settings, such as halos, density, utilization and the stage margins, in its own
  ``flow/config.mk`` and not in the set-up,
- regenerate the set-up when the kit changes, also after a change of a Liberty file or an SRAM view, which
  ``make platform`` does not notice,
- set the RC table from its own correlation once it has a routed database.

A new block must not:

- add a cell that the kit bars, or use a cell that is not in the kit,
- lower a layer adjustment below the platform's, route signals above Metal5, or fill TopMetal2 when the
  chip owns it,
- edit the generated files or copy kit files into its repository.

Correlation
-----------

``make rc-table`` fits the unit R and C of each signal layer to the extraction of a routed block and writes
them to ``flow/setup/layer_rc.txt``, which the generator then takes in place of the platform's
correlation (``--rc-table``). ``make rc-correlation`` compares the layers' unit R and C before routing with
extraction (within 5%) and the global-route delay of the 100 worst setup paths with their extracted
delay (within 10%). On run 18's detailed-routed database, with the platform's correlation before the
table, the unit R of every layer was within 1.4% of extraction, the capacitance of Metal2 was 21.5% high
and that of Metal5 54.8% low, and 24 of the 100 paths were off by more than 10% (29.9% at most, mean
-3.0%); the first floorplan (``runs/09``) gave 24% and 54% and 11 paths. The table fitted there is in the
set-up. With it, ``make rc-correlation`` found every layer within 1.9% and 3 paths beyond 10% in runs 25
and 26, passed in run 27, found every layer within 0.9% and 2 paths beyond 10% (largest 10.30%, mean
+1.43%) in run 28, and passed in run 30 (every layer within 0.7%, largest path 5.34%, mean -0.53%). Each run of the check writes the correlation table, per layer and per path, to
``build/checks/rc/rc_correlation.txt``; run 28's is committed as ``flow/setup/rc_correlation.txt``.

Stage margins
-------------

``flow/stage_margins.toml`` holds the setup and hold margins of placement, clock tree and global routing,
each with its reason. The clock-tree and global-route margins are also the repair margins of those
stages. The placement margins are run 24's drift to sign-off. The clock-tree and global-route margins
hold the earlier repair margin of 0.05 ns, and ``make stage-margins`` failed in runs 25 to 28 and 30.
In run 28 the drift from global route was -2.558 ns of setup, most of it the ECO's
repair of the paths that global route left failing, and from the clock tree +0.301 ns at slow and
-0.923 ns at fast. A new block sets its margins from its own drift, and takes a repair margin from it
only where global route ends near that margin.
