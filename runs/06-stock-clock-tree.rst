A first clock tree with the stock settings
==========================================

To see what the clock tree has to do before it is designed, the placed database of commit b33d460 was
taken through the flow's stock clock tree step (``do-cts`` of OpenROAD-flow-scripts with the settings of
``flow/config.mk``: cluster size 8, buffer distance 100 um, hold margin 0.03 ns) on 4 threads. It took 85
seconds. The project has no make target for this step yet, and the plan's SRAM clock offset is not built.
The database was then timed in OpenSTA with both corners, the ``func`` constraints and placement
parasitics.

============================================= =====================================
Figure                                        Value
============================================= =====================================
setup WNS, TNS (slow)                         -0.60 ns, -1.17 ns
hold WNS (both corners, after repair)         0.03 ns
endpoints with hold violations before repair  7,173
hold buffers inserted by the step             934
delay cells in the design                     1,319
delay cells driving SRAM inputs               164
clk insertion at a flop and at a clock gate   2.33 ns and 0.98 ns (setup skew 1.60 ns)
============================================= =====================================

The report of the worst setup skew::

    Clock clk
       2.33 source latency u_stats.u_gg.read_done$_DFF_PN0_/CLK ^
      -0.98 target latency u_stats.u_gg.u_capture_gate.u_cell/CLK ^
       0.26 clock uncertainty
    --------------
       1.60 setup skew

The tree builder balances the registers behind the 89 clock gates coarsely against the ungated registers,
and it puts the SRAM clock pins on a tree of their own with no designed offset. Hold then fails at 7,173
endpoints and costs 934 buffers, 164 of them on SRAM inputs (review case R11). The clock tree for the next
run therefore needs the gated branches balanced against the free ones and the SRAM clock pins tapped about
0.7 ns ahead of the registers, as the plan states.
