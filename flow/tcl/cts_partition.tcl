# ============================================================================
# cts_partition.tcl
# Partition clock trunk and leaves
# ============================================================================

source flow/tcl/open_corners.tcl
source flow/tcl/timing_setup.tcl
source flow/tcl/stage_report.tcl
source build/grade/grade.tcl

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# The trunk script has built the trunk down to the taps and the SRAM leaves.
# Stock CTS builds only the tree under each of the other taps, at most eight
# loads a buffer (the Liberty fanout limit). Its own rule is left off,
# because the trunk rule is assigned below.
set taps [lmap net [get_nets clock_tap_*_net] {get_full_name $net}]
if {[llength $taps] == 0} {
    error "no tap nets: the trunk script has not run"
}
clock_tree_synthesis -clk_nets $taps \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -apply_ndr none \
    -repair_clock_nets

# CTS puts a root buffer beside each tap, and the short net between the two
# took Metal2 and Metal3 hops off the trunk layers in run P7. The tap can
# drive its six leaf buffers itself, so the root buffers are removed.
set roots [lmap inst [get_cells clkbuf_0_*] {get_full_name $inst}]
if {[llength $roots] == 0} {
    error "no root buffer under the taps"
}
remove_buffers {*}$roots
if {[llength [get_cells -quiet clkbuf_0_*]] > 0} {
    error "root buffers under the taps were left in place"
}
puts "cts_partition: [llength $roots] root buffers removed under the taps"

detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
source flow/tcl/timing_setup.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# CTS balances the tree under each tap but not the taps against each other,
# and the trunk's branches differ in length and load. A tap whose sinks are
# early at the slow corner gets buffers in front of it, one a round.
proc tap_of {iterm} {
    for {set hops 0} {$hops < 8} {incr hops} {
        set driver ""
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^clock_(tap_\d+|sram_\d+_tap)$} [$driver getName]]} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
    }
    return ""
}

proc tap_arrivals {} {
    sta::worst_slack -max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set tap [tap_of [sta::sta_to_db_pin $pin]]
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq "slow"} {
                dict lappend arrivals $tap [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {tap times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}}]
}

# The target is the latest tap before any change. One buffer adds about
# 0.1 ns, so a tap less than 0.07 ns early is left, which keeps taps from
# overshooting the target and moving it up.
#
# A delay buffer beside its tap would share one routing cell with it, and
# the global router leaves such a net on Metal2, off the trunk layers. Each
# delay buffer is therefore placed a step further along the row from its tap
# than the one before it, toward the tap's driver. Moving along the row keeps
# it in its tap's band or channel.
set delay_step 20.0

proc input_driver {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc delay_location {tap} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    lassign [$inst getLocation] x y
    set count 1
    set driver [input_driver $inst]
    while {$driver ne "" && [string match clock_delay_* [$driver getName]]} {
        incr count
        set driver [input_driver $driver]
    }
    set direction 1
    if {$driver ne "" && [lindex [$driver getLocation] 0] < $x} {
        set direction -1
    }
    set x [expr {[ord::dbu_to_microns $x] + $direction * $count * $::delay_step}]
    set x [expr {min(max($x, 10.0), [ord::dbu_to_microns [[$block getDieArea] xMax]] - 10.0)}]
    return [list $x [ord::dbu_to_microns $y]]
}

set delays 0
set target ""
for {set round 0} {$round < 4} {incr round} {
    set arrivals [tap_arrivals]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set added 0
    dict for {tap time} $arrivals {
        if {$target - $time < 0.07} {
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $tap/A] -location [delay_location $tap] \
            -buffer_name clock_delay_ -net_name clock_delay_net_
        incr delays
        incr added
    }
    puts "cts_partition: balance round $round, target [format %.3f $target] ns, $added delay buffers"
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Every clock net above the leaf buffers is trunk. It takes twice the
# minimum width and spacing, and the router's clock layer range, which
# applies to clock nets that reach no register, keeps it on Metal4 and
# Metal5.
create_ndr -name trunk \
    -width   [list Metal4 $grade(trunk,Metal4,width)   Metal5 $grade(trunk,Metal5,width)] \
    -spacing [list Metal4 $grade(trunk,Metal4,spacing) Metal5 $grade(trunk,Metal5,spacing)]

proc is_buffer {iterm} {
    return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer $iterm]} {
            # The tree builder's dummy loads drive no net.
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[clock_nets $output]
            }
        }
    }
    return $nets
}

set trunk_nets 0
foreach net [clock_nets [[ord::get_db_block] findNet clk_core]] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer $iterm]} {
            set leaf 1
        }
    }
    $net setSigType CLOCK
    if {!$leaf} {
        assign_ndr -ndr trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts_partition: trunk rule on $trunk_nets nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_clock_latency -scenes slow
report_clock_latency -scenes fast
repair_design -slew_margin 10 -cap_margin 10

# Setup repair can string dozens of buffers on a side branch, one at a
# time, until that branch fails itself. Such chains (three buffers or more
# in series with one load each) are removed, and a second pass sizes only.
proc buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set length 0
        set cell $inst
        while {$length < 3} {
            set net [[$cell findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                break
            }
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq "" || ![string match rebuffer* [$next getName]]} {
                break
            }
            set cell $next
            incr length
        }
        if {$length >= 2} {
            lappend names [$inst getName]
        }
    }
    return $names
}

repair_timing -setup -skip_last_gasp
set chained [buffer_chains]
puts "cts_partition: [llength $chained] buffers in chains"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -skip_last_gasp -skip_buffering
}
repair_timing -hold -hold_margin 0.03

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_report cts
write_db $::env(OUT)
