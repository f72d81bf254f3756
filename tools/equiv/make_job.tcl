#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# make_job.tcl    Equivalence job from its template
# ----------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through a
# link, so every input is copied one folder below the resolved work folder.
# Ports that the netlist adds after synthesis (scan outputs) are turned into
# plain wires in the copy of the netlist, as the reference is written
# without them.

set options [dict create -constants {} -reset {} -reset_cycles 1 -remove {} -threads 4 -budget 3600 \
    -control_rule on]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {-top -netlist -reference -stages -work -clocks -libs -template} {
    if {![dict exists $options $key]} {
        puts stderr "make_job: $key is required"
        exit 2
    }
}
set top [dict get $options -top]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc quoted {items} {
    join [lmap item $items { format '%s' $item }] ", "
}

# ======================================================================
# Inputs
# ======================================================================

set work [file normalize [dict get $options -work]]
file mkdir $work
set work [exec realpath $work]
set inputs [file join $work inputs]
file delete -force $inputs
file mkdir $inputs

set reference [dict get $options -reference]
foreach suffix {"" .boxes} {
    if {![file exists $reference$suffix]} {
        puts stderr "make_job: missing $reference$suffix"
        exit 1
    }
    file copy $reference$suffix [file join $inputs ref.v$suffix]
}

set stages [dict get $options -stages]
if {![file isdirectory $stages]} {
    puts stderr "make_job: missing stages folder $stages"
    exit 1
}
file copy $stages [file join $inputs stages]

# ======================================================================
# Netlist without the removed ports
# ======================================================================

set netlist [read_file [dict get $options -netlist]]
set start [string first "module $top" $netlist]
if {$start < 0} {
    set start [string first "module \\$top " $netlist]
}
if {$start < 0} {
    puts stderr "make_job: no module $top in [dict get $options -netlist]"
    exit 1
}
set header_end [string first ";" $netlist $start]
set header [string range $netlist $start $header_end]
set body_end [string first "endmodule" $netlist $header_end]
set body [string range $netlist [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port [dict get $options -remove] {
    set before $header
    regsub -all [format {,\s*%s(?=\s*[,)])} $port] $header {} header
    regsub [format {\(\s*%s\s*,} $port] $header "(" header
    if {$header eq $before} {
        puts stderr "make_job: port $port is not in the header of $top"
        exit 1
    }
    set before $body
    set declaration [format {(\n\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;} $port]
    regsub $declaration $body "\\1wire\\2$port;" body
    if {$body eq $before} {
        puts stderr "make_job: no output declaration of $port in $top"
        exit 1
    }
}

set netlist "[string range $netlist 0 [expr {$start - 1}]]$header$body[string range $netlist $body_end end]"
write_file [file join $inputs net.v] $netlist

# ======================================================================
# Job
# ======================================================================

proc yaml_map {pairs} {
    join [lmap {name value} $pairs { format "%s: %s" $name $value }] ", "
}

set job [read_file [dict get $options -template]]
set job [string map [list \
    @TOP@          $top \
    @LIBS@         [quoted [dict get $options -libs]] \
    @CLOCKS@       [quoted [dict get $options -clocks]] \
    @CONSTANTS@    [yaml_map [dict get $options -constants]] \
    @RESET@        [yaml_map [dict get $options -reset]] \
    @RESET_CYCLES@ [dict get $options -reset_cycles] \
    @CONTROL_RULE@ [dict get $options -control_rule] \
    @THREADS@      [dict get $options -threads] \
    @BUDGET@       [dict get $options -budget]] $job]
if {[regexp {@[A-Z_]+@} $job placeholder]} {
    puts stderr "make_job: $placeholder is not filled"
    exit 1
}
write_file [file join $work job.yaml] $job
file delete -force [file join $work report.json] [file join $work eqcheck.log]
puts "make_job: $work/job.yaml"
