source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/late.tcl

read_corner_libraries
# A first pass without the ECO starts from the routed database. The stage
# takes the ECO's database: the tracks stage after it is out of the chain
# (see the Makefile).
set start [expr {[info exists ::env(FLOW_FINISH_FROM)] ? $::env(FLOW_FINISH_FROM) : "5_3_eco"}]
read_db $run_dir/$start.odb
dont_use_cells
set block [ord::get_db_block]

# PORT NET NAMES
# Port buffering can leave a port's name on the net of the buffer's input
# while the port hangs on a renamed net. write_verilog then prints both as
# the port and shorts the buffer, so such nets take a name of their own.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename ${name}_driver
        puts "net $name renamed ${name}_driver"
    }
}

# FILL
# Plain filler only, since decap placed after routing can break spacing to
# the wires.
filler_placement $fill_cells
check_placement
supply_connect
write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
write_verilog $run_dir/6_final.v

# REPORTS
set ::clock_tree_built 1
read_constraints func
release_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
lassign [utilization $block] area free ratio
set report [open $report_dir/final.txt w]
puts $report [format "utilization   %.1f %%  (%.0f um2 of cells over %.0f um2 free)" [expr {100 * $ratio}] $area $free]
puts $report "timing on global-route parasitics"
slack_lines $report
close $report

set options {}
foreach layer {li1 met5} { lappend options -display_option [list Layers/$layer false] }
save_image -resolution [expr {[[$block getDieArea] dy] / 1000.0 / 1200}] {*}$options $run_dir/6_final.png
stage_done finish
