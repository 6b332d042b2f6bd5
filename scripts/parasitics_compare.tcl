# Parasitics of chosen nets by each method

# Read the layout
# A database of the place-and-route tool's own comes with read_db; plain OpenROAD reads sign-off's database, or
# the LEFs and the DEF.
foreach library $::env(COMPARE_LIBS) {
  read_liberty $library
}
if {[info exists ::env(COMPARE_ODB)]} {
  read_db $::env(COMPARE_ODB)
} else {
  foreach lef $::env(COMPARE_LEFS) {
    read_lef $lef
  }
  read_def $::env(COMPARE_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(COMPARE_OUT)

# Find every net asked for
set names {}
set channel [open $::env(COMPARE_NETS)]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    error "net $name not found in the layout"
  }
  lappend names $name
}
close $channel
puts "compare: [llength $names] nets"

# Record the cut resistances in force
proc cut_resistances {when} {
  set line {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend line "[$layer getName]=[$layer getResistance]"
    }
  }
  puts "compare: cuts $when: [join $line { }]"
}
cut_resistances "as read"

# Record routed and guide lengths and pin extents
report_wire_length -net $names -global_route -detailed_route -file $out/lengths.txt
set dbu [$block getDbUnitsPerMicron]
set extents [open $out/extents.txt w]
foreach name $names {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $extents "$name [llength $xs] $extent"
}
close $extents

# Estimate and extract as the flow's stages do
# The platform's RC script sets the routing layers for estimates and every via layer, also in the database.
set methods $::env(COMPARE_METHODS)
source $::env(COMPARE_PLATFORM_DIR)/setRC.tcl
cut_resistances "after the platform's RC script"
if {"placement" in $methods} {
  estimate_parasitics -placement -spef_file $out/placement.spef
  puts "compare: wrote placement estimate"
}
if {"global_routing" in $methods} {
  estimate_parasitics -global_routing -spef_file $out/global_routing.spef
  puts "compare: wrote global-route estimate"
}
if {"extract_platform_cuts" in $methods} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(COMPARE_RULES)
  write_spef $out/extract_platform_cuts.spef
  puts "compare: wrote extraction with the platform's cut resistances"
}

# Take the technology LEF's cut resistances, as the routed ECO does
source $::env(COMPARE_FLOW_DIR)/cut_resistances.tcl
lef_cut_resistances $::env(COMPARE_TECH_LEF)
cut_resistances "after the LEF's cut resistances"
if {"extract_lef_cuts" in $methods} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(COMPARE_RULES)
  write_spef $out/extract_lef_cuts.spef
  puts "compare: wrote extraction with the LEF's cut resistances"
}

# Estimate from the guides with the LEF's cut resistances for estimates too
if {"global_routing_lef_cuts" in $methods} {
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getRoutingLevel] == 0 && [$layer getName] ne "Cont"} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
  }
  estimate_parasitics -global_routing -spef_file $out/global_routing_lef_cuts.spef
  puts "compare: wrote global-route estimate with the LEF's cut resistances"
}
puts "compare: done"
