First synthesis and the number of matrices
==========================================

The plan sets ``NUM_MATRICES`` from the first synthesis, to come nearest 31,000 cells. The full RTL was
synthesized flat by ``make synth`` (Yosys with ``ABC_AREA = 1``, slow corner) at the RTL of commit 59b045b,
once with the default and once for each end of the accepted range (``FLOW_VARIANT`` ``n8`` and ``n12``
with ``VERILOG_TOP_PARAMS``). The count is of logic cells, that is every standard cell but buffers and tie
cells, from ``synth_stat.txt``.

============== ======= ======== ============== ========= ===========
NUM_MATRICES   Cells   Buffers  Logic cells    Flops     Clock gates
============== ======= ======== ============== ========= ===========
4              42,528  8,686    33,840         4,267     89
8              45,672  9,013    36,657         5,133     129
12             49,767  9,792    39,973         5,999     169
============== ======= ======== ============== ========= ===========

Each matrix costs about 700 logic cells, of which 216 are the flops of its active and shadow copies. Even
4 matrices leave the design 9% above the planned 31,000, so ``NUM_MATRICES`` is 4, the low end of the
accepted range. The excess is mostly in the apply unit's eighteen multipliers and in the statistics unit,
which came out at about 4,900 cells against a plan of 4,500. No logic was removed to reach the plan's
figure.

Note that the specification's limit ``cells = 62000`` states twice the planned size, so the sign-off size
check would pass up to 93,000 cells. This is listed in ``signoff/pending``.
