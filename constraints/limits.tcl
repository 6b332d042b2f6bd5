# Transition and fanout limits

set data_transition_ns 0.9
set clock_transition_ns 0.35
set fanout_limit 8

# Read the kit's limits
# Take every standard-cell Liberty that the session has loaded, so the limits can only tighten the kit's.
# A timer that gives no file name for a library finds the file by the library's name in the kit.
set kit_limits {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {![string match sg13g2_stdcell* $name]} {
    continue
  }
  if {[catch {get_property $library filename} path]} {
    set path [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib $name.lib]
  }
  set channel [open $path]
  set header [read $channel 4000]
  close $channel
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> kit_transition]
      || ![regexp {default_max_fanout\s*:\s*([0-9.]+)} $header -> kit_fanout]} {
    error "limits.tcl: no default_max_transition or default_max_fanout in $path"
  }
  lappend kit_limits [list $kit_transition $kit_fanout]
}
if {![llength $kit_limits]} {
  error "limits.tcl: no standard-cell Liberty of the kit is loaded"
}

# Keep the tighter of each pair
foreach pair $kit_limits {
  lassign $pair kit_transition kit_fanout
  set data_transition_ns [expr {min($data_transition_ns, $kit_transition)}]
  set clock_transition_ns [expr {min($clock_transition_ns, $kit_transition)}]
  set fanout_limit [expr {min($fanout_limit, int($kit_fanout))}]
}

# Apply them
set_max_transition $data_transition_ns [current_design]
set_max_transition -clock_path $clock_transition_ns [all_clocks]
set_max_fanout $fanout_limit [current_design]
