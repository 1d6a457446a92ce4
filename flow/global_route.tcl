source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/late.tcl

read_corner_libraries
read_db $run_dir/4_cts.odb
dont_use_cells
set ::clock_tree_built 1
read_constraints func
release_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/padding.tcl
set block [ord::get_db_block]

# Slew and load were repaired at placement. A second repair_design here
# puts wire buffers for the nets to far-side SRAM pins inside the macros, and
# pulling them out cost 3.3 ns (run R1), so only timing is repaired.

# GLOBAL ROUTE
# Capacity held back for the detailed router, most on the lower layers
# where pin access crowds. The reserved met4 tracks are obstructions already.
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $report_dir/grt_congestion.rpt
set report [open $report_dir/grt.txt w]
estimate_parasitics -global_routing
puts $report "after global route"
slack_lines $report
flush $report

# TIMING REPAIR ON GLOBAL-ROUTE PARASITICS
# Inside an incremental route, so that the nets of new and moved cells get
# routes before the antenna repair reads them.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose
check_placement
estimate_parasitics -global_routing
puts $report "after timing repair"
slack_lines $report
flush $report

# ANTENNAS
# Diodes go in beside the pins without the padding, so they are legalized
# again with the routes kept current.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose
check_placement
supply_connect
estimate_parasitics -global_routing
puts $report "after antenna repair"
slack_lines $report
close $report
write_db $run_dir/5_1_grt.odb

report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/grt_setup_endpoints.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/grt_hold_endpoints.txt
report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew cap fanout} -digits 3 > $report_dir/grt_paths.txt
stage_done global_route
