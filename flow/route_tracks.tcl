source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/late.tcl
source [file dirname [info script]]/route.tcl

# RESERVED TRACKS
# The repair runs in a session of its own on the detailed route, before
# any extraction has re-encoded the wires (trace T4). In the detailed
# route's own session the router laid the same jog again after each
# obstruction (run R21).
read_corner_libraries
read_db $run_dir/5_2_route.odb
dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $report_dir/drt_tracks.txt w]
source [file dirname [info script]]/track_repair.tcl
close $report
if {$track_departures} { error "$track_departures met4 shapes still lie on reserved tracks outside their own stubs" }
supply_connect
write_db $run_dir/5_2_tracks.odb
stage_done route_tracks
