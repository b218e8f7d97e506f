set start_db 4_cts.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source [file join [file dirname [info script]] repair_scope.tcl]
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use_cells

# ROUTING RESOURCES
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
adjust_routing_layers $level

# GLOBAL ROUTE
set start [clock seconds]
global_route -verbose -congestion_iterations 100 -congestion_report_file $level_dir/reports/5_grt_congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"

# ELECTRICAL REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $level_dir/reports/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $level_dir/5_1_route.odb
