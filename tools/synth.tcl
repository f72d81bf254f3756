# ----------------------------------------------------------------------
# synth.tcl    Synthesis of one level with gatesyn
# ----------------------------------------------------------------------

# Run as: gatesyn tools/synth.tcl -top NAME -out DIR -tech DIR -sdc FILE
#         -files LIST [-blackbox MODULE] [-parameter NAME=VALUE] [-threads N]
# LIST holds one source file a line.

set options [dict create -blackbox {} -parameter {} -threads 4]
foreach {key value} $argv {
    if {$key ni {-top -out -tech -sdc -files -blackbox -parameter -threads}} {
        error "synth.tcl: unknown option $key"
    }
    if {$key in {-blackbox -parameter}} {
        dict lappend options $key $value
    } else {
        dict set options $key $value
    }
}
foreach key {-top -out -tech -sdc -files} {
    if {![dict exists $options $key]} {
        error "synth.tcl: $key is required"
    }
}
set top  [dict get $options -top]
set out  [dict get $options -out]
set tech [dict get $options -tech]

proc read_list {path} {
    set channel [open $path r]
    set items {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend items $line
    }
    close $channel
    return $items
}

set_thread_count [dict get $options -threads]

# ======================================================================
# Library, slow corner
# ======================================================================

# Cells first and the window macro last, since the first file sets the units.
read_liberty [read_list $tech/lib_slow.txt]
set_dont_use [read_list $tech/dont_use_synth.txt]
read_lef [read_list $tech/lef.txt]
source $tech/layer_rc.tcl

# ======================================================================
# Design
# ======================================================================

# Registers keep their RTL names and none are joined or dropped for being
# constant or equal, so the layout and the RTL pair register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach module [dict get $options -blackbox] {
    lappend rtl_options -blackbox $module
}
foreach parameter [dict get $options -parameter] {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}[read_list [dict get $options -files]]

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Port budgets count from the mean clock arrival at the registers, so the
# clock is taken to reach the registers with no tree in front of them.
# Without this, the estimate moves every port path by the tree's depth.
set_clock_latency 0 [all_clocks]

# ======================================================================
# Synthesis
# ======================================================================

file mkdir $out/stages
synthesize -stages $out/stages

# ======================================================================
# Results
# ======================================================================

write_netlist $out/synth.v
report_results                       > $out/results.txt
report_cell_usage -flat              > $out/cells.txt
report_estimate -path_count 4        > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_self_check                    > $out/self_check.txt
