# Detailed routing of a repaired database in a session of its own

read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Unroute the nets that an earlier attempt found at pins without access
set count 0
set names [open $::env(ECO_NETS)]
while {[gets $names name] >= 0} {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
close $names
puts "Routing: $count more nets unrouted"

# Route on the stage's layers and threads
set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
detailed_route -output_drc $::env(ECO_REPORT) -droute_end_iter $::env(ECO_ROUNDS) -verbose 1
set antennas [check_antennas -report_file $::env(ECO_REPORT).antennas]
puts "Routing: $antennas nets with antenna violations after the repair"
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
write_db $::env(ECO_OUT)
