# Cut resistances of the technology LEF

# The platform's RC script sets every via to 2 ohms, a tenth of the LEF's 20 ohms a cut. A long routed wire with
# many vias then reads a third of the resistance that sign-off extracts, and its slew miss stays unseen (run
# top-18: 0.49 ns in the flow against 0.97 ns at sign-off, on a 1,700 um scan wire). Views written with 2 ohms
# gave the top's clock-to-output up to 0.35 ns short.
proc lef_cut_resistances {path} {
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set count 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $channel
  if {$count == 0} {
    error "no cut resistance found in $path"
  }
  puts "cut resistances: $count from $path"
}
