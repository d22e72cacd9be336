# Global routing of a finished database with the flow's settings, so that
# two layouts with the same placement can be compared by their overflow.
set_thread_count $::env(NUM_CORES)
read_db $::env(DATABASE)

# The router skips nets that have wires, so the signal and clock wires are
# taken off in this session, which writes nothing back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_report_file $::env(REPORT) -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
