source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/late.tcl
source [file dirname [info script]]/route.tcl

read_corner_libraries
read_db $run_dir/5_2_tracks.odb
dont_use_cells
# WEAK BUFFERS
# The design repair takes the weakest buffers as repeaters, and on a net
# that crosses a macro column the legalizer puts a repeater beside its
# driver, where it drives the whole net: in R7's first round wire12279, a
# clkbuf_1, drove 250 fF at 4.6 ns slew at ss (-2.109 ns), and in run E1
# wire12302, also a clkbuf_1, drove 177 fF at 3.25 ns. The ECO's repairs
# leave the two weakest buffers out.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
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
proc electrical_line {report} {
    puts $report "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
set report [open $report_dir/eco.txt w]
puts $report "routed, before the ECO"
slack_lines $report
electrical_line $report
flush $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/eco_before_endpoints.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_before_electrical.txt

# ROUTING
# A router that reads back wires from the database misjudges some of them:
# DRT-1010 (non-orthogonal wire) stopped the first ECO of run R2, and in a
# trial on R2's database with only unchanged wires kept, it refused 106
# nets, each with a path that starts with an explicit extension, and once
# those were taken out it routed every net again on top of the kept wires
# (364,372 markers at 70% of the first pass, against 26,563 from guides).
# So the first round lays every signal net again from its guides, and later
# routes run in this session, where the router follows the repair's changes
# itself and routes only what changed.
proc drop_all_wires {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
proc eco_route {} {
    global droute_iterations droute_seed report_dir
    route_again [list detailed_route -droute_end_iter $droute_iterations -or_seed $droute_seed -verbose 1 \
        -output_drc $report_dir/eco_violations.rpt]
}
# The nets over their slew or load limits, apart from clock nets, from the
# timer's list of violating pins.
proc violating_nets {report_file} {
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set in [open $report_file]
    set nets {}
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        dict set nets [get_full_name $net] $net
    }
    close $in
    return $nets
}
# Slew and load first: the driver of each net over its slew or load limit
# goes one drive strength up, twice: on R7's database after its second round this
# took the slew violations from 216 to 18, the load violations from 17 to
# 10 and WNS from -1.310 to -0.124 ns on the same parasitics, without a new
# cell that the legalizer could carry away from its net.
proc next_size {cell} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+?_)(\d+)$} $cell -> base size]} { return "" }
    set next ""
    foreach candidate [get_lib_cells */${base}*] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${base}(\\d+)\$" $candidate_name -> strength] || $strength <= $size} continue
        if {[get_property $candidate dont_use]} continue
        if {$next eq "" || $strength < [lindex $next 0]} { set next [list $strength $candidate_name] }
    }
    lindex $next 1
}
proc upsize_drivers {report_file} {
    set drivers {}
    dict for {name net} [violating_nets $report_file] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set sized 0
    foreach name [dict keys $drivers] {
        set inst [get_cells $name]
        set next [next_size [get_property $inst ref_name]]
        if {$next eq ""} continue
        replace_cell $inst $next
        incr sized
    }
    puts "upsized $sized of [dict size $drivers] drivers of nets over their limits"
    return $sized
}
# SRAM outputs still over their limits get a buffer at the pin that takes
# every load. In R8 the 20 load violations that the ECO left were SRAM read
# pins (dout1) of u_frame_0, the filter-bank history and u_state_0, up to
# 39.2 fF against 27.6 with one load each, and the design repair counted
# them repaired on its wire-load estimate of the changed nets (EST-0027)
# while the routes kept them. The buffer goes just off the macro on the
# side that the pin faces, where the rows begin. Other drivers are left to
# the upsizing and the design repair: a buffer at the driver of a long net
# moves the whole wire behind it, and the design repair then reads the new
# net as short (the scan_mode net at 3.4 ns slew after R9's first round).
proc pin_location {block iterm} {
    global keepout macro_halo
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
                   [expr {$y - [$macro yMin]}] south [expr {[$macro yMax] - $y}] north]
    set off_x [expr {round(($keepout + 2.0) * 1000)}]
    set off_y [expr {round(($macro_halo + 2.0) * 1000)}]
    switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
        west  { set x [expr {[$macro xMin] - $off_x}] }
        east  { set x [expr {[$macro xMax] + $off_x}] }
        south { set y [expr {[$macro yMin] - $off_y}] }
        north { set y [expr {[$macro yMax] + $off_y}] }
    }
    core_spot $block $x $y
}
proc buffer_sram_outputs {report_file round} {
    set block [ord::get_db_block]
    set count 0
    dict for {name net} [violating_nets $report_file] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set iterm [sta::sta_to_db_pin $drivers]
        if {$iterm eq "NULL" || $iterm eq "" || ![is_macro [$iterm getInst]]} continue
        incr count
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -location [pin_location $block $iterm] \
            -buffer_name eco${round}_sram_$count -net_name eco${round}_sram_out_$count
    }
    puts "buffered $count SRAM outputs over their limits"
    return $count
}
# DRIVERS AT THEIR LARGEST SIZE
# From the second round on, a logic cell or register that still drives a
# net over its limits with no larger size left gets a buf_16 beside it that
# takes the whole net. In R15 eleven such drivers kept 57 slew and 6 load
# pins over their limits through rounds 5 to 7, among them the logic
# gates ahead of the far buffers that round 2 had moved (u_fft/u_engine_b
# place6189/A at 2.18 ns) and SRAM read registers (u_state_1 r_rdata[13]
# at 0.41 pF against 0.34). A buffer that ends up far from its loads is
# moved by the next round.
proc buffer_largest_drivers {report_file round} {
    set count 0
    dict for {name net} [violating_nets $report_file] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set iterm [sta::sta_to_db_pin $drivers]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(buf|clkbuf|conb)_\d+$} [$master getName]]} continue
        if {[next_size [$master getName]] ne ""} continue
        set box [$inst getBBox]
        incr count
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $net \
            -location [core_spot [ord::get_db_block] [$box xMin] [$box yMin]] \
            -buffer_name eco${round}_drive_$count -net_name eco${round}_driven_$count
        puts [format "driver %s (%s) buffered" [$inst getName] [$master getName]]
    }
    puts "buffered $count drivers at their largest size"
    return $count
}
# FAR BUFFERS
# A buffer that still drives a net over its limits after the upsizing, with
# its loads far away, moves halfway towards them. From R12 on the buf_16
# u_fft/u_engine_b/place6632 stood 1.1 mm from both its loads, on a met1
# wire along the south die margin (1.63 ns at ss in R13). Its input wire
# then takes the other half, and the next round sizes its driver. Round 1
# leaves long nets to the design repair. The moved buffers are legalized at
# once: in R14's round 2 the timing repair that followed updated the pin
# access of u_fft/u_engine_b/place6293 where it overlapped other cells
# (DRT-0073, no access point) and the session aborted.
set far_buffer_distance 300.0              ;# um from the buffer to its loads' centre
proc move_far_buffers {report_file} {
    global far_buffer_distance
    set block [ord::get_db_block]
    set limit [expr {round($far_buffer_distance * 1000)}]
    set moved 0
    dict for {name net} [violating_nets $report_file] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set iterm [sta::sta_to_db_pin $drivers]
        set buffer [$iterm getInst]
        if {![regexp {__(buf|clkbuf)_\d+$} [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED"} continue
        set source [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$source eq "NULL"} continue
        set x 0
        set y 0
        set loads 0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set box [$load getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
        if {!$loads} continue
        set x [expr {$x / $loads}]
        set y [expr {$y / $loads}]
        set box [$buffer getBBox]
        if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < $limit} continue
        set from [$source getBBox]
        lassign [core_spot $block [expr {([$from xMin] + $x) / 2}] [expr {([$from yMin] + $y) / 2}]] spot_x spot_y
        $buffer setLocation [expr {round($spot_x * 1000)}] [expr {round($spot_y * 1000)}]
        puts [format "far buffer %s moved to (%.1f, %.1f)" [$buffer getName] $spot_x $spot_y]
        incr moved
    }
    if {$moved} {
        pull_into_rows $block
        detailed_placement
    }
    return $moved
}
# FAR LOAD GROUPS
# A net over its limits whose driver has no larger size and whose loads
# fall into a near and a far group gets a buffer at the far group's centre
# for those loads alone (R20: buf_16 place11579, three loads 300 um west
# at 1.905 ns). The groups part at the widest step of the loads' distances
# from the driver. The net's old wire is dropped, so that the router lays
# it again from the new guides. insert_buffer legalizes the buffer at once
# and crashes in a session without a detailed placement (SIGFPE in
# pointOffMacro), so the split starts at round 2.
set split_gap 100.0                        ;# um between the near and the far loads
proc split_far_loads {report_file round report} {
    global split_gap eco_repair_slew
    set block [ord::get_db_block]
    set wire_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]

    # Buffers by size
    # The dont_use property reads the Liberty flag only, so the cells that
    # set_dont_use leaves out come from the resizer's own list.
    tee -quiet -variable unusable report_dont_use
    set buffers {}
    foreach cell [get_lib_cells */sky130_fd_sc_hd__buf_*] {
        set name [get_name $cell]
        if {[get_property $cell dont_use] || [regexp "\\m$name\\M" $unusable]} continue
        if {![regexp {_(\d+)$} $name -> size]} continue
        set resistance [tcl::mathfunc::max {*}[lmap pin [get_lib_pins */$name/X] { get_property $pin drive_resistance }]]
        dict set buffers $size [list $name $resistance]
    }

    set split {}
    dict for {name net} [violating_nets $report_file] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set iterm [sta::sta_to_db_pin $drivers]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [next_size [$master getName]] ne ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {[llength [$db_net getBTerms]]} continue

        # Loads by distance from the driver
        set origin [$iterm getBBox]
        set origin_x [expr {([$origin xMin] + [$origin xMax]) / 2}]
        set origin_y [expr {([$origin yMin] + [$origin yMax]) / 2}]
        set spots {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend spots [list $pin $x $y [expr {abs($x - $origin_x) + abs($y - $origin_y)}]]
        }
        set spots [lsort -integer -index 3 $spots]

        # Widest step
        set step 0
        set cut 0
        for {set i 1} {$i < [llength $spots]} {incr i} {
            set gap [expr {[lindex $spots $i 3] - [lindex $spots $i-1 3]}]
            if {$gap > $step} {
                set step $gap
                set cut $i
            }
        }
        if {$step < $split_gap * 1000} continue
        set far [lrange $spots $cut end]
        set logic [lmap spot $far {
            if {[regexp {__diode_} [get_property [get_cells -of_objects [lindex $spot 0]] ref_name]]} continue
            set spot
        }]
        if {[llength $logic] < 2} continue

        # Far group
        set x 0
        set y 0
        foreach spot $far {
            incr x [lindex $spot 1]
            incr y [lindex $spot 2]
        }
        set centre_x [expr {$x / [llength $far]}]
        set centre_y [expr {$y / [llength $far]}]
        set reach [expr {abs($centre_x - $origin_x) + abs($centre_y - $origin_y)}]
        set radius [tcl::mathfunc::max {*}[lmap spot $far {
            expr {abs([lindex $spot 1] - $centre_x) + abs([lindex $spot 2] - $centre_y)}
        }]]
        if {2 * $radius > $reach} continue
        set load 0.0
        set worst 0.0
        foreach spot $far {
            lassign $spot pin x y
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set pin_capacitance [get_property [lindex [get_lib_pins */$cell/[get_property $pin lib_pin_name]] 0] capacitance]
            set length [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / 1000.0}]
            set load [expr {$load + $pin_capacitance + $wire_capacitance * $length}]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }

        # Buffer size
        foreach size [lsort -integer [dict keys $buffers]] {
            lassign [dict get $buffers $size] buffer resistance
            if {$resistance * $load <= $eco_repair_slew / 2} break
        }

        set count [expr {[llength $split] + 1}]
        insert_buffer -buffer_cell $buffer -load_pins [lmap spot $far { lindex $spot 0 }] \
            -location [core_spot $block $centre_x $centre_y] \
            -buffer_name eco${round}_split_$count -net_name eco${round}_split_loads_$count
        set wire [$db_net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set added [[[[sta::sta_to_db_pin [lindex $far 0 0]] getNet] getFirstOutput] getInst]
        lappend split [list [$db_net getName] [llength $far] [llength $spots] [expr {$reach / 1000.0}] \
            [$driver getName] [$master getName] $worst $added $load]
    }

    if {[llength $split]} {
        pull_into_rows $block
        detailed_placement
    }
    foreach item $split {
        lassign $item name far loads reach driver master worst added load
        set box [$added getBBox]
        puts $report [format "far loads of %s: %d of %d, %.1f um from %s (%s), %.3f ns, to %s (%s, %.3f pF) at (%.1f, %.1f)" \
            $name $far $loads $reach $driver $master $worst [$added getName] [[$added getMaster] getName] $load \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
    flush $report
    puts "split [llength $split] nets with far load groups"
    return [llength $split]
}

# The design repair runs in the first round only: in R8's fourth round it
# stopped on a net whose global route it could not rebuild (RSZ-0074), and
# in the later rounds it inserted nothing that the routes kept. The
# scan_mode net is held constant in both modes, so repair_design passes it
# by: in R6 its port buffer drove three clock and reset mux selects 3 mm
# apart at 3.3 ns slew at ss. It is released for the design repair alone.
proc repair_electrical {round report} {
    global report_dir
    upsize_drivers $report_dir/eco_upsize_${round}_1.txt
    upsize_drivers $report_dir/eco_upsize_${round}_2.txt
    if {$round >= 2} {
        buffer_largest_drivers $report_dir/eco_drive_${round}.txt $round
        split_far_loads $report_dir/eco_split_${round}.txt $round $report
        move_far_buffers $report_dir/eco_far_${round}.txt
    }
    buffer_sram_outputs $report_dir/eco_buffer_${round}.txt $round
    if {$round == 1} {
        unset_case_analysis [get_ports scan_mode]
        repair_design
        set_case_analysis 0 [get_ports scan_mode]
    }
}
# The first round repairs with every move. Later rounds resize only: on R6's
# database the second round ended at -1.312 ns on 40 endpoints of
# u_pfb/u_mac_b_i behind one clkbuf_1 that its own design repair had
# inserted as a repeater and the legalizer had put beside its driver at the
# south edge, 740 um from its load (177 fF, 3.25 ns slew), where its setup
# repair had seen no violation (run E1). Resizing leaves the cells where
# they are, so the routes after it are close to what the repair estimated.
# REPAIR SLEW AFTER THE DIODES
# From round 5 on, the rounds that follow antenna rounds, the repair aims
# at eco_repair_slew instead of the limit of 1.5 ns: the diodes that the
# next antenna rounds add load the nets again, and in R11 they took 9 slew
# pins over the limit after round 5 to 40 (up to 1.645 ns on
# u_state_2 din0[1], a net with 60 diodes). The judgement between rounds
# stays at the limit.
set eco_repair_slew 1.40
set eco_limit_slew 1.50
proc eco_repair {round report} {
    global setup_margin hold_margin eco_repair_slew eco_limit_slew
    if {$round >= 5} { set_max_transition $eco_repair_slew [current_design] }
    repair_electrical $round $report
    if {$round == 1} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    } else {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $hold_margin
    if {$round >= 5} { set_max_transition $eco_limit_slew [current_design] }
    detailed_placement
    check_placement
}
proc timing_met {} {
    expr {[sta::worst_slack_scene [sta::find_scene ss] max] >= 0 && [sta::worst_slack_scene [sta::find_scene ff] min] >= 0}
}
proc electrical_met {} {
    expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}
proc eco_clean {} {
    expr {[timing_met] && [electrical_met]}
}
# One more round on the current routes: repair, the changed nets routed,
# the database written and extracted again. A round that stops (RSZ-0074 in
# R8's fourth round) has its changes so far routed, and the stage goes on
# to the antenna rounds with them.
# CONGESTION OF THE CHANGED NETS
# In R15's round 3 the incremental global route ended with one overflow on
# met1 around the round's new cells (GRT-0116, an error without
# -allow_congestion), and ending the incremental route a second time in
# the recovery below crashed the session (segmentation fault). The
# detailed router resolves an overflow of a few tracks, and its markers
# are checked after each route, so every incremental global route of the
# ECO allows congestion and reports it, and the recovery ends the
# incremental route only if the round stopped before doing so.
proc eco_round {round report} {
    global run_dir
    set applied 1
    set open 1
    if {[catch {
        global_route -start_incremental
        eco_repair $round $report
        set open 0
        global_route -end_incremental -allow_congestion -verbose
    } message]} {
        puts $report "round $round stopped: $message"
        catch { detailed_placement }
        if {$open} { catch { global_route -end_incremental -allow_congestion -verbose } }
        set applied 0
    }
    if {$round >= 5} { set_max_transition $::eco_limit_slew [current_design] }
    eco_route
    write_db $run_dir/5_3_eco.odb
    extract_corners
    puts $report "round $round: repair, changed nets routed"
    slack_lines $report
    electrical_line $report
    flush $report
    return $applied
}

# ROUND 1
# Slew, load, setup and hold on the extracted parasitics, inside an
# incremental global route so that changed nets get guides.
global_route -start_incremental

# PORT BUFFERS
# Each input port drives only cells at the edge. The placement's
# buffer_ports passes by an input whose only load is a buffer already, and
# the repair in global placement had put such a repeater 733 um from
# scan_in[8] and 820 um from rst_n, so that the ports drove long wires.
# The Liberty model then takes the wire's load into the port's slew and
# passes that slew through the wire again: its scan_in[8] arcs came out up
# to 36.9 ps off flat timing at ss in R15, with the hold figure optimistic.
# An input with a load farther than edge_reach gets its buffer here.
set port_buffer sky130_fd_sc_hd__buf_4
set edge_reach 100.0                       ;# um from the pin
set edge_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads [lmap load [$net getITerms] {
        if {[regexp {__diode_} [[[$load getInst] getMaster] getName]]} continue
        set load
    }]
    set pin [$bterm getBBox]
    set farthest 0.0
    foreach load $loads {
        set box [[$load getInst] getBBox]
        set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / 1000.0}]
        set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest <= $edge_reach} continue
    incr edge_count
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [pin_spot $block [$bterm getName]] \
        -buffer_name edge_buffer_$edge_count -net_name edge_buffered_$edge_count
    puts $report [format "edge buffer for %s, its farthest load %.1f um away" [$bterm getName] $farthest]
}

