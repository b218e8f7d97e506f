set start_db 5_grt.odb
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]

# DETAILED ROUTE
if {![grt::have_routes]} {
  error "5_grt.odb holds no global route"
}
# PNR_ROUTE_END_ITER stops the router after that iteration where a full route does not fit
# the time at hand; the stage then ends with the router's violations left in the database.
set end_iteration [expr {[info exists ::env(PNR_ROUTE_END_ITER)] ? $::env(PNR_ROUTE_END_ITER) : 64}]
set start [clock seconds]
detailed_route \
  -output_drc $level_dir/reports/5_route_drc.rpt \
  -droute_end_iter $end_iteration -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# ANTENNAS AFTER ROUTING
# Diodes and a new route until the checker finds no violation, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route \
    -output_drc $level_dir/reports/5_route_drc.rpt \
    -droute_end_iter $end_iteration -verbose 1
}
check_antennas -report_file $level_dir/reports/5_route_antennas.rpt

report_design_area
write_db $level_dir/5_route.odb
