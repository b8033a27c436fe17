Bench on the first RTL: grid row 0 after 97-line frames
=======================================================

The first runs of the testbench on the complete RTL failed in eight of ten runs. In seven of them the bench
reported only pixel values, in lines 0 to 4 of every frame that used the grid after a 97-line frame::

    workload: case cycle 21632, pix_out_rgb 0b335612, expected 02a32699

All 382 wrong pixels of that frame equal the model's output with the previous frame's grid row 0 in place.
Frames that followed 129-, 161- and 1080-line frames matched bit for bit, as did a two-frame 1920 x 1080
run.

Cause. Grid row 0 is written by the statistics pass that follows block row 2, which ends at line 95. With 97
lines the next frame's first line is prepared by the fetch during line 96, 5 cycles after that pass starts,
while the pass writes row 0 about 360 cycles later at W = 128. No implementation of the plan can write the
row in time, so the plan's minimum of 97 lines was wrong.

Fix. Frames have at least 104 lines, so that the last block row of a four-row grid has at least 8 lines and
the pass ends before the last line begins (finding S6 of the design review). The model, the cases and the
specification were changed with it in commit f2a7f66, and the ten runs then passed. The eighth failure,
in the ``ahb`` run, came from the control unit counting an early end of frame against the frame that it
starts, and was fixed in the same commit by taking the coefficient-valid state from the previous frame's
completion alone.

============ ===================== ====================
Runs         Before (97 lines)     After (104 lines)
============ ===================== ====================
passing      2 of 10               10 of 10
============ ===================== ====================
