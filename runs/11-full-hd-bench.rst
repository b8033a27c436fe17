Bench: two 1920 x 1080 frames
=============================

``make bench-full-hd`` was run once on the RTL of commit 2f2fa6e, the first with the BIST read-back on
three registered group buses. The model wrote two full-size frames back to back into ``build/bench/cases``,
and the bench compared every output of every cycle with them. The only setting is the commit before frame 0,
so frame 1 is the one that uses a grid, the grid of frame 0, and it reads its last rows from frame 0's
flush. The bench was built by Verilator with two jobs and simulated on one thread. The model ran on one
thread.

The run passed. The end of the log::

    case full_hd: 4155296 cycles, 2 frames, 187 program events
    4157402 clk cycles, 188 AHB transfers, 4147200 pixels out, 0 BIST reads checked
    FIGURE latency_cycles 11
    BENCH PASS

========================== ====================
Step                       Time
========================== ====================
case files from the model  3.9 s
bench build                about 3.7 min
simulation                 77.8 s
whole target               5 min 7 s
========================== ====================

The model gives frame 1 as coefficient-valid and frame 0 on the default position, with no frame error and
no unspecified pixel. Only 3 pixels reach the lower clamp of the position and none the upper one, so this
run says little about the clamps, which the ``clamp`` run covers. It has no BIST window, no reset and no
setting changed between the frames. The narrower case that CI runs for a full-width frame followed by
another is the end of ``widths`` (two 1920 x 129 frames, about 9 s for the whole run, since the
signoff bench takes at most twelve runs).
