# Placement checks

# Load the step with one mode's constraints
foreach library $::env(VIEW_SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set faults {}
with_output_to_variable sdc_text {
  read_sdc $::env(VIEW_SDC)
}
puts $sdc_text

# Find constraints that match nothing
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|matches nothing|no objects} $line]} {
    lappend faults "constraint matches nothing: $line"
  }
}

# Find unconstrained endpoints and unclocked registers
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $setup_text
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)$} $line -> verb count what]} {
    lappend faults "$count $what"
  }
}

# Check placement legality, macros included
set illegal [check_placement -verbose]
if {$illegal ne "" && $illegal != 0} {
  lappend faults "placement: $illegal faults"
}

# Check the supplies
# Every cell's and macro's supply pins must be on a net, and each supply net's shapes must be joined.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        lappend faults "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 5} {
  lappend faults "[expr {$loose - 5}] more unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply net $net: $message"
  }
}

# Report
foreach fault $faults {
  puts "place check: FAIL $fault"
}
puts "place check: $::env(VIEW_MODE): [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
