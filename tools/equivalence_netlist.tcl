# Netlist for the equivalence check

read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# Remove the scan outputs
# The layout flow stitches the chains in its own order, so the reference drops these ports too.
set removed 0
foreach bterm [$block getBTerms] {
  set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {$port in $::env(EQUIV_REMOVE_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equivalence: no port named $::env(EQUIV_REMOVE_PORTS)"
}
puts "equivalence: removed $removed scan output bits"

# Write the netlist
write_verilog $::env(EQUIV_NETLIST)
puts "equivalence: wrote $::env(EQUIV_NETLIST)"
