.. Written by scripts/timing_summary.py (make reports) from build/reports

Timing summary
==============

The table below gives the worst slack (WNS), the total negative slack (TNS) and the number of
violating endpoints of the partition, the top with the partition's timing views, and the flat top
with its four partitions, from the final databases with extracted parasitics. Slacks are in ns.
The aged corners add the grade's late cell derate for end-of-life aging to the OCV derates, and
the last column gives the aged WNS less the unaged WNS. Sign-off judges the slow corner aged and
the fast corner unaged.

Every row comes from run R7 at commit cfa38bc.

=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
Level      Mode   Corner  Check  Aged WNS  Aged TNS  Violating  Unaged WNS  Unaged TNS  Violating  Aged less unaged
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
partition  func   slow    setup  0.135     0.000     0          0.418       0.000       0          -0.283
partition  func   slow    hold   0.191     0.000     0          0.226       0.000       0          -0.035
partition  func   fast    setup  2.482     0.000     0          2.502       0.000       0          -0.020
partition  func   fast    hold   0.021     0.000     0          0.034       0.000       0          -0.012
partition  shift  slow    setup  22.548    0.000     0          22.594      0.000       0          -0.046
partition  shift  slow    hold   0.191     0.000     0          0.226       0.000       0          -0.035
partition  shift  fast    setup  23.322    0.000     0          23.339      0.000       0          -0.017
partition  shift  fast    hold   0.061     0.000     0          0.075       0.000       0          -0.014
top        func   slow    setup  0.485     0.000     0          0.725       0.000       0          -0.240
top        func   slow    hold   0.304     0.000     0          0.363       0.000       0          -0.059
top        func   fast    setup  1.465     0.000     0          1.480       0.000       0          -0.015
top        func   fast    hold   0.012     0.000     0          0.047       0.000       0          -0.035
top        shift  slow    setup  21.350    0.000     0          21.435      0.000       0          -0.084
top        shift  slow    hold   0.265     0.000     0          0.352       0.000       0          -0.087
top        shift  fast    setup  22.697    0.000     0          22.731      0.000       0          -0.035
top        shift  fast    hold   0.019     0.000     0          0.054       0.000       0          -0.035
flat       func   slow    setup  0.135     0.000     0          0.418       0.000       0          -0.283
flat       func   slow    hold   0.215     0.000     0          0.246       0.000       0          -0.032
flat       func   fast    setup  1.465     0.000     0          1.480       0.000       0          -0.015
flat       func   fast    hold   0.012     0.000     0          0.034       0.000       0          -0.022
flat       shift  slow    setup  21.372    0.000     0          21.451      0.000       0          -0.079
flat       shift  slow    hold   0.265     0.000     0          0.349       0.000       0          -0.083
flat       shift  fast    setup  22.725    0.000     0          22.755      0.000       0          -0.030
flat       shift  fast    hold   0.019     0.000     0          0.054       0.000       0          -0.035
=========  =====  ======  =====  ========  ========  =========  ==========  ==========  =========  ================
