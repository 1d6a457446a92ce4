source $platform_dir/padding.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met4 [$tech findLayer met4]
set stub [expr {round($stub_length * 1000)}]
set half_wire [expr {round($reserved_wire * 1000)}]
file delete $report_dir/tracks_violations.rpt

# Routing-layer rectangles of a net's routes, wires and vias alike, as
# {layer x0 y0 x1 y1}.
proc route_rects {net layers} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $rects }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni $layers} continue
                    lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[[$shape getTechLayer] getName] in $layers} {
                lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $rects
}

proc rect_text {x0 y0 x1 y1} {
    format "(%.3f %.3f) (%.3f %.3f)" [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]
}

# The nets lose their routes and are routed again around the obstructions
# that the caller has added.
proc reroute {nets} {
    global droute_iterations droute_seed report_dir
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion -verbose
    route_again [list detailed_route -droute_end_iter $droute_iterations -or_seed $droute_seed -verbose 1 \
        -output_drc $report_dir/tracks_violations.rpt]
}

# MET4 PINS AT MACRO EDGES
# The floorplan leaves a stub opening on a reserved track where a macro's
# met4 pin meets the track's band. Only that pin's own net may use it.
set macros {}
set edge_pins {}
foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    lappend macros $inst
    set box [$inst getBBox]
    foreach pin [edge_pins $inst] {
        lassign $pin name x0 x1 edge
        lassign [place_box $inst $x0 0 $x1 0] px0 - px1 -
        set placed_edge [expr {($edge eq "bottom") == ([$inst getOrient] in {R0 MY}) ? "south" : "north"}]
        set edge_y [expr {$placed_edge eq "south" ? [$box yMin] : [$box yMax]}]
        set net [[$inst findITerm $name] getNet]
        foreach track [reserved_hits $px0 $px1 $reserved_clear] {
            dict lappend edge_pins $net [list $track $placed_edge $edge_y]
        }
    }
}

# Parts of a rectangle outside the macro outlines.
proc outside_macros {rect} {
    global macros
    set pieces [list $rect]
    foreach inst $macros {
        set box [$inst getBBox]
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
                lappend kept $piece
                continue
            }
            if {[$box yMin] > $y0} { lappend kept [list $x0 $y0 $x1 [$box yMin]] }
            if {[$box yMax] < $y1} { lappend kept [list $x0 [$box yMax] $x1 $y1] }
            set ya [expr {max($y0, [$box yMin])}]
            set yb [expr {min($y1, [$box yMax])}]
            if {[$box xMin] > $x0} { lappend kept [list $x0 $ya [$box xMin] $yb] }
            if {[$box xMax] < $x1} { lappend kept [list [$box xMax] $ya $x1 $yb] }
        }
        set pieces $kept
    }
    return $pieces
}

proc own_stub {net track y0 y1} {
    global edge_pins stub
    if {![dict exists $edge_pins $net]} { return 0 }
    foreach pin [dict get $edge_pins $net] {
        lassign $pin pin_track edge edge_y
        if {$pin_track != $track} continue
        if {$edge eq "south" && $y1 <= $edge_y && $y0 >= $edge_y - $stub} { return 1 }
        if {$edge eq "north" && $y0 >= $edge_y && $y1 <= $edge_y + $stub} { return 1 }
    }
    return 0
}

# Met4 shapes on reserved tracks that are no stub of their own net, as
# {net track x0 y0 x1 y1}.
proc track_departures {} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach rect [route_rects $net met4] {
            foreach piece [outside_macros [lrange $rect 1 4]] {
                lassign $piece x0 y0 x1 y1
                if {$x1 <= $x0 || $y1 <= $y0} continue
                foreach track [reserved_hits $x0 $x1 $::reserved_clear] {
                    if {[own_stub $net $track $y0 $y1]} continue
                    lappend found [list $net $track {*}$piece]
                }
            }
        }
    }
    return $found
}

# RESERVED TRACKS
# An SRAM pin beside a stub opening can be reached by a met4 jog along the
# macro edge across the opening (R12: u_hist_2 dout0[6] and net9511; R14
# before its ECO: u_frame_1 dout0[6] and net11093). The crossing is closed
# by an obstruction over the band's centre and the net is routed again. The
# obstructions stay, so that the crossing stays closed in any later route.
set antenna_before [check_antennas -report_file $report_dir/tracks_antenna_before.rpt]
set closed 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set departures [track_departures]
    puts $report "pass $pass: [llength $departures] met4 shapes on reserved tracks outside their own stubs"
    puts "tracks: pass $pass, [llength $departures] departures"
    if {![llength $departures]} break
    set nets {}
    foreach departure $departures {
        lassign $departure net track x0 y0 x1 y1
        puts $report "  [$net getName] on the track at [format %.3f [expr {$track / 1e3}]] um, [rect_text $x0 $y0 $x1 $y1]"
        odb::dbObstruction_create $block $met4 [expr {$track - $half_wire}] $y0 [expr {$track + $half_wire}] $y1
        incr closed
        if {$net ni $nets} { lappend nets $net }
    }
    reroute $nets
}
set track_departures [llength [track_departures]]
puts $report "after the repair: $track_departures departures, $closed crossings closed"
