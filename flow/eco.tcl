source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/late.tcl

read_corner_libraries
read_db $run_dir/5_2_route.odb
dont_use_cells
set ::clock_tree_built 1
read_constraints func
release_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/padding.tcl
set block [ord::get_db_block]

# EXTRACTED TIMING
# The kit's rules from its calibre decks, maximum for ss and minimum for ff.
# Each corner's SPEF is written and read back under its corner.
proc extract_corners {} {
    global run_dir extraction_rules
    foreach {corner kind} {ss max ff min} {
        extract_parasitics -ext_model_file $extraction_rules.$kind.calibre
        write_spef $run_dir/eco_$corner.spef
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $run_dir/eco_$corner.spef
    }
}
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
extract_corners
set report [open $report_dir/eco.txt w]
puts $report "routed, before the ECO"
slack_lines $report
flush $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/eco_before_endpoints.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_before_electrical.txt

# WIRES KEPT
# A net keeps its routed wire when every pin on it is where it was, on the
# same cell; the router then lays only the nets that the repair touched.
# The wires of nets that the repair split or whose cells it moved or sized
# are taken out, since a wire left on such a net stopped the router with
# DRT-1010 (non-orthogonal wires) in the first ECO of run R2.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}
proc pin_snapshot {block} {
    set snapshot {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        dict set snapshot [$net getName] [net_pins $net]
    }
    return $snapshot
}
proc drop_changed_wires {block snapshot} {
    set dropped 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} continue
        odb::dbWire_destroy $wire
        incr dropped
    }
    return $dropped
}
proc drop_all_wires {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# REPAIR ROUNDS
# Each round repairs slew, load, setup and hold on the extracted parasitics
# inside an incremental global route, so that changed nets get guides, and
# routes the changed nets. In run R3 one round with every net laid again
# ended at -2.319 ns at ss where its estimate had said -0.725 ns, so a
# second round repairs on the parasitics of the new routes. Should the
# router stop on the kept wires, every signal wire is laid again.
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set snapshot [pin_snapshot $block]
    global_route -start_incremental
    if {$round == 1} {
        # RESET DELAY FOR SHIFT MODE
        # With scan_mode high, presetn reaches its registers past the
        # synchronizer, and its input budget from the mean pclk arrival left
        # the removal check 0.78 ns short at ss and 0.28 ns at ff in shift
        # mode (R1 sign-off run). The flow repairs hold in func mode only,
        # where this path has a 5 ns bound, so one delay cell after the port
        # serves every such register.
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_nets presetn] \
            -buffer_name presetn_delay -net_name presetn_delayed
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -verbose
    set dropped [drop_changed_wires $block $snapshot]
    puts $report "round $round: wires of $dropped nets taken out, [dict size $snapshot] kept before the repair"
    supply_connect
    if {[catch {
        detailed_route -droute_end_iter $droute_iterations -or_seed $droute_seed -verbose 1 \
            -output_drc $report_dir/eco_violations.rpt
    } message]} {
        puts $report "round $round: the router stopped on the kept wires ([lindex [split $message \n] 0]), every signal net routed again"
        drop_all_wires $block
        supply_connect
        detailed_route -droute_end_iter $droute_iterations -or_seed $droute_seed -verbose 1 \
            -output_drc $report_dir/eco_violations.rpt
    }
    write_db $run_dir/5_3_eco.odb
    extract_corners
    puts $report "after round $round"
    slack_lines $report
    flush $report
    if {[sta::worst_slack_scene [sta::find_scene ss] max] >= 0 &&
        [sta::worst_slack_scene [sta::find_scene ff] min] >= 0} break
}

# ANTENNAS
# Rerouted long nets can break the ratio again. Each round adds diodes on the
# routed nets and routes again, and its result is kept only when it
# finishes; a round that stops (the diodes' legalization failed with DPL-0036
# in run R3) leaves the database as it was written before it.
set antenna_faults [check_antennas -report_file $report_dir/eco_antenna_0.rpt]
puts $report "after routing: $antenna_faults antenna nets"
set stopped 0
for {set round 1} {$round <= 2 && $antenna_faults} {incr round} {
    if {[catch {
        repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
        supply_connect
        detailed_route -droute_end_iter $droute_iterations -or_seed $droute_seed -verbose 1 \
            -output_drc $report_dir/eco_violations_$round.rpt
    } message]} {
        puts $report "antenna round $round not applied: $message"
        set stopped 1
        break
    }
    set antenna_faults [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
    puts $report "antenna round $round: $antenna_faults antenna nets"
    write_db $run_dir/5_3_eco.odb
}
if {$stopped} {
    close $report
    stage_done eco
    exit
}
check_placement

extract_corners
puts $report "after the ECO: antenna faults $antenna_faults"
slack_lines $report
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/eco_setup_endpoints.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/eco_hold_endpoints.txt
report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew cap fanout} -digits 3 > $report_dir/eco_paths.txt
stage_done eco
