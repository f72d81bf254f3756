# ----------------------------------------------------------------------
# pdn.tcl    Power grid stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Block grid
source $flow_dir/$design/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