# RESET DELAY FOR SHIFT MODE
# With scan_mode high, presetn reaches its registers past the synchronizer,
# and its input budget from the mean pclk arrival left the removal check
# 0.78 ns short at ss and 0.28 ns at ff in shift mode (R1 sign-off run). The
# flow repairs hold in func mode only, where this path has a 5 ns bound, so
# one delay cell after the port serves every such register. rst_n has the
# same path to the clk synchronizer's two flops, 0.442 ns short at ss and
# 0.110 ns at ff in S-R8, and gets the same cell.
foreach port {presetn rst_n} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_nets $port] \
        -buffer_name ${port}_delay -net_name ${port}_delayed
}

# SLOW TRUNKS
# A clock buffer above the leaves whose output slew at ss exceeds
# trunk_split_slew gets a copy on the same input, which takes the half of
# its loads on the far side of their longer spread, as the clock tree stage
# does for wide leaves. In S-R12 the capture buffer's read registers came
# 0.521 ns after the mean clk arrival (bound 0.5), behind
# clkbuf_7_65__f_clk_regs, a buf_16 driving 10 branch buffers at 0.673 ns
# slew on R12's routes, whose leaves then took 0.45 ns. Above 0.6 ns on
# those routes stood five trunks: clkbuf_7_65 and clkbuf_7_64 (0.610 ns)
# over the capture registers, the next of the register tree being 0.532
# ns; the macro tree's clkbuf_leaf_3_clk (0.716 ns) over the capture
# buffer's clock pin; and the two gated pclk trunks of the configuration
# copy and snapshot (0.847 and 0.708 ns). The round's own repair then
# times the new tree, and every net is routed again.
# A clock gate that feeds a split buffer goes to its largest size, since it
# then drives the copy's input wire too: the sdlclkp_1 of the configuration
# copy drove 79 fF at 0.773 ns slew at tt after R15's split.
# SLOW LEAVES
# A leaf buffer of registers is split the same way when a clock pin on its
# net exceeds leaf_split_slew at ss, and the copy takes the half of the
# pins farther from the driver, which often stands at one end of its leaf.
# Leaves with SRAM clock pins are left as the tree stage balanced them.
# The clock-pin slew limit of 150 ps holds at tt, and clock pins run 1.55
# times slower at ss than at tt on R15's routes. There clkbuf_4_8_0_u_cfg_cross/clk_copy drove six pins
# spread over 560 um at 169 ps at tt (0.260 ns at ss); the next leaves
# stood at 0.207 ns.
set trunk_split_slew 0.60
set leaf_split_slew 0.20
proc pin_slew {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}
proc split_slow_trunks {block report} {
    global trunk_split_slew leaf_split_slew
    set slow {}
    dict for {net kind} [clock_nets $block {clk pclk}] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
        lassign [clock_loads $net] buffers sinks
        if {$kind eq "trunk"} {
            if {[llength $sinks] || [llength $buffers] < 2} continue
            set slew [pin_slew $driver]
            set loads [lmap buffer $buffers { $buffer findITerm A }]
            if {$slew > $trunk_split_slew} { lappend slow [list $net [$driver getInst] $loads $slew trunk] }
        } else {
            if {[llength $buffers] || [llength $sinks] < 2} continue
            if {[llength [lmap sink $sinks { if {![is_macro [$sink getInst]]} continue; set sink }]]} continue
            set slew [tcl::mathfunc::max {*}[lmap sink $sinks { pin_slew $sink }]]
            if {$slew > $leaf_split_slew} { lappend slow [list $net [$driver getInst] $sinks $slew leaf] }
        }
    }
    foreach item $slow {
        lassign $item net driver loads slew kind
        set origin [$driver getBBox]
        set spots [lmap load $loads {
            set box [[$load getInst] getBBox]
            set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
            list $load [$box xMin] [$box yMin] $distance
        }]
        if {$kind eq "trunk"} {
            set xs [lsort -integer [lmap spot $spots {lindex $spot 1}]]
            set ys [lsort -integer [lmap spot $spots {lindex $spot 2}]]
            set order [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        } else {
            set order 3
        }
        set far [lrange [lsort -integer -index $order $spots] [expr {[llength $spots] / 2}] end]
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_eco_split]
        set half [odb::dbNet_create $block [$net getName]_eco_split]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm X] connect $half
        set feed [[[$driver findITerm A] getNet] getFirstOutput]
        if {$feed ne "NULL" && [regexp {__sdlclkp_[12]$} [[[$feed getInst] getMaster] getName]]} {
            replace_cell [get_cells [[$feed getInst] getName]] sky130_fd_sc_hd__sdlclkp_4
            puts $report "  clock gate [[$feed getInst] getName] to sdlclkp_4"
        }
        set x 0
        set y 0
        foreach spot $far {
            lassign $spot iterm sx sy distance
            $iterm disconnect
            $iterm connect $half
            incr x $sx
            incr y $sy
        }
        lassign [core_spot $block [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]] cx cy
        $copy setLocation [expr {round($cx * 1000)}] [expr {round($cy * 1000)}]
        $copy setPlacementStatus PLACED
        puts $report [format "slow %s %s: %.3f ns at ss, %d of %d loads to %s" \
            $kind [$net getName] $slew [llength $far] [llength $loads] [$copy getName]]
    }
    apply_trunk_rule $block
    foreach line [pull_into_rows $block] { puts $report "  pulled into the rows: $line" }
    flush $report
    return [llength $slow]
}
split_slow_trunks $block $report

