Runs
====

Each run that decided something has a record. Figures are at the slow corner with ideal clocks unless the
record says otherwise.

=== ========================== ======== ============== ======== ========= ======== ======== ===== ===========
No  Run                        Commit   Stage          WNS (ns) TNS (ns)  Hold     Overflow DRC   Cell area
                                                                          (ns)                    (um2)
=== ========================== ======== ============== ======== ========= ======== ======== ===== ===========
01  first synthesis, 4 to 12   59b045b  synthesis      \-       \-        \-       \-       \-    \-
    matrices
02  bench, 97-line frames      f2a7f66  RTL bench      \-       \-        \-       \-       \-    \-
03  first placement            59b045b  placement      -0.20    -0.55     -0.56    \-       \-    594,963
04  first global route         59b045b  global route   -1.84    \-        -0.52    14,779   \-    594,963
04a adjustment 0.3             59b045b  global route   -2.01    -96.4     \-       13,666   \-    594,963
04b channel 160, street 60     59b045b  global route   -0.32    -13.74    \-       stopped  \-    \-
05  buffered grid writes       b33d460  placement      0.00     0.00      \-       \-       \-    601,245
05  buffered grid writes       b33d460  global route   -2.14    \-        -0.55    13,374   \-    601,245
05a statistics fence           b33d460  placement      -4.15    -155.94   \-       \-       \-    \-
05a statistics fence           b33d460  global route   -5.62    \-        -0.42    49,459   \-    \-
06  stock clock tree           b33d460  clock tree     -0.60    -1.17     0.03     \-       \-    \-
07  designed clock tree        b33d460  clock tree     +0.048   0.00      0.050    \-       \-    \-
08a statistics fence, 200 um   b166e15  place, grt     -6.31    -494.0    \-       71,521   \-    \-
08b two placement bands        b166e15  place, grt     -3.78    -4,645    \-       40,305   \-    \-
08c scan order, 110 / 40 um    b166e15  place, grt     -1.18    -58.6     \-       7,486    \-    \-
08d 200 / 40 um                b166e15  place, grt     -0.38    -6.5      \-       2,508    \-    \-
08e 200 / 80 um                b166e15  place, grt     0.00     0.00      \-       1,426    \-    \-
08f 240 / 40 um                b166e15  place, grt     -0.58    -117.5    \-       1,450    \-    \-
08g 240 / 80 um                b166e15  place, grt     -0.60    -52.7     \-       810      \-    \-
09  first full pass            c2e6136  clock tree     +0.056   0.00      0.050    \-       \-    \-
09  first full pass            c2e6136  global route   -5.61    -395.3    -0.40    1,194    \-    \-
09  first full pass            c2e6136  detailed route -6.74    -505.7    \-       \-       1,175 634,681
09  first full pass            c2e6136  sign-off       -8.11    -695.9    -0.40    \-       59    634,681
10a towers, channels 120 um    da8fc98  place, grt     -1.51    \-        -0.47    4,711    \-    \-
10i towers, channels 200 um,   f39a1c9  place, grt     -2.62    \-        -0.62    1,930    \-    561,775
    Metal3 adjustment 0.3
10l towers, cells spread       f906f49  place, grt     -3.28    \-        -0.62    1,780    \-    \-
10  towers                     f39a1c9  clock tree     -0.042   -0.042    0.050    \-       \-    \-
10  towers, trial without      f39a1c9  global route   -2.25    -196.3    -0.15    2,811    \-    \-
    non-default rules
11  bench, two 1920 x 1080     2f2fa6e  RTL bench      \-       \-        \-       \-       \-    \-
    frames
10n operand selects kept in    f906f49  place, grt     -2.97    \-        -0.39    2,586    \-    \-
    each channel
10o datapath in the courtyard  f906f49  place, grt     -3.65    \-        -0.44    2,583    \-    \-
10r unit held in channel W     f906f49  place, grt     -12.37   \-        -0.47    21,974   \-    \-
12  towers, full pass          0e0c9ab  clock tree     0.066    0.000     0.050    \-       \-    \-
12  towers, full pass          0e0c9ab  global route   -4.93    -285.7    \-       2,519    \-    \-
13  pass of run 12 again,      6a07b10  detailed route \-       \-        \-       2,519    1,208 \-
    stopped in round 9
