# ----------------------------------------------------------------------
# timing_session.tcl    Loads one level for the measurement scripts
# ----------------------------------------------------------------------

proc read_list {path} {
  if {![file readable $path]} {
    error "missing list $path"
  }
  set items {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend items $line
    }
  }
  close $channel
  return $items
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing input file '$path'"
  }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

set level       [setting LEVEL]
set tech_dir    [setting TECH_DIR]
set design_file [need_file [setting DESIGN_FILE]]
set sdc_file    [need_file [setting SDC_FILE]]
set corners     [setting CORNERS slow]
set clock_tree  [setting CLOCK_TREE 0]
set estimate    [setting ESTIMATE none]

set pre_tree_allowance [setting PRE_TREE_ALLOWANCE 1]
if {$pre_tree_allowance ni {0 1}} {
  error "PRE_TREE_ALLOWANCE is '$pre_tree_allowance', not 0 or 1"
}

# ======================================================================
# Libraries
# ======================================================================

define_corners {*}$corners
foreach corner $corners {
  set libs [read_list $tech_dir/lib_$corner.txt]
  set name EXTRA_LIBS_[string toupper $corner]
  if {[info exists ::env($name)]} {
    lappend libs {*}$::env($name)
  }
  foreach lib $libs {
    read_liberty -corner $corner [need_file $lib]
  }
}

# ======================================================================
# Design
# ======================================================================

if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  set lefs [read_list $tech_dir/lef.txt]
  if {[info exists ::env(EXTRA_LEFS)]} {
    lappend lefs {*}$::env(EXTRA_LEFS)
  }
  foreach lef $lefs {
    read_lef [need_file $lef]
  }
  read_def $design_file
}
if {[current_design] ne $level} {
  error "design $design_file holds [current_design], not $level"
}

# ======================================================================
# Parasitics
# ======================================================================

# Extracted parasitics go in ahead of the constraints, because the port
# budgets count from the mean clock arrival that the SDC measures.
set extracted 0
foreach corner $corners {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    read_spef -corner $corner [need_file $::env($name)]
    incr extracted
  }
}
if {$extracted && $extracted != [llength $corners]} {
  error "extracted parasitics given for some corners only"
}

# ======================================================================
# Constraints and estimates
# ======================================================================

source $tech_dir/layer_rc.tcl
# A level's own shares of taken tracks serve the global-route estimates
# alone, as in the flow.
set track_shares [setting TRACK_SHARES none]
if {$track_shares ne "none" && $estimate eq "global_routing"} {
  set_track_shares $track_shares
}

# A level whose flow works its wire estimates out from extraction rules is
# estimated the same way here: ESTIMATE_RULES for placement estimates,
# ROUTE_ESTIMATE_RULES for global-route estimates.
set estimate_rules [setting ESTIMATE_RULES none]
if {$estimate_rules ne "none"} {
  if {[setting ESTIMATE none] eq "global_routing"} {
    set estimate_rules [setting ROUTE_ESTIMATE_RULES]
  }
  source [need_file [setting ESTIMATE_RULES_SCRIPT]]
  estimate_from_rules [need_file $estimate_rules]
}

# Without the tree, PRE_TREE_ALLOWANCE=0 reads the constraints without the
# setup allowances that they add before the tree, as sign-off reads them.
if {$clock_tree} {
  set ::clock_tree_built 1
}
set ::pre_tree_allowance $pre_tree_allowance
read_sdc $sdc_file
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

switch $estimate {
  none {
    if {!$extracted} {
      error "neither extracted parasitics nor an estimate was asked for"
    }
  }
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    # Guides saved with the database serve as they are; a database that
    # has none is routed globally here on the level's own layers.
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "global routes: none saved ($message), routing globally"
      set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
      global_route -allow_congestion
      estimate_parasitics -global_routing
    }
  }
  default {
    error "unknown estimate '$estimate'"
  }
}

# The port budgets follow the mean clock arrival, so behind a tree the
# constraints are read again once the estimated wires are in.
if {$clock_tree && $estimate ne "none"} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
