# ============================================================================
# corner_spef.tcl
# Extracted parasitics scaled to the slow and fast corners
# ============================================================================

# The extraction rules are nominal. Sign-off takes the slow corner's maximum
# RC and the fast corner's minimum RC as the capacitance times 1.12 and 0.88,
# so each corner reads a copy of the SPEF with its capacitance unit scaled.
# The copies are also the parasitics of the corners' timing views.
proc write_corner_spef {spef corner factor} {
    set source [open $spef]
    set text [read $source]
    close $source
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
        error "no capacitance unit of 1 PF in $spef"
    }
    set path [file rootname $spef]_$corner.spef
    set target [open $path w]
    puts -nonewline $target $text
    close $target
    return $path
}

proc extract_spef {rules spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