13a west tower 100 um off the  6a07b10  place, grt     -3.02    \-        -0.54    583      \-    \-
    west edge
13b west tower 60 um off the   6a07b10  place, grt     -6.30    \-        -0.58    700      \-    \-
    west edge
13c as 13a, buffers on SRAM    6a07b10  place, grt     -3.41    \-        -0.45    141      \-    \-
    nets taken out
13d buffers on SRAM nets       6a07b10  place, grt     -4.04    \-        -0.46    74       \-    \-
    taken out
14  split by pin location,     32c3fed  clock tree     -0.392   -0.843    0.050    \-       \-    \-
    full pass, stopped
14  split by pin location,     32c3fed  global route   -8.53    -279.5    \-       357      \-    \-
    full pass, stopped
14  split by pin location,     32c3fed  detailed route \-       \-        \-       \-       56    \-
    full pass, stopped
14b west select mid-channel    32c3fed  global route   \-       \-        \-       1        \-    \-
14c as 14b, no dont-touch      32c3fed  global route   -0.043   \-        -0.295   1        \-    \-
15  towers routed, no ECO      83aa095  clock tree     -0.176   -0.176    0.050    \-       \-    \-
15  towers routed, no ECO      83aa095  global route   -4.91    -227.1    \-       0        \-    \-
15  towers routed, no ECO      83aa095  detailed route -6.73    \-        -0.56    \-       0     \-
15  towers routed, no ECO      83aa095  sign-off       -7.99    -595.6    -0.49    \-       0     \-
16  density 0.50, stopped      9f7f338  placement      -2.32    -303.5    \-       \-       \-    \-
16  density 0.50, stopped      9f7f338  clock tree     -0.42    -3.96     \-       \-       \-    \-
16  density 0.50, stopped      9f7f338  global route   \-       \-        \-       657      \-    \-
17  tower-top groups spread,   c6e55da  placement      -1.58    -84.35    \-       \-       \-    \-
    ECO routed again
17  tower-top groups spread,   c6e55da  clock tree     0.059    0.000     0.050    \-       \-    \-
    ECO routed again
17  tower-top groups spread,   c6e55da  global route   -1.68    -48.4     \-       0        \-    \-
    ECO routed again
17  tower-top groups spread,   c6e55da  detailed route -2.97    \-        -0.055   \-       0     \-
    ECO routed again
17  tower-top groups spread,   c6e55da  ECO            -1.07    -9.28     -0.023   \-       0     \-
    ECO routed again
17n as 17, clock tree's        7d451e6  global route   -1.53    -14.65    \-       0        \-    \-
    non-default rule
17n as 17, clock tree's        7d451e6  detailed route \-       \-        \-       \-       0     \-
    non-default rule
18  clock tree's rule, ECO     6f80cfc  placement      -1.58    -84.35    \-       \-       \-    \-
    margins, ECO stopped
18  clock tree's rule, ECO     6f80cfc  clock tree     0.059    0.000     0.050    \-       \-    \-
    margins, ECO stopped
18  clock tree's rule, ECO     6f80cfc  global route   -1.53    -14.65    \-       0        \-    \-
    margins, ECO stopped
18  clock tree's rule, ECO     6f80cfc  detailed route -3.21    \-        -0.015   \-       0     \-
    margins, ECO stopped
18  clock tree's rule, ECO     8a61d5b  sign-off       -4.32    -248      0.001    \-       0     \-
    margins, ECO stopped
19  as 18, clock nets split    8bb9a5f  global route   -2.25    -23.20    \-       0        \-    \-
    to the fanout limit
19  as 18, clock nets split    8bb9a5f  detailed route -3.94    \-        -0.041   \-       0     \-
    to the fanout limit
20  fitted RC table, clock     00305ee  placement      -2.99    -440.4    \-       \-       \-    \-
    nets split, ECO on changes
20  fitted RC table, clock     00305ee  clock tree     -0.069   -0.121    0.050    \-       \-    \-
    nets split, ECO on changes
20  fitted RC table, clock     00305ee  global route   -2.76    -61.6     \-       0 / 56   \-    \-
    nets split, ECO on changes
20  fitted RC table, clock     00305ee  detailed route -3.22    \-        -0.785   \-       0     \-
    nets split, ECO on changes
