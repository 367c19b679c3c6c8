# ============================================================================
# write_views.tcl    Netlist and parasitics of one level's database
# ============================================================================

# Run from the project's root:
#   env LEVEL=corr_part STAGE=3_place openroad -no_init -exit tests/scan_shift/write_views.tcl
# Writes build/checks/views/LEVEL_STAGE.v and, for flat timing, LEVEL_STAGE.spef.

proc fail {message} {
    puts stderr "write_views: FAIL $message"
    exit 1
}

foreach name {LEVEL STAGE PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name is not set"
    }
}
set level $::env(LEVEL)
set stage $::env(STAGE)
set view_dir build/checks/views
file mkdir $view_dir

set_thread_count 2

# ----------------------------------------------------------------------------
# Database and slow views
# ----------------------------------------------------------------------------
set database build/$level/$stage.odb
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set libraries [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
if {$level eq "tororo_corr"} {
    lappend libraries build/corr_part/corr_part_slow.lib
}
foreach file [concat [list $database] $libraries] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

read_db $database
foreach file $libraries {
    read_liberty $file
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# A net named like an instance (the top's clock trunk) makes the SPEF's
# internal nodes (NET:1) read as pins of that instance, and the reader
# drops them. Such nets are renamed in this session only.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        incr renamed
    }
}
puts "write_views: renamed $renamed nets that share an instance's name"

# Fill, decap and antenna cells have no function and no timing, and the
# kit's Verilog models lack some of them.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match sg13g2_fill_* [$cell getName]] || [string match sg13g2_decap_* [$cell getName]]
            || [string match sg13g2_antennanp [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $view_dir/${level}_$stage.v

# Timing keeps the antenna diodes, whose pins the extracted nets reach:
# a net with a pin that the netlist lacks loses all its parasitics.
set timing_removed [lsearch -all -inline -not $physical sg13g2_antennanp]
write_verilog -remove_cells $timing_removed $view_dir/${level}_${stage}_timing.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Routed stages are extracted with the platform's rules, earlier stages
# estimated from placement. The SPEF holds one set of values for every
# corner.
source $platform_dir/setRC.tcl
set routed [expr {[llength [[ord::get_db_block] getNets]] > 0
                  && [string match {[56]_*} $stage]}]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/${level}_$stage.spef
} else {
    estimate_parasitics -placement -spef_file $view_dir/${level}_$stage.spef
}

foreach file [list $view_dir/${level}_$stage.v $view_dir/${level}_$stage.spef] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file was not written"
    }
}
puts "write_views: wrote $view_dir/${level}_$stage.v and .spef"
