.. Written by scripts/timing_summary.py (make reports) from build/reports

Timing summary
==============

The table below gives the worst slack (WNS), the total negative slack (TNS) and the number of
violating endpoints of the partition, the top with the partition's timing views, and the flat top
with its four partitions, from the final databases with extracted parasitics. Slacks are in ns.
The aged corners add the grade's late cell derate for end-of-life aging to the OCV derates, and
the last column gives the aged WNS less the unaged WNS. Sign-off judges the slow corner aged and
the fast corner unaged.

Every row comes from run R8 at commit 02ea60e.

=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
Level      Mode   Corner  Check  Aged WNS  Aged TNS  Violating  Unaged WNS  Unaged TNS  Violating  Aged less unaged
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
partition  func   slow    setup  0.003     0.000     0          0.295       0.000       0          -0.292
partition  func   slow    hold   0.194     0.000     0          0.230       0.000       0          -0.035
partition  func   fast    setup  2.518     0.000     0          2.537       0.000       0          -0.019
partition  func   fast    hold   0.036     0.000     0          0.044       0.000       0          -0.008
partition  shift  slow    setup  22.579    0.000     0          22.626      0.000       0          -0.047
partition  shift  slow    hold   0.194     0.000     0          0.230       0.000       0          -0.035
partition  shift  fast    setup  23.340    0.000     0          23.355      0.000       0          -0.015
partition  shift  fast    hold   0.067     0.000     0          0.081       0.000       0          -0.014
top        func   slow    setup  0.390     0.000     0          0.678       0.000       0          -0.288
top        func   slow    hold   0.317     0.000     0          0.368       0.000       0          -0.051
top        func   fast    setup  1.525     0.000     0          1.538       0.000       0          -0.013
top        func   fast    hold   0.061     0.000     0          0.082       0.000       0          -0.021
top        shift  slow    setup  21.387    0.000     0          21.471      0.000       0          -0.084
top        shift  slow    hold   0.273     0.000     0          0.364       0.000       0          -0.091
top        shift  fast    setup  22.744    0.000     0          22.778      0.000       0          -0.033
top        shift  fast    hold   0.006     0.000     0          0.043       0.000       0          -0.037
flat       func   slow    setup  0.004     0.000     0          0.295       0.000       0          -0.291
flat       func   slow    hold   0.223     0.000     0          0.244       0.000       0          -0.022
flat       func   fast    setup  1.525     0.000     0          1.538       0.000       0          -0.013
flat       func   fast    hold   0.036     0.000     0          0.044       0.000       0          -0.008
flat       shift  slow    setup  21.362    0.000     0          21.465      0.000       0          -0.103
flat       shift  slow    hold   0.273     0.000     0          0.334       0.000       0          -0.061
flat       shift  fast    setup  22.708    0.000     0          22.761      0.000       0          -0.053
flat       shift  fast    hold   0.006     0.000     0          0.043       0.000       0          -0.037
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
