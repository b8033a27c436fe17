Designed clock tree with the SRAM clock offset
==============================================

Run 06 showed what the stock tree leaves undone. The flow now has a ``cts`` stage (``make cts``) with two
hooks. Before the tree, ``flow/cts.tcl`` takes the sixteen SRAM clock pins off ``clk``. After it,
``flow/post_cts.tcl`` sources the SDC again with the tree built, so that the port budgets follow it,
moves clock gates whose registers sit more than 0.08 ns off the ungated mean to tree nets that correct
them, hangs each SRAM on its own buffer at the tree net that clocks it 0.7 ns ahead of its own registers at
slow, and repairs setup and hold with 0.05 ns margins. ``flow/cts_report.tcl`` writes the figures below.
The run used the RTL of b33d460 and the flow of the commit that adds this record, on 4 threads, in 143
seconds. Timing uses placement parasitics. The stock column is run 06's database timed the same way.

=============================================== ==================== ====================
Figure                                          Stock tree           Designed tree
=============================================== ==================== ====================
setup WNS, TNS at slow                          -2.018, -506.7 ns    +0.048, 0 ns
setup WNS at fast                               +1.915 ns            +2.788 ns
hold WNS at slow, fast                          0.034, 0.031 ns      0.099, 0.050 ns
clk mean latency at slow, fast                  2.182, 0.951 ns      2.028, 0.882 ns
clk spread of register arrivals at slow, fast   0.528, 0.228 ns      0.288, 0.123 ns
SRAM clock lead on the register mean, slow      -0.26 to +0.07 ns    0.62 to 0.77 ns
SRAM clock lead, fast                           -0.11 to +0.02 ns    0.27 to 0.33 ns
worst SRAM input hold at slow, fast             0.034, 0.031 ns      0.099, 0.051 ns
worst SRAM input setup at slow                  0.978 ns             0.310 ns
hold endpoints before repair, hold buffers      7,173, 934           201, 200
delay cells driving SRAM inputs                 136                  5
=============================================== ==================== ====================

The stock setup of -2.02 ns differs from run 06's -0.60 ns because here the SDC is read again after the
tree, as sign-off reads it. Run 06 counted 164 delay cells on SRAM inputs by following every load of each
delay cell; this report counts the delay cells that drive an SRAM pin directly.

Reading the paths showed that ``report_clock_skew``'s 1.6 ns compares a register with a clock gate's own
clock pin, and that gated and free registers had the same mean arrival in the stock tree. The real faults
were the 0.53 ns spread of the gated branches and the SRAMs at the register mean. The first attempt moved
the ``hclk`` gates onto the ``clk`` tree as well and cost 0.55 ns of setup on the AHB slave's paths, so
only gates already on the ungated ``clk`` tree are moved now. Choosing an SRAM's tap by estimated buffer
delay oscillated, so the best-ranked taps are tried and measured, one SRAM to a tap.

Still open. At the fast corner the lead is 0.27 to 0.33 ns against the plan's 0.4 ns, because the tree's
fast delay is about 0.43 of its slow delay, and five delay cells remain on ``u_sb``'s data inputs, fed back
from its own read data. The leads spread from 0.62 to 0.77 ns at slow, because few tree nets lie near each
SRAM. Gated registers end 0.10 ns earlier than free ones on average. Setup WNS (+0.048 ns) is just under the
0.05 ns margin. Nothing after the tree has been routed, so these figures rest on placement parasitics.
