.. Written by scripts/timing_summary.py (make reports) from build/reports

Timing summary
==============

The table below gives the worst slack (WNS), the total negative slack (TNS) and the number of
violating endpoints of the partition, the top with the partition's timing views, and the flat top
with its four partitions, from the final databases with extracted parasitics. Slacks are in ns.
The aged corners add the grade's late cell derate for end-of-life aging to the OCV derates, and
the last column gives the aged WNS less the unaged WNS. Sign-off judges the slow corner aged and
the fast corner unaged.

Every row comes from run R10, on R9's partition at commit 43b905d.

=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
Level      Mode   Corner  Check  Aged WNS  Aged TNS  Violating  Unaged WNS  Unaged TNS  Violating  Aged less unaged
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
partition  func   slow    setup  0.043     0.000     0          0.333       0.000       0          -0.290
partition  func   slow    hold   0.196     0.000     0          0.231       0.000       0          -0.035
partition  func   fast    setup  2.513     0.000     0          2.532       0.000       0          -0.019
partition  func   fast    hold   0.040     0.000     0          0.053       0.000       0          -0.013
partition  shift  slow    setup  22.571    0.000     0          22.619      0.000       0          -0.047
partition  shift  slow    hold   0.196     0.000     0          0.231       0.000       0          -0.035
partition  shift  fast    setup  23.345    0.000     0          23.360      0.000       0          -0.015
partition  shift  fast    hold   0.067     0.000     0          0.081       0.000       0          -0.014
top        func   slow    setup  0.533     0.000     0          0.791       0.000       0          -0.258
top        func   slow    hold   0.293     0.000     0          0.357       0.000       0          -0.064
top        func   fast    setup  1.530     0.000     0          1.543       0.000       0          -0.013
top        func   fast    hold   0.082     0.000     0          0.108       0.000       0          -0.026
top        shift  slow    setup  21.337    0.000     0          21.421      0.000       0          -0.084
top        shift  slow    hold   0.238     0.000     0          0.330       0.000       0          -0.092
top        shift  fast    setup  22.722    0.000     0          22.769      0.000       0          -0.046
top        shift  fast    hold   0.012     0.000     0          0.049       0.000       0          -0.037
flat       func   slow    setup  0.043     0.000     0          0.334       0.000       0          -0.290
flat       func   slow    hold   0.277     0.000     0          0.299       0.000       0          -0.022
flat       func   fast    setup  1.530     0.000     0          1.543       0.000       0          -0.013
flat       func   fast    hold   0.040     0.000     0          0.053       0.000       0          -0.013
flat       shift  slow    setup  21.281    0.000     0          21.366      0.000       0          -0.084
flat       shift  slow    hold   0.238     0.000     0          0.326       0.000       0          -0.088
flat       shift  fast    setup  22.682    0.000     0          22.736      0.000       0          -0.054
flat       shift  fast    hold   0.012     0.000     0          0.049       0.000       0          -0.037
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
