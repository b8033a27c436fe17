Release 1.0
===========

Release 1.0 is commit ``b1d0592``. **It is not signed off**: ``signoff`` ends ``SIGNOFF
OPEN`` on it, with setup and one capacitance pin open on their pending rows. It is handed to chip
integration as the best routed block so far, with the figures below and the open items at the end.

The release run
---------------

Run 26 (:doc:`26-skew-step-full-run`) is the release run: ``make -k signoff NUM_CORES=8`` from a clean
checkout of ``b1d0592`` in an empty build folder, one command on 8 threads, started at 01:55 UTC on
2026-12-25 at the start of a session and finished at 06:27 (4 h 32 min). The README's targets table,
``runs/index.rst`` (rows 26) and ``runs/signoff.csv`` come from it, and so do the hand-off notes
(``doc/handoff.rst``) and the routed picture (``doc/ccm_routed.png``). ``make`` ended with exit status 2
and ``signoff: failed: rc-correlation stage-margins``.

After the release, ``.ci/run`` was run again on a clean clone of ``b1d0592`` with an empty HOME on the
same machine: exit 0 in 14 min 46 s. The release stays buildable from its commit: ``git checkout b1d0592 &&
make signoff NUM_CORES=8``.

What 1.0 contains
-----------------

- The RTL of ``ccm`` at ``NUM_MATRICES`` = 4, frozen at ``b33d460`` with the registered BIST read-back
  buses of the towers review (P2), the bit-exact model (``model/``) and the bench with its twelve runs,
  including every SRAM word read back through BIST, each reset alone with a transfer in the first cycle
  after it, and review cases S5, S8 and S10.
- Constraints for ``func`` and ``shift`` (``constraints/``), every exception with its reason.
- The flow set-up generated from the installed kit (``flow/setup/make_platform.py``) with its reference
  (``doc/flow_setup.rst``), the RC table fitted to extraction (``make rc-table``) and the stage margins
  (``flow/stage_margins.toml``).
- The towers floorplan with its check and four bad cases, the grid, scan stitching by location with the
  shift simulation, the designed clock trees with the SRAM clock lead, repair at global route, and the
  ECO on the routed database with its rounds and the clock skew step.
- ``make handoff``: GDS (TopMetal2 empty), LEF, Liberty at slow, typical and fast, netlists, SPEF by
  corner and SDC by mode, built from the final database of ``make signoff`` and each read back by the tool
  that uses it (``doc/handoff.rst``); the views are built, not committed.
- The documents for the chip team (``doc/integration.rst``, ``doc/interface.rst``), the plan
  (``doc/spec.rst``), the review table (``doc/design_review.rst``) and the run records (``runs/``).

Sign-off state (run 26)
-----------------------

``SIGNOFF OPEN ccm (not signed off): 26 passed; open: slack, electrical``. The groups not applicable to
this run were lock, frozen, rebuilt, levels, faults and record.

=============================== ===============================================================
Check                           Run 26 on ``b1d0592``
=============================== ===============================================================
setup, slow, ``func``           -0.090 ns on 2 of 10,699 endpoints (0.095 ns in all), open
hold                            0.029 ns at fast, met at every corner in both modes
slew, capacitance, fanout       ``u_stats.u_wc.u_macro/A_DOUT[52]`` 64.94 fF against 64, open
clocks                          pass (clock pin slew at most 131.83 ps at typical)
DRC (the kit's deck), LVS       pass; metal density is not checked by sign-off
IR drop                         0.07% on VSS, 0.04% on VDD (2% allowed)
routing, antennas, grid,        pass
equivalence, bench, coverage,
mutants, gate-level simulation
``make routed-timing``          ran; its hold figure (-1.818 ns) was wrong, see below
``make clock-ndr``,             pass
``clock-report``, ``handoff``
``make rc-correlation``         fails: 3 of the 100 worst paths beyond 10% (largest 11.8%)
``make stage-margins``          fails: drifts beyond the stage margins
=============================== ===============================================================

``make routed-timing`` of run 26 reported a hold miss of -1.818 ns at slow on an input port path, where
sign-off read +0.029 ns. The figure was the script's fault, found after the release on run 27: it read
the SDC without marking the clock tree as built, so the SDC's port budgets, which count from the mean
clock arrival, found the clocks ideal, and every input port path missed hold by the insertion delay. The
script is fixed on main (commit ``0729878``); on run 27's database it read hold 0.05 ns, as sign-off did.
The fixed script was not run on run 26's database, which was on a machine that has since been replaced,
so 1.0 has no routed-timing hold figure of its own; sign-off's 0.029 ns is its hold figure.

Open items of 1.0
-----------------

Each is in ``signoff/pending`` with its figure and cause.

- Setup -0.090 ns at slow in ``func``: ``u_stats.u_mac.a_op[6]`` from ``u_stats.frame_width[0]``
  through the width subtraction, and ``u_apply.u_fetch.difference[28]`` (-0.005 ns). The attempts so far:
  the ECO's rounds, its clock skew step (no delay cell fitted ``a_op[6]``), and, after 1.0, the skew
  step's fallback cell and the registered block grid.
- Capacitance 0.94 fF over the limit on one SRAM output, left by the ECO because the list of violators
  it read missed the pin.
- ``make rc-correlation`` and ``make stage-margins`` fail with the figures of the README.
- The ECO's rounds after the first lose setup on this database (-0.315, -0.392, -0.431, -0.502 ns).
- ``make routed-timing`` of 1.0 reads the wrong hold figure on input port paths (fixed after 1.0).
- Two mutant survivors that no port shows within the specification, and the ``rst_n`` crossing taken on
  its written reason.

After 1.0
---------

Main goes on from 1.0 with the ECO's reading of the worst-pin list and the skew step's fallback cell
(``59f3ad0``) and the registered block grid in the statistics unit (``533538e``). Run 27 is ``make
signoff`` of commit ``ad25c34``, which has both (:doc:`27-block-grid-full-run`).
