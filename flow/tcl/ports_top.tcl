# ============================================================================
# ports_top.tcl
# Buffers at the ports that buffer_ports leaves out
# ============================================================================

source flow/tcl/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# buffer_ports skips an input under case analysis, which scan_mode is in
# both modes. It gets its own buffer at the pin like every other input.
# Inputs that the logic does not read (the AXI address bits below the word)
# get none.
set added 0
set unread {}
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$term getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 0} {
        lappend unread [$term getName]
        continue
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer_ -net_name port_buffer_net_
    incr added
    puts "ports_top: buffer at input [$term getName]"
}

detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every input drives one buffer, and every output is driven by a buffer or
# by a tie cell. Client buffers stand in the north channel, above the
# partition row.
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}

set failures {}
set tied {}
set client_buffers 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set net [$term getNet]
    if {[$term getIoType] eq "INPUT"} {
        set loads [loads_of $net]
        if {[llength $loads] == 0} {
            continue
        }
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            lappend failures "$name drives [llength $loads] pins and no single buffer"
        }
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        lappend failures "$name has no driver"
    } elseif {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        lappend tied $name
    } elseif {![is_buffer $driver]} {
        lappend failures "$name is driven by [[$driver getMaster] getName]"
    } elseif {[string match client* $name]} {
        incr client_buffers
        if {[[$driver getBBox] yMin] < $partition_top} {
            lappend failures "the buffer of $name stands below the north channel"
        }
    }
}

puts "ports_top: $added buffers added, $client_buffers client buffers in the north channel"
puts "ports_top: unread inputs $unread, constant outputs $tied"
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "ports_top: FAIL $failure"
    }
    error "[llength $failures] ports without their buffer"
}

write_db $::env(OUT)