20  fitted RC table, clock     8c2c75a  ECO            -1.55    \-        -0.083   \-       2     \-
    nets split, ECO on changes
20  fitted RC table, clock     8c2c75a  sign-off       -2.17    -51.8     -0.011   \-       0     \-
    nets split, ECO on changes
18e ECO beside kept wires on   ed2b303  ECO            -0.201   \-        0.045    \-       0     \-
    run 18's database
18f as 18e, second round       ed2b303  ECO            -0.142   \-        0.050    \-       0     \-
18g as 18e, placement          8c2c75a  ECO            -1.287   \-        0.042    \-       0     \-
    estimate
21  clock taps round the       c2d8074  clock tree     0.013    0.000     0.050    \-       \-    \-
    towers, trial
21  clock taps round the       c2d8074  global route   -0.94    -10.63    0.007    0 / 4    \-    \-
    towers, trial
21  clock taps round the       c2d8074  detailed route -1.15    \-        \-       \-       0     \-
    towers, trial
22  clock taps, ECO rounds     184800b  detailed route -1.15    \-        -0.359   0 / 4    0     \-
22  clock taps, ECO rounds     3695ce4  ECO            -0.40    \-        0.052    \-       0     \-
22  clock taps, ECO rounds     3695ce4  sign-off       -0.91    -11.5     0.035    \-       0     \-
23  clean checkout, stopped    876f5d8  detailed route \-       \-        \-       \-       \-    \-
24a ABC speed script, trial    876f5d8  global route   -3.62    -269      \-       15       \-    \-
24b Booth and adder trees,     4ef28d1  global route   -0.51    -7.1      -0.09    0        \-    \-
    trial
24c adder trees, trial         4ef28d1  global route   -1.78    -33.0     \-       0        \-    \-
24  corner RC, tree detours    4ef28d1  global route   -1.97    -39.3     0.010    0 / 4    \-    \-
24  corner RC, tree detours    4ef28d1  ECO round 2    -2.017   \-        0.049    \-       0     \-
24  corner RC, tree detours    4ef28d1  sign-off STA   -2.017   -20.6     0.049    \-       \-    \-
25  Booth, adder trees         043c418  placement      -1.16    -91.4     \-       \-       \-    \-
25  Booth, adder trees         043c418  clock tree     -0.034   -0.034    0.050    \-       \-    \-
25  Booth, adder trees         043c418  global route   -0.51    -7.07     -0.09    0 / 0    \-    \-
25  Booth, adder trees         043c418  ECO round 1    -0.315   \-        0.032    \-       0     \-
25  Booth, adder trees         043c418  sign-off STA   -0.314   -2.19     0.032    \-       0     \-
25a new route per repair,      run 24   global route   -0.71    -8.83     \-       \-       \-    \-
    analysis
25b new route per repair       run 25   global route   -0.86    -13.7     \-       \-       \-    \-
25d ABC speed, Booth           043c418  placement      -2.83    -335      \-       \-       \-    \-
25e tree setup margin 1.0      run 25   global route   -0.79    -17.3     \-       \-       \-    \-
25f multiply in carry-save     trial    global route   -2.95    -91.2     \-       9 / \-   \-    \-
    form, trial
26  skew step in a full run    b1d0592  global route   -0.51    -7.07     -0.09    0 / 0    \-    \-
26  skew step in a full run    b1d0592  ECO round 1    -0.315   \-        0.032    \-       0     \-
26  skew step in a full run    b1d0592  skew step      -0.090   \-        0.029    \-       0     \-
26  skew step in a full run    b1d0592  sign-off STA   -0.090   -0.095    0.029    \-       0     \-
26a block grid registered,     trial    placement      -3.31    -367      \-       \-       \-    \-
    trial
26a block grid registered,     trial    global route   -3.27    -176      0.050    0 / 18   \-    \-
    trial
26b skew step, worst-pin       run 25   sign-off STA   +0.0004  0.00      0.027    \-       \-    \-
    list, fallback cell
26c ECO rounds, worst-pin      run 25   sign-off STA   -0.227   -0.315    0.029    \-       \-    \-
    list
27  block grid, worst-pin      ad25c34  placement      -3.31    -367      \-       \-       \-    \-
    list in a full run