eco_repair 1 $report
global_route -end_incremental -allow_congestion -verbose
drop_all_wires $block

# GUIDES
# The full reroute follows the guides of the incremental route above. A
# global route of the whole block at this point (commit 816a5ef) put the
# clock trunks back within met3 and met4, but its routes lost what the
# global-route stage's antenna repair had chosen: R7's full reroute on them
# left 484 nets over the antenna ratio after four rounds, against 22 in run
# E1 on the incremental guides.
eco_route
write_db $run_dir/5_3_eco.odb
extract_corners
puts $report "round 1: repair, every signal net routed again"
slack_lines $report
electrical_line $report
flush $report

# LATER ROUNDS
# In run R3 round 1 alone ended at -2.319 ns at ss where its estimate had
# said -0.725 ns (wire-load estimates on new nets, EST-0027), so later
# rounds repair on the parasitics of the new routes, and the router lays
# only the nets they changed, up to round 4 while setup, hold, slew or
# load fail.
for {set round 2} {$round <= 4 && ![eco_clean]} {incr round} {
    if {![eco_round $round $report]} break
}

# ANTENNAS
# Rerouted long nets can break the ratio again. Each round adds diodes on the
# routed nets, legalizes them with the padding where the legalizer can, and
# the router connects them in this session. The legalization runs inside an
# incremental global route, so that the guides follow the cells it moves:
# in R9 the router then found diode pins outside the guides that
# repair_antennas had made before the legalization (DRT-0206, 8 nets). Without the legalization the
# check after the second round failed on one padded cell (DPL-0033, run
# E1), where 4 nets were still over the ratio, so a third round may run; in
# R7 the legalization of 484 nets' diodes failed (DPL-0036). A placement
# that fails its check after the rounds is reported, and the rules check
# and sign-off judge the database as it is.
# DIODES WITHOUT A SITE
# The antenna repair legalizes its diodes itself, and where no free site
# lies within its reach it fails (DPL-0036) with the diodes inserted: in
# R12's antenna round 5 five diodes of one net in the two rows over
# u_frame_0. Its legalizer has then moved other cells to make room and
# left them overlapping, fixed where they stand (R13's finish stage found 7
# overlaps). So every cell goes back to where it stood before the repair,
# the diodes without a site are taken out, and the others of the round are
# legalized again, so that the round and the resizing round after it still
# run. Any other failure leaves the database as it was written before the
# round.
proc repair_antennas_placed {round report} {
    global antenna_diode antenna_margin
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    if {![catch { tee -variable messages [list repair_antennas $antenna_diode -ratio_margin $antenna_margin] } message]} return
    set failed [lmap {line name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $messages] {set name}]
    if {$message ne "DPL-0036" || ![llength $failed]} { error $message }
    set taken_out [llength $failed]
    foreach name $failed { odb::dbInst_destroy [$block findInst $name] }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            $inst setPlacementStatus PLACED
            continue
        }
        lassign [dict get $before $name] x y orient status
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        if {![catch { tee -variable messages detailed_placement } message]} break
        set failed [lmap {line name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $messages] {set name}]
        if {$message ne "DPL-0036" || ![llength $failed] || $pass == 3} { error $message }
        foreach name $failed { odb::dbInst_destroy [$block findInst $name] }
        incr taken_out [llength $failed]
    }
    puts $report "antenna round $round: cells put back, $taken_out diodes without a site taken out"
}
proc antenna_rounds {first last report} {
    global report_dir run_dir
    set faults [check_antennas -report_file $report_dir/eco_antenna_[expr {$first - 1}].rpt]
    puts $report "before antenna round $first: $faults antenna nets"
    for {set round $first} {$round <= $last && $faults} {incr round} {
        if {[catch {
            repair_antennas_placed $round $report
            global_route -start_incremental
            if {[catch { detailed_placement } message]} {
                puts $report "antenna round $round: diodes left where placed, $message"
            }
            global_route -end_incremental -allow_congestion -verbose
            eco_route
        } message]} {
            puts $report "antenna round $round not applied: $message"
            close $report
            stage_done eco
            exit
        }
        set faults [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
        puts $report "antenna round $round: $faults antenna nets"
        write_db $run_dir/5_3_eco.odb
    }
    if {[catch { check_placement } message]} {
        puts $report "placement check after the diodes: $message"
    }
    return $faults
}
set antenna_faults [antenna_rounds 1 3 $report]

# LAST ROUNDS
# The diodes load their nets, and a diode that the legalizer cannot place
# beside its pin lengthens its net: in R11 a diode on the 50 um net from
# u_frame_0 dout1[29] to its pin buffer went 172 um away in the crowded
# row over the macro (45.9 fF against 27.6). So while timing, slew, load
# or antennas fail, a resizing round (with the pin buffers of round 1 for
# SRAM outputs, which then take the far diode as their load) and up to two
# antenna rounds on its routes follow each other, up to round 7. R11 ran
# one such pair and ended with 40 slew and 8 load pins over their limits.
extract_corners
set antenna_round 3
for {set round 5} {$round <= 7 && (![eco_clean] || $antenna_faults)} {incr round} {
    eco_round $round $report
    set first [expr {$antenna_round + 1}]
    set antenna_round [expr {$antenna_round + 2}]
    set antenna_faults [antenna_rounds $first $antenna_round $report]
    extract_corners
    puts $report "after round $round and its antenna rounds"
    slack_lines $report
    electrical_line $report
    flush $report
}
puts $report "after the ECO: antenna faults $antenna_faults"
slack_lines $report
electrical_line $report
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/eco_setup_endpoints.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/eco_hold_endpoints.txt
report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew cap fanout} -digits 3 > $report_dir/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
stage_done eco
