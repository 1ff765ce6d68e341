# ============================================================================
# write_views.tcl
# Netlist and corner parasitics of a final database
# ============================================================================

# The hand-off copies the flow's own corner parasitics, so it sets
# PARASITICS to 0 and takes the netlists alone.
set extract [expr {![info exists ::env(PARASITICS)] || $::env(PARASITICS)}]
set needed {IN OUT}
if {$extract} {
    lappend needed RCX_RULES
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [lmap name [lsearch -all -inline -not $needed OUT] {set ::env($name)}] {
    if {![file isfile $file]} {
        puts "FAIL  missing $file"
        exit 1
    }
}
# The folders follow sign-off's, so that the checks can read either.
set layout     $::env(OUT)/layout
set parasitics $::env(OUT)/parasitics
file mkdir $layout

read_db $::env(IN)

# Fill and other cells without a signal pin stay out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $layout/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $layout/final.pg.v
if {!$extract} {
    puts "write_views: $layout/final.v and $layout/final.pg.v"
    exit 0
}
file mkdir $parasitics

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's rules leave the via resistance out, so each cut gets the value
# per cut that sign-off gives it.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics/nominal.spef

# The rules are nominal. The slow corner takes the maximum RC as the
# capacitance times 1.12, and the fast corner the minimum as 0.88.
set source [open $parasitics/nominal.spef]
set text [read $source]
close $source
foreach {corner factor} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
        puts "FAIL  no capacitance unit of 1 PF in $parasitics/nominal.spef"
        exit 1
    }
    set target [open $parasitics/$corner.spef w]
    puts -nonewline $target $scaled
    close $target
}
puts "write_views: $layout/final.v and three corners in $parasitics"
