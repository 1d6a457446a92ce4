source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/late.tcl

read_corner_libraries
read_db $run_dir/5_1_grt.odb
dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -droute_end_iter $droute_iterations -or_seed $droute_seed -verbose 1 \
    -output_drc $report_dir/drt_violations.rpt

# Antenna faults were repaired at global route; the router's count is
# reported here and left to the ECO stage.
set antenna_faults [check_antennas -report_file $report_dir/drt_antenna.rpt]
supply_connect
write_db $run_dir/5_2_route.odb

set report [open $report_dir/drt.txt w]
puts $report "antenna faults after routing: $antenna_faults"
close $report
stage_done detail_route
