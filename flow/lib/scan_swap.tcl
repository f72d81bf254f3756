# ----------------------------------------------------------------------
# scan_swap.tcl    Replace plain flops by scan flops
# ----------------------------------------------------------------------

# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both
# have QN only, so the data path keeps its polarity. The kit's masters
# differ in pin count, so each flop is rebuilt under its own name with
# its connections moved over. Scan inputs stay open until stitching.
set block         [ord::get_db_block]
set db            [ord::get_db]
set scan_enable   [[$block findBTerm $scan_enable_port] getNet]
set swapped       0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$vt]
  set name        [$inst getName]
  set scan_flop   [odb::dbInst_create $block $scan_master ${name}__scan]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
    $group addInst $scan_flop
  }
  if {[$inst isPlaced]} {
    $scan_flop setOrient    [$inst getOrient]
    $scan_flop setLocation  {*}[$inst getLocation]
    $scan_flop setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set plain [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]
puts "scan: $swapped flops swapped"
if {[llength $plain]} {
  error "scan: [llength $plain] flops without a scan twin ([lsort -unique $plain])"
}
