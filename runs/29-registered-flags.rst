Run 29: registered sequencer flags, and the ECO's buffer chains
===============================================================

Run 29 is ``make -k signoff NUM_CORES=8`` from a clean checkout of commit 7c0b6e1 in an empty build
folder, started at 17:35 UTC on 2026-12-25. It is the first run with the statistics sequencer's column
flags and the luma unit's size checks in registers (c7abb38), the change that run 28's worst paths asked
for. It was stopped by hand at 20:17, in the clock skew step after the ECO, because the ECO had ended at
-1.905 ns and the run could not reach sign-off within the session. It has no sign-off figures.

The stages took: synthesis and placement 10 min, clock tree 4.5 min, global route 9 min, detailed route
23 min, ECO 111 min (round 1 alone).

The RTL change
--------------

Run 28's misses started at two registers. ``u_stats.u_mac.a_op[15]`` (-0.292 ns) came from the block column
register and spent about 2 ns in the column compares before the operand select decode, and the sequencer's
``step`` and ``phase`` (-0.224 ns) came from ``u_luma.active_width`` through the width subtract and the size
compares into ``prev_complete``. Commit c7abb38 forms the sequencer's next state in one ``always_comb`` and
loads ``first_column`` and ``end_column`` from the next column and the next frame's last column. The luma
unit loads ``width_last``, ``height_last`` and ``size_bad`` from the shadow size on the size register's own
gated clock.

``make bench`` passes all twelve runs with the property ``column_flags_current``, which checks the flags
against the compares in every cycle of a pass. A copy that loads ``first_column`` from the current column
fails all twelve runs on it. ``signoff run --only lock,design,bench,mutants,coverage`` passed, with the two
known survivors. The Icarus copy of the reset check needed one more cast (7c0b6e1).

A formal equivalence of the old and new RTL was tried and gave no result. Yosys's ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` on a ``clk2fflogic`` model of ``ccm_luma``, with the SRAM read data as
shared inputs, left 227 equivalence points unproven, because the clock gates' latches and the edge
detectors that the model adds are not matched between the two designs. A miter of the two designs under
SymbiYosys with ``abc pdr`` and ``multiclock on`` ran 50 minutes on ``ccm_luma`` without an answer and was
stopped. Neither is a proof, and the statistics unit was not tried.

Placement, clock tree and global route
--------------------------------------

=====================  ======================  ======================
Stage                  Run 28 (0729878)        Run 29 (7c0b6e1)
=====================  ======================  ======================
placement              -3.31 ns, TNS -367      -2.79 ns, TNS -295
clock tree             +0.008 ns, hold 0.050   +0.051 ns, hold 0.050
global route repair    stopped at -0.988 ns    stopped at -0.379 ns
global route report    -2.85 ns, TNS -87       -0.86 ns, TNS -10.9
=====================  ======================  ======================

The worst path at global route now starts at ``u_stats.pass_row[3]`` and runs through the pass-row
compares (a chain of ``nor2`` and ``inv`` of about 2 ns) and the operand select decode to
``u_stats.u_mac.a_op[3]``, -0.86 ns. The column path is gone from the top of the list. The first global
route took the clock rule off ``clknet_2_3_1_clk_regs`` while it removed overflow, before any repair::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_1_clk_regs

The detailed route ended with 0 violations.

The ECO and its buffer chains
-----------------------------

The ECO read -0.836 ns on extraction, with 67 slew, 52 capacitance and 2 fanout violations. Round 1's
timing repair ended at -0.131 ns on its estimate, but its route left 8 violations after 32 rounds of the
router and two reroutes of the nets that the report named, and the extraction read::

    eco before: setup -0.836 ns, hold 0.027 ns, 67 slew, 52 capacitance and 2 fanout violations
    eco after round 1: setup -1.905 ns, hold 0.051 ns, 0 slew, 1 capacitance and 0 fanout violations
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    eco round 2: the repairs stopped (GRT-0703); the rounds end, nothing of round 2 is kept
    eco: the database of round 1 is kept, the best of the rounds

Every one of the misses after round 1 ends at a ``u_stats.u_mac.partial`` register of the statistics
multiplier. The worst path, from ``u_stats.u_mac.b_op[2]`` to ``partial[15]``, runs through 35
``sg13g2_buf_1`` in series (``rebuffer19807`` down to ``rebuffer19773``), 4.8 ns in all. Round 1's database
holds five chains of four or more single-load ``rebuffer`` cells (38, 37, 5, 4 and 4 cells). The detailed
database before the ECO has one, of 6. The round was kept, because its single capacitance pin counted for
more than its setup. Commit 454297c takes such chains out after the ECO's timing repair and repairs the
electrical limits on the nets they leave. Tried on round 1's database, it finds the five chains and takes
out their 88 cells.

Trial 29a: the pass-row flags to global route
---------------------------------------------