27  block grid, worst-pin      ad25c34  global route   -3.27    -176      0.050    0 / 18   \-    \-
    list in a full run
27  block grid, worst-pin      ad25c34  detailed route -3.316   \-        -0.087   \-       0     \-
    list in a full run
27  block grid, worst-pin      ad25c34  ECO round 3    -0.037   \-        0.051    \-       0     \-
    list in a full run
27  block grid, worst-pin      ad25c34  skew step      -0.001   \-        0.051    \-       0     \-
    list in a full run
27  block grid, worst-pin      ad25c34  sign-off STA   -0.0007  -0.0007   0.051    \-       0     \-
    list in a full run
27a clock reach limit, trial   trial    global route   -2.85    -87       \-       0 / 18   \-    \-
27a clock reach limit, trial   trial    detailed route -2.835   \-        \-       \-       0     \-
28  clock reach limit in a     0729878  placement      -3.31    -367      \-       \-       \-    \-
    full run
28  clock reach limit in a     0729878  clock tree     +0.009   0.000     0.050    \-       \-    \-
    full run
28  clock reach limit in a     0729878  global route   -2.85    -87.2     -0.15    0 / 18   \-    \-
    full run
28  clock reach limit in a     0729878  detailed route -2.835   \-        -0.087   \-       0     \-
    full run
28  clock reach limit in a     0729878  ECO round 1    -0.292   \-        0.048    \-       0     \-
    full run
28  clock reach limit in a     0729878  sign-off STA   -0.292   -2.25     0.048    \-       0     \-
    full run
28a ECO rounds by violations   run 28   ECO round 3    -0.322   \-        0.053    \-       0     \-
    first, trial
28a ECO rounds by violations   run 28   sign-off STA   -0.344   -1.35     0.021    \-       \-    \-
    first, trial
29  registered column flags    7c0b6e1  placement      -2.79    -295      \-       \-       \-    \-
    and size checks, stopped
29  registered column flags    7c0b6e1  clock tree     +0.051   0.000     0.050    \-       \-    \-
    and size checks, stopped
29  registered column flags    7c0b6e1  global route   -0.86    -10.9     \-       0 / 0    \-    \-
    and size checks, stopped
29  registered column flags    7c0b6e1  detailed route -0.836   \-        0.027    \-       0     \-
    and size checks, stopped
29  registered column flags    7c0b6e1  ECO round 1    -1.905   \-        0.051    \-       8     \-
    and size checks, stopped
29a registered pass-row        ef63d6f  placement      -2.16    -145      \-       \-       \-    \-
    flags, trial
29a registered pass-row        ef63d6f  clock tree     +0.051   0.000     0.050    \-       \-    \-
    flags, trial
29a registered pass-row        ef63d6f  global route   -0.76    -36.7     \-       0 / 0    \-    \-
    flags, trial
29b ECO without buffer         run 29   ECO round 1    -1.377   \-        0.050    \-       0     \-
    chains, trial
29b ECO without buffer         run 29   sign-off STA   -1.377   -19.02    0.050    \-       \-    \-
    chains, trial
30  registered flags in a      44b6609  placement      -2.16    -144.9    \-       \-       \-    \-
    full run
30  registered flags in a      44b6609  clock tree     +0.035   0.000     0.050    \-       \-    \-
    full run
30  registered flags in a      44b6609  global route   -0.76    -36.65    \-       0 / 0    \-    \-
    full run
30  registered flags in a      44b6609  detailed route -0.683   \-        -0.016   \-       0     \-
    full run
30  registered flags in a      44b6609  ECO round 1    -0.644   \-        0.050    \-       0     \-
    full run
30  registered flags in a      44b6609  skew step      -0.653   \-        0.034    \-       0     \-
    full run
30  registered flags in a      44b6609  sign-off STA   -0.653   -4.62     0.034    \-       0     657,486
    full run
