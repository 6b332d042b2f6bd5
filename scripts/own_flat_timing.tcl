# Flat timing of the top with its partitions

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set figures [open $::env(OWN_FIGURES) w]
puts "flat: $mode at the $corner corner"

# Read the views and the netlists
# The partitions' own netlist stands in for their timing views, so every path is timed through their cells.
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(OWN_TOP)
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics, the partitions' under their instance paths
read_spef $::env(OWN_SPEF_TOP)
foreach instance $::env(OWN_PARTITIONS) {
  read_spef -path $instance $::env(OWN_SPEF_PART)
}

# Apply the project's constraints of this mode
# They set the clocks, ports, derates and limits. Once the tree is built, the port budgets count from the
# registers' mean clock arrival, which the constraints find when clock_tree_built is set.
if {$::env(OWN_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(OWN_SDC)
if {$::env(OWN_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Count drivers whose nets carry load but no parasitics
# Unconnected memory outputs have no net to annotate, so only drivers with a load count.
set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
set unannotated 0
set listing 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || ![string match */* $name] || [string match "Found*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    incr unannotated
    if {$listing < 10} {
      puts "flat: no parasitics on the net of $name"
      incr listing
    }
  }
}
puts $figures "unannotated_loaded_drivers\t$unannotated"

# Report the worst paths
puts "flat: setup"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded
puts "flat: hold"
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -format full_clock_expanded

# Record slack
puts $figures "setup_wns_ns\t[format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ns\t[format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ns\t[format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "hold_tns_ns\t[format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $figures "endpoints\t[llength [sta::endpoints]]"

# Record clock arrivals and slews
# Insertion and skew are taken from the arrivals at each register and memory clock pin of clk_core, with the
# clock propagated through the tree as built, whatever the slack above used.
set_propagated_clock [all_clocks]
set sinks [all_registers -clock clk_core -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock==1"] {
    if {[get_property $pin clocks] ne ""} {
      lappend sinks $pin
    }
  }
}
set seen [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  puts $figures "arrival\t$name\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]\t[get_property $pin slew_max]"
}

# Record where the clock enters each partition
# The entry is the output of the top's cell that drives the partition's clock pin, or the clock port, so the
# wire across the boundary counts as the partition's own.
foreach instance $::env(OWN_PARTITIONS) {
  set outside [get_nets -of_objects [get_pins $instance/clk_core]]
  set entry ""
  foreach pin [get_pins -of_objects $outside] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      set entry [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  if {$entry eq "" && [llength [get_ports -quiet -of_objects $outside]]} {
    set entry [list [get_full_name [get_ports -of_objects $outside]] 0.0 0.0]
  }
  if {$entry eq ""} {
    puts $figures "entry\t$instance\tnone\t\t"
  } else {
    puts $figures "entry\t$instance\t[join $entry \t]"
  }
}
close $figures
puts "flat: done"
