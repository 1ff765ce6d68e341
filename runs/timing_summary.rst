.. Written by scripts/timing_summary.py (make reports) from build/reports

Timing summary
==============

The table below gives the worst slack (WNS), the total negative slack (TNS) and the number of
violating endpoints of the partition, the top with the partition's timing views, and the flat top
with its four partitions, from the final databases with extracted parasitics. Slacks are in ns.
The aged corners add the grade's late cell derate for end-of-life aging to the OCV derates, and
the last column gives the aged WNS less the unaged WNS. Sign-off judges the slow corner aged and
the fast corner unaged.

Every row comes from run R4 at commit 15e0c66.

=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
Level      Mode   Corner  Check  Aged WNS  Aged TNS  Violating  Unaged WNS  Unaged TNS  Violating  Aged less unaged
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
partition  func   slow    setup  0.077     0.000     0          0.359       0.000       0          -0.282
partition  func   slow    hold   0.137     0.000     0          0.159       0.000       0          -0.022
partition  func   fast    setup  2.531     0.000     0          2.549       0.000       0          -0.018
partition  func   fast    hold   0.015     0.000     0          0.024       0.000       0          -0.009
partition  shift  slow    setup  22.333    0.000     0          22.407      0.000       0          -0.073
partition  shift  slow    hold   0.313     0.000     0          0.336       0.000       0          -0.023
partition  shift  fast    setup  23.199    0.000     0          23.229      0.000       0          -0.030
partition  shift  fast    hold   0.088     0.000     0          0.102       0.000       0          -0.013
top        func   slow    setup  0.568     0.000     0          0.766       0.000       0          -0.199
top        func   slow    hold   0.288     0.000     0          0.347       0.000       0          -0.059
top        func   fast    setup  1.485     0.000     0          1.499       0.000       0          -0.014
top        func   fast    hold   0.063     0.000     0          0.087       0.000       0          -0.024
top        shift  slow    setup  21.213    0.000     0          21.333      0.000       0          -0.120
top        shift  slow    hold   0.288     0.000     0          0.347       0.000       0          -0.059
top        shift  fast    setup  22.655    0.000     0          22.691      0.000       0          -0.035
top        shift  fast    hold   0.052     0.000     0          0.087       0.000       0          -0.035
flat       func   slow    setup  0.077     0.000     0          0.359       0.000       0          -0.282
flat       func   slow    hold   0.137     0.000     0          0.159       0.000       0          -0.022
flat       func   fast    setup  1.485     0.000     0          1.499       0.000       0          -0.014
flat       func   fast    hold   0.015     0.000     0          0.024       0.000       0          -0.009
flat       shift  slow    setup  20.868    0.000     0          21.029      0.000       0          -0.161
flat       shift  slow    hold   0.288     0.000     0          0.336       0.000       0          -0.048
flat       shift  fast    setup  22.540    0.000     0          22.604      0.000       0          -0.064
flat       shift  fast    hold   0.052     0.000     0          0.087       0.000       0          -0.035
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
