# Netlist, parasitics and chains of a layout

# Read the layout
# Timing views come first when parasitics are to be estimated.
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
if {[info exists ::env(OWN_LIBS)]} {
  foreach library $::env(OWN_LIBS) {
    read_liberty $library
  }
}
read_def $::env(OWN_DEF)
set block [ord::get_db_block]
puts "export: [llength [$block getInsts]] instances in $::env(OWN_DEF)"

# Write the netlist without physical-only cells
# Fill, decap and tap cells carry no pins that timing or simulation could use. Antenna diodes stay, since their
# input capacitance loads the nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[$master isFiller] || [string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]
        || [string match ENDCAP* $type] || [string match sg13g2_decap* [$master getName]]
        || [string match sg13g2_fill* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {[info exists ::env(OWN_NETLIST)]} {
  write_verilog -remove_cells $physical $::env(OWN_NETLIST)
  puts "export: wrote $::env(OWN_NETLIST)"
}

# Record the outline, the macros and the cell area
# Utilization counts cells, taps and macros over the core, and leaves out fill and decap cells.
if {[info exists ::env(OWN_GEOMETRY)]} {
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(OWN_GEOMETRY) w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $report "die\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
  puts $report "core\t[expr {[$core xMin] / double($dbu)}]\t[expr {[$core yMin] / double($dbu)}]\t[expr {[$core xMax] / double($dbu)}]\t[expr {[$core yMax] / double($dbu)}]"
  set cell_area 0.0
  set cells 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      set box [$inst getBBox]
      puts $report "macro\t[$inst getName]\t[$master getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
      continue
    }
    if {[$master isFiller] || [string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts $report "cells\t$cells\t$cell_area"
  puts $report "unplaced\t$unplaced"
  close $report
  puts "export: wrote $::env(OWN_GEOMETRY)"
}

# Estimate parasitics from the placement
# Placed layouts have no wires; the estimate takes the platform's layer resistance and capacitance.
if {[info exists ::env(OWN_SPEF)]} {
  source $::env(OWN_PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(OWN_SPEF)
  puts "export: wrote $::env(OWN_SPEF)"
}

# Extract parasitics from the routed wires
if {[info exists ::env(OWN_EXTRACTED_SPEF)]} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(OWN_RCX_RULES)
  write_spef $::env(OWN_EXTRACTED_SPEF)
  puts "export: wrote $::env(OWN_EXTRACTED_SPEF)"
}

# Driver of a net as {kind object}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {none NULL}
}

# Net on one pin of an instance, or NULL
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Trace each chain back from scan_out
# Each line names one element of the chain, from scan_out back to scan_in: a scan flip-flop, a lockup latch, a
# partition's chain, or an inverter. Buffers are passed without a line.
if {[info exists ::env(OWN_CHAINS)]} {
  set report [open $::env(OWN_CHAINS) w]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set ended 0
    for {set step 0} {$step < 20000 && $net ne "NULL"} {incr step} {
      lassign [driver_of $net] kind driver
      if {$kind eq "none"} {
        puts $report "$chain\tbroken\t[$net getName]"
        break
      }
      if {$kind eq "bterm"} {
        puts $report "$chain\tport\t[$driver getName]"
        set ended 1
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set output [[$driver getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $output -> inner]} {
        puts $report "$chain\tpartition\t[$inst getName]\t$inner"
        set net [pin_net $inst "scan_in\[$inner\]"]
      } elseif {[$inst findITerm SCD] ne "NULL"} {
        puts $report "$chain\tflop\t[$inst getName]\t$name"
        set net [pin_net $inst SCD]
      } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        set net [pin_net $inst A]
      } elseif {[string match sg13g2_inv_* $name]} {
        puts $report "$chain\tinverter\t[$inst getName]\t$name"
        set net [pin_net $inst A]
      } elseif {[string match sg13g2_dll* $name] || [string match sg13g2_dlh* $name]} {
        puts $report "$chain\tlatch\t[$inst getName]\t$name"
        set net [pin_net $inst D]
      } else {
        puts $report "$chain\tunexpected\t[$inst getName]\t$name"
        break
      }
    }
    if {!$ended} {
      puts $report "$chain\tunended\t"
    }
  }

  # List every scan flip-flop, so the caller can see which are on no chain
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      puts $report "-\tscan_flop\t[$inst getName]\t[[$inst getMaster] getName]"
    }
  }
  close $report
  puts "export: wrote $::env(OWN_CHAINS)"
}
