Run 22: clock taps round the towers, and an ECO in rounds with its own electrical step
======================================================================================

``make -k signoff NUM_CORES=8`` from a clean checkout of commit 184800b in a fresh build folder, started
at 08:18 UTC. Its stages from synthesis to detailed routing ran at 184800b, which carries the clock taps
that avoid detours round the towers (``flow/post_cts.tcl``, c2d8074). The ECO was stopped twice and the
checkout moved, each time by commits that change only ``flow/eco.tcl``: to 1e7651d after its first round
(below), to 5ff9835 and then to 3695ce4, whose first version stopped on an unread line of its own
violator report (``FLW-0135``, a fanout slack that OpenSTA prints blank). ``make -k signoff
NUM_CORES=8`` was started again in the same checkout each time, every stage to detailed routing was
found up to date by its input digests, and the ECO and every later stage ran at 3695ce4. The whole make
took 160 minutes of the last start, 56 of them the ECO and 90 the kit's DRC deck.

Up to detailed routing the run repeats trial 21 (runs/20) exactly: the same figures before the ECO
(setup -1.153 ns, hold -0.359 ns, 55 slew and 33 capacitance violations on the flow's extraction), no
overflow before global route's repairs, one clock net losing its rule (``GRT-0273`` on
``clknet_2_3_1_clk_regs``), and no violation after detailed routing.

The ECO's estimate of the nets it changes
-----------------------------------------

The ECO of 184800b reads only the extracted parasitics. Its first round on this database ended at
-1.131 ns with 43 slew violations; the worst path was a ``test_mode`` recovery path through a
``sg13g2_buf_1`` that the round itself had put on 294 fF (``fanout15474``), since a net that the resizer
changes has no parasitics without an estimate. The same round with placement estimates under the
extraction (trial on a copy of the database, 4 threads) ended at -0.842 ns with 7, and a second round at
-0.589 ns. A third round on that result went back to -0.922 ns. From 1e7651d the ECO estimates from the
placement again, runs up to four rounds until one gains nothing, and from 5ff9835 keeps the database of
its best round.

Two faults were found in the ECO's own reading of the extraction:

- ``repair_design`` on extracted nets finds the violations and changes nothing: on the trial's database
  after two rounds it reported 43 slew and 69 capacitance violations inside its 20% margins and inserted
  no buffer, and it never split the two SRAM bit-mask nets with 15 macro loads each (fanout limit 8).
  From 5ff9835 a step of the ECO reads ``report_check_types`` and puts a ``sg13g2_buf_4`` beside each
  macro input with too slow a slew, a ``sg13g2_buf_8`` beside each driver over its capacitance or slew
  limit, and one buffer for each group of 8 loads of a net over the fanout limit. On the trial's
  database it placed 19 buffers and left no violation.
- The SRAM clock buffers and clock splits bear their nets' names, so the extraction's node names
  ``NET:N`` were read as pins of those instances (938 ``STA-1652`` warnings). The ECO now renames them
  first, as the finish stage does.

=========== ============ ============ ======== ==============
ECO round   Setup (ns)   Hold (ns)    Slew     Capacitance
=========== ============ ============ ======== ==============
before      -1.153       -0.359       55       33
1           -0.742       0.052        0        0
2           -0.540       0.052        0        0
3           -0.396       0.052        0        0
4           -0.885       0.053        0        0
=========== ============ ============ ======== ==============

The fourth round gained nothing, and the database of round 3 was kept. The electrical step placed 19
buffers in round 1 and none later. The detailed router ended every round with no violation.

Sign-off
--------

================================ ============================== ==============================
Check                            Run 22                         Run 20
================================ ============================== ==============================
setup, slow, ``func``            -0.910 ns, 50 endpoints,       -2.167 ns, 104 endpoints,
                                 11.5 ns in all                 51.8 ns in all
setup, typical and fast, shift   met                            met
hold                             met (0.035 ns at fast, u_bsr   -0.011 ns at fast
                                 ``A_DIN[14]``)
slew, slow                       9 pins (worst u_gg ``A_MEN``   41 pins (worst 1.005 ns)
                                 0.626 ns against 0.595)
capacitance, slow                18 pins (worst ``_59933_/Y``   22 pins (worst 345 fF)
                                 334 fF against 300)
fanout                           met                            2 buffers at 15
clock pin slew, typical          679.7 ps on 2 pins             300.6 ps on 2 pins
                                 (u_gg ``read_done``)
port register skew               0.199 ns, met                  0.552 ns
antenna                          met                            1 net (214 against 200)
DRC, LVS, routing, grid, IR      pass                           pass
================================ ============================== ==============================

The failing endpoints lie in the statistics multiply-accumulate (26), the coefficient fetch (9), the luma
access (7), the zone table (3), the north BIST read-back (3) and two control clock gates. The worst path
runs from ``u_luma.s1_luma[0]`` to ``u_luma.access_data[18]``. The ``clk`` arrival spread at slow on sign-off's
parasitics is 1.18 ns (``make routed-timing`` and sign-off's clock check), against 1.54 ns in run 20.
The clock taps took 0.36 ns off it, and the rest lies between the free registers (up to 3.26 ns) and the
gated ones (up to 2.76 ns).

The 9 slew and 18 capacitance pins are left by the last rounds' routes: the ECO's figures after round 3
had none, on the flow's extraction. The slew pins are SRAM inputs of u_gg, u_sa and u_bsr.

The project's post-route scripts: ``make clock-report`` passed. ``make rc-correlation`` failed its paths
on the detailed-routed database (mean +1.47%, largest 11.34%, 3 of 100 beyond 10%); every layer's unit R
and C is within 0.8% of extraction. ``make stage-margins`` failed, with the margins unset or at 0.05 ns.
The drift to sign-off was, at slow: setup -1.150 ns from placement, +0.923 ns from the clock tree,
-0.030 ns from global route; hold at fast +0.015 ns from the clock tree and -0.645 ns from global route,
where the ECO's hold repair is counted as drift. The hand-off views were built from the final database
and every read-back step passed.

Probes that were not merged
---------------------------

- Yosys with ABC's speed script (``ABC_AREA = 0``), ``make place NUM_CORES=4`` in a scratch checkout:
  47,728 cells against 42,326, cell and macro area 1.254 against 1.168 mm2, placement WNS -2.40 against
  -2.99 ns. Not taken, since the luma access path's cells are what the rounds of the ECO already resize.
- A register for ``s1_x[4:0] != 0`` beside ``s1_x``, to take the column-start decode out of the luma
  access adder: bench, coverage and mutants passed, but at global route the path's worst start was
  ``s1_x[5]`` (odd and even column select) in both runs, and one net of the trial took a 1.9 ns detour.
  Not taken.

Open
----

Setup at slow in ``func`` (-0.910 ns), 9 slew and 18 capacitance pins, the clock pin slew behind u_gg's
capture gate, the path part of the RC correlation and the stage margins. The flow times the
``test_mode`` and ``scan_en`` ports at the core period with the scan ports free, although both ports are
constant in either mode at sign-off; their recovery paths took the worst places in the ECO's first round
and in the trial with the luma register.
