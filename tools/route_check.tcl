# Rule check of the routed design, in laypnr's own terms

# Count the violations and opens of the wiring as it stands
# laypnr's detailed_route -check_only routes nothing and counts the violations that are there (spacing, shorts,
# loose patches and more, to the technology LEF's rules), writing them to the report; check_wiring counts opens,
# dead ends, rings and joints by metal alone. Returns the sum; a log without a count is an error.
proc route_check_violations {report log} {
  tee -quiet -file $log [list detailed_route -check_only -output_drc $report -verbose 1]
  set count ""
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {Number of violations = ([0-9]+)} $line -> found]} {
      set count $found
    }
  }
  close $channel
  if {$count eq ""} {
    error "route check: no violation count in $log"
  }
  return [expr {$count + [check_wiring]}]
}