31  SRAM antenna diodes        16e6e7c  placement      -2.155   -144.9    \-       \-       \-    \-
31  SRAM antenna diodes        16e6e7c  clock tree     +0.051   0.000     0.050    \-       \-    \-
31  SRAM antenna diodes        bb06c14  global route   -1.32    -45.94    \-       0 / \-   \-    \-
31  SRAM antenna diodes        bb06c14  detailed route -1.305   \-        -0.041   \-       0     \-
31  SRAM antenna diodes        bb06c14  ECO round 1    -1.213   \-        0.046    \-       0     \-
31  SRAM antenna diodes        bb06c14  skew step      -1.219   \-        0.044    \-       0     \-
31  SRAM antenna diodes        bb06c14  sign-off STA   -1.219   -10.64    0.045    \-       0     679,707
33  run 31's flow at 8 threads ac4c747  sign-off STA   -1.219   -10.64    0.045    \-       0     679,707
32  diodes fixed at the        56b7a4b  placement      -2.20    -305.0    \-       \-       \-    \-
    floorplan, trial
32  diodes fixed at the        56b7a4b  global route   -3.82    -69.12    \-       35 / \-  \-    \-
    floorplan, trial
32  diodes fixed at the        56b7a4b  ECO round 1    -0.898   \-        0.006    \-       \-    \-
    floorplan, trial
34a run 31's global-route      9408344  global route   -1.316   -45.94    \-       0 / \-   \-    \-
    stage, probed, trial
34b 34a without diodes,        9408344  global route   -0.759   -36.65    \-       0 / \-   \-    \-
    trial
34c 34a without the diodes     trial    global route   -1.424   -66.29    \-       \-       \-    \-
    after the repairs
34d 34a without antenna        trial    global route   -1.374   -47.19    \-       \-       \-    \-
    repair
34e 34a with a second timing   trial    global route   -1.257   -232.92   \-       \-       \-    \-
    repair
34f diodes on free sites in    trial    global route   -0.997   -24.39    \-       \-       \-    \-
    bins not full, trial
34g 34f and 34e, trial         trial    global route   -1.109   -14.59    \-       \-       \-    \-
34h diodes after the           d39902c  global route   -0.723   -27.87    \-       0 / \-   \-    \-
    repairs' legalization,
    trial
34  diodes after the           d39902c  global route   -0.72    -27.87    \-       0 / \-   \-    \-
    repairs' legalization
34  diodes after the           d39902c  detailed route -1.045   \-        -0.034   \-       0     \-
    repairs' legalization
34  diodes after the           d39902c  ECO round 1    -0.912   \-        0.047    \-       0     \-
    repairs' legalization
34  diodes after the           d39902c  skew step      -0.917   \-        0.008    \-       \-    \-
    repairs' legalization,
    not kept
34  diodes after the           d39902c  sign-off STA   -0.912   -9.00     0.047    \-       0     \-
    repairs' legalization
=== ========================== ======== ============== ======== ========= ======== ======== ===== ===========

Records:

- :doc:`01-first-synthesis`
- :doc:`02-bench-97-lines`
- :doc:`03-first-placement`
- :doc:`04-global-route`
- :doc:`05-buffered-grid-writes`
- :doc:`06-stock-clock-tree`
- :doc:`07-designed-clock-tree`
- :doc:`08-scan-order-and-channel`
- :doc:`09-first-full-pass`
- :doc:`10-towers-and-courtyard`
- :doc:`11-full-hd-bench`
- :doc:`12-towers-full-pass`
- :doc:`13-placement-buffers`
- :doc:`14-routed-towers`
- :doc:`15-routed-towers-signoff`
- :doc:`16-density-trial`
- :doc:`17-tower-top-spread-eco`
- :doc:`18-clock-rule-eco-margins`
- :doc:`20-eco-kept-wires`
- :doc:`22-clock-taps-eco-rounds`
- :doc:`24-corner-rc-tree-detours` (runs 23 and 24 and the trials 24a to 24c)
- :doc:`25-booth-signoff` (run 25 and the trials 25a to 25f)
- :doc:`26-skew-step-full-run` (run 26 and the trials 26a to 26c)
- :doc:`27-block-grid-full-run` (run 27 and the trial 27a)
- :doc:`28-clock-reach-full-run` (run 28 and the trial 28a)
- :doc:`29-registered-flags` (run 29 and the trials 29a and 29b)
- :doc:`30-multiplier-full-run`
- :doc:`31-sram-diodes` (run 31 and the trial 32)
- :doc:`34-diodes-after-repairs` (run 34 and the trials 34a to 34h)
- :doc:`release-1.0`
