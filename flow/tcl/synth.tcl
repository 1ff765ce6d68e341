# ============================================================================
# synth.tcl
# Yosys synthesis onto the IHP slow corner
# ============================================================================

yosys -import

set design  $::env(DESIGN)
set out     $::env(OUT)
set liberty $::env(LIB_SLOW)

# Scan flops are left out here, because scan replacement swaps every plain
# flop for its twin after synthesis.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $liberty {*}$::env(LIB_MACROS)

set slang_args [list --top $design --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)

# No flop of the design has an initial value, and the IHP flops take none.
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

yosys proc

# Synchronizer stages are kept as written. Two synchronizers of one reset
# would otherwise be merged, and the triplicated state would share a reset
# net with the rest of the logic.
setattr -set keep 1 {reset_sync*/t:$*dff*} {sync_bit*/t:$*dff*}
flatten

# The copies of the triplicated state have identical inputs, so they are
# kept too, or opt_merge folds the three into one.
select -set copies w:*copy0* w:*copy1* %u w:*copy2* %u %ci1 {t:$*dff*} %i
setattr -set keep 1 @copies
tee -o $out/keep.txt select -count @copies {t:$*dff*} a:keep %i %u

# Where KEEP_REGISTERS is set, every register stays as the RTL writes it: no
# register is merged with an equal one or dropped for a constant value, and
# state machines keep their encoding. The comparison with the RTL pairs
# registers by name, and in the partition the merged ones took the names of
# others (a merged bit of one counter named after the net of another) and
# left 724 of 3766 next states unproved. The registers that are kept add
# about 5% to the cell area.
#
# Where SINGLE_MAPPING is set, the generic ABC pass of the fine step is left
# out, so that the Liberty mapping below is the only one. The generic pass
# maps for area with no delay target, and it turned the adders' logarithmic
# carry trees into ripple chains (a 35-bit sum through about 30 NAND3 stages
# in run P6), which the Liberty mapping cannot undo. On the partition's
# synthesized netlist with ideal clocks, the slack into u_loop.frequency_sum
# rose from +1.16 to +3.01 ns and into u_gmp.accumulator from +0.23 to
# +1.21 ns, for 2.6% more cell area.
set keep_registers [expr {[info exists ::env(KEEP_REGISTERS)] && $::env(KEEP_REGISTERS)}]
set fine_args {}
if {[info exists ::env(SINGLE_MAPPING)] && $::env(SINGLE_MAPPING)} {
    lappend fine_args -noabc
}
if {$keep_registers} {
    setattr -set keep 1 {t:$*dff*}
    synth -nofsm -flatten -top $design -run coarse:fine
    opt -fast -full
    memory_map
    setattr -set keep 1 {t:$*dff*}
    synth -nofsm -flatten -top $design -run fine: {*}$fine_args
} else {
    synth -flatten -top $design -run coarse: {*}$fine_args
}
chformal -remove
delete {t:$print}
opt -purge

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero

# The area script maps for delay on IHP and met the core clock where the
# default script did not. ABC's buffers are removed again before placement.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} \
    -liberty $liberty {*}$dont_use_args \
    -constr $constraints -D $::env(PERIOD_PS)

splitnets
opt_clean -purge

# A hardened block keeps the parameters of its instances, which the timer's
# netlist reader cannot take. They are all at their defaults, so they go.
foreach module $::env(BLACKBOXES) {
    set dumped [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline -line {^\s*parameter\s+(?:signed\s+|real\s+)*\\(\S+)} $dumped] {
        setparam -unset $name t:$module
    }
}

hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
