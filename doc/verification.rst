Verification
============

The reference is the bit-exact Python model in ``model/ccm_model.py``, written from :doc:`spec`. It reads the
same pixel words and register program as the testbench and gives the expected output word of every cycle.
``model/gen_cases.py`` writes the case files in ``tests/cases/`` from it, and ``make model-test`` runs the
model's own tests and checks that the committed cases are exactly what the generator writes.

The testbench ``tb/ccm_tb.sv`` was written from the specification alone. It drives the pixel port in every
cycle, runs an AHB-Lite master on ``hclk`` and checks every output in every cycle, valid or not. Where a run
has no case file, the bench computes the expected pixels itself from the specification's arithmetic for a
frame on the default position. Every streaming run prints ``FIGURE latency_cycles``, and the workload run
prints ``FIGURE pixels_per_cycle``. A run with BIST reads prints ``FIGURE bist_words_read`` and
``FIGURE bist_read_pairs``, the number of SRAM words whose read data was checked and the number of ordered
pairs of SRAMs read in consecutive cycles, and it fails if any of the eight SRAMs was never read back.

Runs
----

=============== ====================================================================== ================
Run             Content                                                                Review case
=============== ====================================================================== ================
``workload``    four 128 x 104 frames with a pixel in every cycle, new matrices        throughput
                committed for the last frame
``commits``     five frames, a new regularization, zone table and matrices committed   R3, S1
                for every frame
``sizes``       64 x 104, 65 x 104, 72 x 129, 100 x 161, 64 x 150, 136 x 120, a        R4, R9, S6, S7
                103-line frame, and a 1000 x 104 frame followed by 64 x 104 frames
``widths``      every width from 65 to 72 on gapless lines, each for two frames of     S5, S8
                129 or 161 lines, so that the last block column is 1 to 8 pixels wide
                and the last block row one line tall, then two 1920 x 129 frames back
                to back, the second on the first one's grid
``flat``        flat frames with eps 0                                                 R10
``clamp``       positions beyond both clamp limits, default position 0xFFF             R8
``errors``      short lines and early ends, then a commit of the right size, a long    S4
                line and extra lines
``bist``        ``bist_en`` raised and dropped in mid-frame, recovery after a new      R5
                commit, and a window between frames in which every word of every
                SRAM is written and read back, with every ordered pair of SRAMs read
                in consecutive cycles
``bist_commit`` a commit sampled by a start of frame, then BIST while ``CTRL.COMMIT``   S10
                still reads 1 and the previous frame's flush runs, the zone table
                uncommitted after BIST, three frames that must not use the grid, and
                recovery
``ahb``         register map, every ERROR case, write-1-to-clear and ``irq``, zone     S10
                accesses across one-cycle BIST pulses, BIST while a commit is pending
``reset_core``  ``rst_n`` alone in mid-frame and in mid-transfer, a one-cycle reset,   R1, R2, S3
                a transfer addressed at the first ``hclk`` edge after the release
``reset_ahb``   ``hresetn`` alone in mid-frame, in mid-transfer and during a waiting   R1, R2, S2
                zone write, a transfer addressed at the first ``hclk`` edge after the
                release
=============== ====================================================================== ================

The SRAM wrappers assert that no access reaches a macro in the cycle before or after ``A_BIST_EN``
changes, and the ``bist`` run drives those windows. The BIST checks follow the port protocol in
:doc:`interface` (data four cycles after the request and 0 in every other cycle), so they hold whatever
the read-back multiplexer looks like inside. The ``bist`` run fails unless all 1,856 words and all 64
ordered pairs were read back.

The statistics sequencer keeps its column and pass-row flags in registers, loaded from the next column and
pass row and the next frame's grid. The properties ``column_flags_current`` and ``row_flags_current`` in
``ccm_stats`` check in every cycle of a pass that each flag equals the compare it replaces, so every bench
run checks them. A copy of the RTL that loads the first-column flag from the current column fails all
twelve runs on the first property, and one that loads ``old_sums`` from the current pass row fails all
twelve on the second.

In both reset runs the bench checks that the first transfer after the release was addressed at the first
``hclk`` edge with the reset high. After ``rst_n`` that transfer writes ``ZONE_STEP`` and the retries write
``REGULARIZATION``, so a first transfer that ends with ERROR is seen to change nothing. The first pixel
after ``rst_n`` is checked at the edge given in :doc:`interface`, with pixels arriving in every cycle.

``make bench`` builds the bench with Verilator in ``build/bench`` and runs all twelve runs in about
34 s on commit c7abb38. ``make bench-full-hd`` writes two 1920 x 1080 frames with the model into ``build/bench/cases`` and
runs them outside the sign-off bench (``runs/11``).

Sign-off checks
---------------

``signoff run signoff/ccm.toml --only lock,design,bench,mutants`` is part of CI. Coverage is run with it once
the RTL is frozen, and was run on commit 4caf5a1: lines 99.9%, branches 99.9%, 30 of 30 mutants caught and 18
of 20 in control logic. The two survivors change nothing that the specification defines at the ports: one
drops a fetched word only after a line shorter than 8 pixels, whose pixels are unspecified, and one shifts a
pixel counter before the first start of frame, whose pixels use the default position either way.

Own checks
----------

============================ ===================================================================
Check                        Content
============================ ===================================================================
``make reset-x``             Icarus, four-state: no control output unknown from reset on, and
                             every pixel passed through unchanged after reset
``make scan-shift``          Verilator on the placed netlist: each chain returns its pattern
                             after exactly its traced length, with both clocks and with each alone
``make check-floorplan``     the placed database against the floorplan and scan targets
``make check-placed``        legal placement, macros apart and on grid, every supply pin connected
============================ ===================================================================

Each has a ``-bad`` target that plants a fault in a copy and passes only if the check fails on it. Icarus
cannot parse the RTL's concurrent assertions, so the reset check runs on a copy without them, with
explicit casts added where Icarus rejects a conditional of two enumeration constants. The check is weaker
than a gate-level X check, because Icarus takes the else branch of ``if (X)``.
