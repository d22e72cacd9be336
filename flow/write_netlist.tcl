# Taps and fill carry no logic and are left out of the netlist. Ports named in
# REMOVE_PORTS (the scan outputs, for the equivalence check) become wires.
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach bterm [$block getBTerms] {
    foreach prefix $::env(REMOVE_PORTS) {
      if {[string match $prefix\\\[* [$bterm getName]] || [$bterm getName] eq $prefix} {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