Commit ef63d6f registers the pass-row flags as well (``new_row``, ``old_sums``, ``leave_row``, ``point_valid``,
``old_slopes``, ``leave_slope``, and the last block row and last flush row compares), with the property
``row_flags_current``. The bench passes, and a copy that loads ``old_sums`` from the current pass row fails
all twelve runs on the property. ``signoff run --only lock,design,bench,mutants,coverage`` passes with a
new survivor: ``u_stats.last_block_row`` without its reset. That flag is loaded in every clock, during the
reset too, and is read only in a pass, which starts one clock after the reset ends at the earliest, so no
output shows the missing reset.

``make groute NUM_CORES=6`` from a clean checkout of ef63d6f: clock tree +0.051 ns (hold 0.050), global
route -0.76 ns (TNS -36.65; the repair stopped at -0.518 ns), no GRT-0273. The worst path is now the
multiplier itself, ``u_stats.u_mac.b_op[3]`` to ``partial[41]``, in which ``b_op`` is clocked through the
gated ``b_clk`` at 2.94 ns and ``partial`` at 2.44 ns, so the launch is 0.5 ns late. Trial 29a went no
further than global route.

Trial 29b: the ECO without the chains
-------------------------------------

Trial 29b ran ``flow/eco.tcl`` of commit 454297c, with two rounds at most, on a copy of run 29's
detailed-routed database, then fill, finish and ``signoff run --only slack,electrical,clocks``. The clone
held commit 7c0b6e1 with the ECO and skew step files of 454297c; the skew step was not run. The timing
repair strung the same five chains again, and they were taken out::

    eco round 1: 5 buffer chains of 37, 38, 4, 5, 4 cells taken out
    [INFO RSZ-0026] Removed 94 buffers.
    eco after round 1: setup -1.377 ns, hold 0.050 ns, 0 slew, 2 capacitance and 0 fanout violations
    eco round 2: 3 buffer chains of 4, 4, 7 cells taken out
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    eco round 2: the repairs stopped (GRT-0703); the rounds end, nothing of round 2 is kept

``remove_buffers`` reported 94 buffers for the 88 names it was given; the other six were not identified.
Round 1's route converged (0 violations), where run 29's left 8.

=====================  ==========================================================================
Check                  Trial 29b
=====================  ==========================================================================
setup, slow, func      -1.377 ns on 27 of 10,753 endpoints (19.02 ns in all), every one a
                       ``u_stats.u_mac.partial`` register; met at typical (2.548 ns), at fast and in shift
hold                   met at every corner in both modes, worst 0.0496 ns at fast
electrical             two capacitance pins at slow: ``u_luma.u_bsr.u_macro/A_DOUT[13]`` 67.27 fF
                       against 64 and ``u_stats.part_height[0]`` 301.1 fF against 300; slew and fanout met
clocks                 FAIL: 14 clock pins over 150 ps at typical, worst
                       ``u_luma.u_bsr.rdata[1]`` at 400.54 ps; port register skew met
=====================  ==========================================================================

The worst path, ``u_stats.u_mac.b_op[2]`` to ``partial[42]``, is the multiplier itself: a chain of
``xor2_1`` and ``xnor2_1`` cells at 0.25 to 0.45 ns of slew each, launched at 2.694 ns through the gated
operand clock and captured at 2.158 ns, so 0.54 ns is lost to skew. The ECO's repair reported -0.131 ns on
its estimate in both run 29 and the trial, against -1.905 and -1.377 ns on the extraction of its routes.
Why the estimate misses by more than a nanosecond in the multiplier was not found in this session.

The clock slew failure comes from run 29's clock tree, not from the ECO: in ``4_cts.odb``,
``clkbuf_4_4__f_u_luma.u_bsr.capture_clk`` stands at x = 800 um and drives four registers, among them
``u_luma.u_bsr.rdata[1]`` at x = 188 um, 612 um away. The clock tree step's reach limit of 400 um applies
only to the free tree (the registers that no clock gate feeds) and only where a macro stands between the
driver and the register, so this gated branch was not looked at.

Commit 097d210 buffers registers behind a clock gate that stand beyond the reach from their driver, in
groups on the same gated net. The clock-tree stage of that commit was rerun on run 29's placement (the
stage alone, 8 threads). Every line of its log that run 29 had came out the same, and the new step added
five ``sg13g2_buf_8`` for 15 registers 463 to 619 um from their drivers::

    clock tree: u_luma.u_bsr.rdata\[1\]$_DFF_PN0_/CLK is 619 um from its driver on clknet_4_4__leaf_u_luma.u_bsr.capture_clk
    clock tree: 4 registers behind ccm_clock_reach_2 at (223, 428) on clknet_4_4__leaf_u_luma.u_bsr.capture_clk
    clock tree: 15 registers behind gates buffered beyond the reach limit

The stage ended at +0.051 ns setup and 0.050 ns hold, as run 29's did. On the placement estimate the
clock slew at ``u_luma.u_bsr.rdata[1]`` went from 135.0 to 42.9 ps at slow. This database was not routed.

What was not run
----------------

Run 29 did not reach the skew step's end, finish, sign-off or any post-route script. Its DRC, LVS,
electrical, clock and stage-margin figures do not exist. Trial 29b ran only the slack, electrical and
clock checks of sign-off, without the skew step, and none of the project's post-route scripts. Trial 29a
stopped at global route. Commit ef63d6f has no detailed route yet.
