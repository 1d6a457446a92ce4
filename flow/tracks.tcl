# RESERVED-TRACK REPAIR OF THE ECO'S DATABASE, OUT OF THE CHAIN
# Run alone with make tracks. In R15 this stage's detailed route, the
# first of its session, lost wire pieces of nets that it did not reroute
# (LVS opens on clk and eight clock nets), because the ECO's extractions
# had re-encoded the wires that the router reads (trace T4). The chain
# runs the same repair in the detailed-route stage instead, before any
# extraction, and the ECO's routes keep its obstructions.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/late.tcl
source [file dirname [info script]]/route.tcl

read_db $run_dir/5_3_eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $report_dir/tracks.txt w]
source [file dirname [info script]]/track_repair.tcl

# FINAL ROUTE
set markers 0
set path $report_dir/tracks_violations.rpt
if {[file exists $path]} {
    set in [open $path]
    set markers [regexp -all {violation type} [read $in]]
    close $in
}
set antenna_nets [check_antennas -report_file $report_dir/tracks_antenna.rpt]
puts $report "router markers $markers, nets over the antenna ratio $antenna_nets ($antenna_before before the repair)"
close $report
puts "tracks: $markers router markers, $antenna_nets nets over the antenna ratio ($antenna_before before)"
if {$track_departures} { error "$track_departures met4 shapes still lie on reserved tracks outside their own stubs" }
if {$markers} { error "the router left $markers markers" }
write_db $run_dir/5_4_tracks.odb
stage_done tracks
