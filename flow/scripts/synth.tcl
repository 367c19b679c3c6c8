# ============================================================================
# synth.tcl    Yosys synthesis of one level
# ============================================================================

yosys -import
package require json

set design   $::env(DESIGN)
set out_dir  build/$design
source flow/$design/settings.tcl
file mkdir $out_dir

set channel  [open designs/$design.json]
set spec     [json::json2dict [read $channel]]
close $channel
set top      [dict get $spec top]
set period_ps [expr {round([dict get [lindex [dict get $spec clocks] 0] period_ns] * 1000)}]

set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach macro [dict get $spec macros] {
    if {$macro in $synth_blackboxes} {
        continue
    }
    read_liberty -overwrite -setattr liberty_cell -lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $spec files]
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -flatten -noabc
opt -purge

# Flops take the name of the register they hold, which keeps the final
# netlist close to the RTL for equivalence.
splitnets
yosys rename -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script flow/scripts/abc_speed.abc -liberty $cell_lib {*}$dont_use_args \
    -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $out_dir/synth_check.rpt check -assert -mapped
tee -q -o $out_dir/synth_stat.rpt stat -liberty $cell_lib

tee -q -o $out_dir/synth_stat.json stat -json -liberty $cell_lib
set channel [open $out_dir/synth_stat.json]
set stat [dict get [json::json2dict [read $channel]] modules \\$top]
close $channel
set counts [dict get $stat num_cells_by_type]
set total 0
set buffers 0
set flops 0
foreach {type count} $counts {
    incr total $count
    if {[regexp {^sg13g2_(buf|tie)} $type]} {
        incr buffers $count
    }
    if {[regexp {^sg13g2_s?df} $type]} {
        incr flops $count
    }
}
set area [dict get $stat area]
set channel [open $out_dir/synth_stat.rpt a]
puts $channel ""
puts $channel [format "%-28s %10d" "cells" $total]
puts $channel [format "%-28s %10d" "cells without buffers, ties" [expr {$total - $buffers}]]
puts $channel [format "%-28s %10d" "flops" $flops]
puts $channel [format "%-28s %10.1f um2" "cell area" $area]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
