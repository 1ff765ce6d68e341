==========================================
Trunk report of the release build
==========================================

The excerpts below are the head and totals of the trunk report
(``make -f scripts/Makefile.checks trunk``) on the final databases of run
R4. The full reports, which list every segment, are written to
``build/checks/LEVEL/trunk.rpt`` by ``make checks`` and ``make signoff``.

1 Partition
===========

::

    Clock trunk of client_partition in build/client_partition/final.odb, clocks clk_core
    
    A trunk net is a net of the clock network that drives no register or SRAM clock pin, or that reaches the clock pin of a hardened block.
    Rule: Metal4 width 0.40 um spacing 0.42 um, Metal5 width 0.40 um spacing 0.42 um, TopMetal1 width 3.28 um spacing 3.28 um; pin landing within 1.5 um of a pin shape of the net.
    Spacing is measured from each trunk wire to the wires, vias, patches, supply shapes and block and macro pins of other nets on its layer.
    
    clock        nets  trunk  registers  SRAM pins  block pins  sink depth
    clk_core      881    203       3950          8           0      5 to 7
    203 trunk nets and 678 leaf nets, 1 antenna diodes on them, 0 other loads; 5435 segments excepted as pin landings; 77554 neighbour shapes, 1651 trunk wires searched for spacing
    
    Totals by layer (vias together):
    layer       segments  length um  narrowest um  width rule  landing  failed  failed um  failed nets
    Metal2          1087      619.6             -        none     1087       0        0.0            0
    Metal3          1087      619.6             -        none     1087       0        0.0            0
    Metal4          1556    14827.2          0.40        0.40        0       0        0.0            0
    Metal5           938    19075.4          0.40        0.40        0       0        0.0            0
    vias            4586        0.0             -        none     3261       0        0.0            0
    Failed segments by cause: none

    Totals by net class:
    class            nets  failing nets  segments  failed  failed um  failed segments by layer
    block pin           1             0        10       0        0.0  -
    tap                99             0      6495       0        0.0  -
    trunk buffer       97             0      2489       0        0.0  -
    under tap           6             0       260       0        0.0  -
    
    LEAF FANOUT PASS: 678 leaf nets drive 3 to 8 loads, limit 8, 0 over, 122 dummy loads of the tree builder among them
    TRUNK PASS (0 segments on 0 nets break the rule, 0 nets not routed, 0 without the rule, 0 other loads, 0 leaf nets over 8 loads)

2 Top
=====

::

    Clock trunk of demapper in build/demapper/final.odb, clocks clk_core clk_axi clk_tref, hardened blocks client_partition
    
    A trunk net is a net of the clock network that drives no register or SRAM clock pin, or that reaches the clock pin of a hardened block.
    Rule: Metal4 width 0.40 um spacing 0.42 um, Metal5 width 0.40 um spacing 0.42 um, TopMetal1 width 3.28 um spacing 3.28 um; pin landing within 1.5 um of a pin shape of the net.
    Spacing is measured from each trunk wire to the wires, vias, patches, supply shapes and block and macro pins of other nets on its layer.
    
    clock        nets  trunk  registers  SRAM pins  block pins  sink depth
    clk_core      512    144       2133          0           4    15 to 17
    clk_axi        75     39        159          0           0    20 to 21
    clk_tref       34     26         43          0           0    22 to 22
    209 trunk nets and 412 leaf nets, 0 antenna diodes on them, 0 other loads; 4152 segments excepted as pin landings; 60144 neighbour shapes, 1292 trunk wires searched for spacing
    
    Totals by layer (vias together):
    layer       segments  length um  narrowest um  width rule  landing  failed  failed um  failed nets
    Metal2           828      472.0             -        none      828       0        0.0            0
    Metal3           828      472.0             -        none      828       0        0.0            0
    Metal4          1183     7665.1          0.20        0.40       12       0        0.0            0
    Metal5           749    21922.7          0.40        0.40        0       0        0.0            0
    vias            3353        0.0             -        none     2484       0        0.0            0
    Failed segments by cause: none

    Totals by net class:
    class            nets  failing nets  segments  failed  failed um  failed segments by layer
    block pin           3             0        28       0        0.0  -
    partition pin       4             0        40       0        0.0  -
    tap                62             0       802       0        0.0  -
    trunk buffer       70             0      1944       0        0.0  -
    under tap          70             0      4127       0        0.0  -
    
    LEAF FANOUT PASS: 412 leaf nets drive 4 to 7 loads, limit 8, 0 over, 175 dummy loads of the tree builder among them
    TRUNK PASS (0 segments on 0 nets break the rule, 0 nets not routed, 0 without the rule, 0 other loads, 0 leaf nets over 8 loads)
