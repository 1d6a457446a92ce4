source [file dirname [info script]]/common.tcl

proc dbu {value} { expr {round($value * 1000)} }

proc box_rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# pdngen makes one block pin of all the straps of a net, so when straps
# change, the pin is made again with the changed boxes. moved maps each old
# met4 rectangle to its new one.
proc move_strap_pins {net moved} {
    set met4 [[ord::get_db_tech] findLayer met4]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set hit 0
            foreach pbox [$bpin getBoxes] {
                set rect [box_rect $pbox]
                if {[$pbox getTechLayer] eq $met4 && [dict exists $moved $rect]} {
                    set old $rect
                    set rect [dict get $moved $old]
                    dict unset moved $old
                    set hit 1
                }
                lappend boxes [list [$pbox getTechLayer] {*}$rect]
            }
            if {!$hit} continue
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach item $boxes { odb::dbBox_create $bpin {*}$item }
            $bpin setPlacementStatus $status
        }
    }
    if {[dict size $moved]} { error "[$net getName]: [dict size $moved] changed straps have no block pin" }
}

# Parts of {low high} spans outside low..high
proc cut_span {spans low high} {
    set kept {}
    foreach span $spans {
        lassign $span p0 p1
        if {$high <= $p0 || $low >= $p1} {
            lappend kept $span
            continue
        }
        if {$low > $p0} { lappend kept [list $p0 $low] }
        if {$high < $p1} { lappend kept [list $high $p1] }
    }
    return $kept
}

# NETLIST
read_physical
read_libraries
read_verilog $netlist
link_design btrx
set db [ord::get_db]
set block [ord::get_db_block]

# MACROS BY NAME
set all_macros [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]
set names [concat {*}$macro_columns $macro_stack]
set macros {}
foreach name $names {
    set found {}
    foreach inst $all_macros {
        if {[regexp "(^|\[/.\])${name}(\[/.\]|\$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "$name matches [llength $found] macros" }
    dict set macros $name [lindex $found 0]
}
if {[llength $all_macros] != [llength $names]} {
    error "the netlist holds [llength $all_macros] macros, the floorplan places [llength $names]"
}

proc width_of {name} { [[dict get $::macros $name] getMaster] getWidth }
proc height_of {name} { [[dict get $::macros $name] getMaster] getHeight }

# LANDING STRIPES
# Block straps land on the leftmost vssd1 and vccd1 stripes of each macro.
# The stripes are mirror-symmetric, so MY and R180 keep the same offsets.
set landing {}
foreach inst $all_macros {
    set master [$inst getMaster]
    set stripes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$master getHeight] / 2} {
                    lappend stripes [list [$mterm getSigType] [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set width [$master getWidth]
    foreach stripe $stripes {
        lassign $stripe type x0 x1
        if {[list $type [expr {$width - $x1}] [expr {$width - $x0}]] ni $stripes} {
            error "[$master getName]: supply stripes are not mirror-symmetric"
        }
    }

    set offsets {}
    foreach type {GROUND POWER} {
        set first [lindex [lsort -integer -index 1 [lsearch -all -inline -index 0 $stripes $type]] 0]
        lappend offsets [expr {([lindex $first 1] + [lindex $first 2]) / 2}]
    }
    if {$landing eq ""} {
        set landing $offsets
    } elseif {$offsets ne $landing} {
        error "[$master getName]: landing stripes at $offsets, other macros at $landing"
    }
}
lassign $landing ground_offset power_offset

# FACING
# The busier port 0 of a column macro faces the band between the rows: north
# for the lowest macro, south for the others. The stack faces port 0 south
# throughout, so that the channel between two of its macros holds the write
# bus of the upper one and the read bus of the lower. Either x mirror keeps
# the facing.
set mirrors {}
foreach name $names { dict set mirrors $name {R0 MY} }
foreach column $macro_columns { dict set mirrors [lindex $column 0] {MX R180} }

# MACRO X PHASE
# All macro x positions share one phase against the reserved tracks, since
# straps on a lattice of strap_pitch land on their stripes. The phase keeps
# both landing straps clear of the reserved tracks and puts the fewest used
# met4 pins on them, then the fewest beside them, each macro taking the
# better of its two x mirrors.
proc pin_cost {pins width orient phase} {
    global reserved_wire reserved_clear
    set on 0
    set near 0
    foreach pin $pins {
        lassign $pin name x0 x1
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        if {[llength [reserved_hits [expr {$phase + $x0}] [expr {$phase + $x1}] $reserved_wire]]} { incr on }
        if {[llength [reserved_hits [expr {$phase + $x0}] [expr {$phase + $x1}] $reserved_clear]]} { incr near }
    }
    list $on $near
}

# Phase search
set period [dbu [expr {$met4_pitch * $reserved_every}]]
set half_strap [expr {[dbu $strap_width] / 2}]
set macro_pins [dict map {name inst} $macros {edge_pins $inst}]
set best {}
for {set phase 0} {$phase < $period} {incr phase 10} {
    set straps_clear 1
    foreach offset $landing {
        set centre [expr {$phase + $offset}]
        if {[llength [reserved_hits [expr {$centre - $half_strap}] [expr {$centre + $half_strap}] $reserved_clear]]} { set straps_clear 0 }
    }
    if {!$straps_clear} continue

    set cost 0
    set choice {}
    foreach name $names {
        set options {}
        foreach orient [dict get $mirrors $name] {
            lassign [pin_cost [dict get $macro_pins $name] [width_of $name] $orient $phase] on near
            lappend options [list [expr {1000 * $on + $near}] $orient $on $near]
        }
        set pick [lindex [lsort -integer -index 0 $options] 0]
        incr cost [lindex $pick 0]
        dict set choice $name [lrange $pick 1 end]
    }
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $phase $choice] }
}
if {$best eq ""} { error "no macro phase keeps the landing straps off the reserved tracks" }
lassign $best cost phase orientation
puts "macro phase [expr {$phase / 1000.0}] um against the reserved tracks"

# ARRANGEMENT
# Columns start flush at the west core edge on columns of the strap lattice,
# their lowest and highest macros edge_gap from the south and north edges,
# so that rows hold the read registers on both data edges. A third macro
# stands centred between them. The stack takes the last lattice column that
# fits at the east edge, from edge_gap under the north edge downwards, one
# shared keep-out channel between its macros, and leaves the south-east
# corner to capture.
lassign $die_margin margin_x margin_y
set core_x0 [dbu $margin_x]
set core_y0 [dbu $margin_y]
set x_base [expr {$core_x0 + ($phase - $core_x0) % $period}]
set lattice [dbu $strap_pitch]
set column_width [tcl::mathfunc::max 0 {*}[lmap name [concat {*}[lrange $macro_columns 0 end-1]] {width_of $name}]]
set column_pitch [expr {int(ceil(double($column_width + [dbu $keepout]) / $lattice)) * $lattice}]

# Macro top on the gcell phase
proc top_snap {top direction} {
    global gcell macro_top_phase
    set cell [dbu $gcell]
    set offset [expr {($top - [dbu $macro_top_phase]) % $cell}]
    set below [expr {$top - $offset}]
    if {$offset == 0 || $direction eq "down"} { return $below }
    if {$direction eq "up" || $offset > $cell / 2} { return [expr {$below + $cell}] }
    return $below
}

# Macro name to {x y orient} for a core with this north-east corner
proc arrange {core_x1 core_y1} {
    global macro_columns macro_stack orientation x_base column_pitch lattice edge_gap keepout core_y0
    set gap [dbu $edge_gap]
    set places {}
    set x $x_base
    foreach column $macro_columns {
        set low [lindex $column 0]
        set high [lindex $column end]
        set low_y [expr {[top_snap [expr {$core_y0 + $gap + [height_of $low]}] up] - [height_of $low]}]
        set high_y [expr {[top_snap [expr {$core_y1 - $gap}] down] - [height_of $high]}]
        dict set places $low [list $x $low_y]
        dict set places $high [list $x $high_y]
        set centre [expr {($low_y + [height_of $low] + $high_y) / 2}]
        foreach name [lrange $column 1 end-1] {
            set top [top_snap [expr {$centre + [height_of $name] / 2}] nearest]
            dict set places $name [list $x [expr {$top - [height_of $name]}]]
        }
        incr x $column_pitch
    }

    set x [expr {$x_base + (($core_x1 - [width_of [lindex $macro_stack 0]] - $x_base) / $lattice) * $lattice}]
    set top [expr {$core_y1 - $gap}]
    foreach name [lreverse $macro_stack] {
        set top [top_snap $top down]
        dict set places $name [list $x [expr {$top - [height_of $name]}]]
        set top [expr {$top - [height_of $name] - [dbu $keepout]}]
    }
    dict map {name place} $places { list {*}$place [lindex [dict get $orientation $name] 0] }
}

# A macro rectangle grown by the keep-out, within the core
proc keepout_box {rect core} {
    global keepout
    set k [dbu $keepout]
    lassign $rect x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    list [expr {max($cx0, $x0 - $k)}] [expr {max($cy0, $y0 - $k)}] [expr {min($cx1, $x1 + $k)}] [expr {min($cy1, $y1 + $k)}]
}

# CORE SIZE
# The standard-cell area counts every flop as its scan twin.
proc scan_master {master} {
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} { return $master }
    [ord::get_db] findMaster $twin
}

set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master [scan_master $master]
    set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}

# Free area in um2 of a core with this north-east corner
proc free_area {core_x1 core_y1} {
    global core_x0 core_y0
    set rects {}
    dict for {name place} [arrange $core_x1 $core_y1] {
        lassign $place x y
        lappend rects [keepout_box [list $x $y [expr {$x + [width_of $name]}] [expr {$y + [height_of $name]}]] \
            [list $core_x0 $core_y0 $core_x1 $core_y1]]
    }
    expr {(double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $rects]) / 1e6}
}

# Least core height whose free area reaches the target, to a row; without a
# width, the width follows core_aspect.
proc least_height {target {core_x1 ""}} {
    global core_x0 core_y0 core_aspect row
    set low 500000
    set high 5000000
    while {$high - $low > $row} {
        set height [expr {($low + $high) / 2}]
        set x1 [expr {$core_x1 ne "" ? $core_x1 : $core_x0 + round($height * $core_aspect)}]
        if {[free_area $x1 [expr {$core_y0 + $height}]] < $target} { set low $height } else { set high $height }
    }
    return $high
}

if {[llength $core_size]} {
    set core_x1 [expr {$core_x0 + [dbu [lindex $core_size 0]]}]
    set core_y1 [expr {$core_y0 + [dbu [lindex $core_size 1]]}]
} else {
    # Width from the aspect, rounded so that the stack stands on the lattice
    # flush with the east edge, then to the site; height then from the
    # utilization.
    set row [dbu $row_height]
    set site_dbu [dbu $site_width]
    set target [expr {$scan_area / $core_utilization}]
    set stack_width [width_of [lindex $macro_stack end]]
    set steps [expr {round(double($core_x0 + round([least_height $target] * $core_aspect) - $stack_width - $x_base) / $lattice)}]
    set core_x1 [expr {$x_base + $steps * $lattice + $stack_width}]
    set core_x1 [expr {$core_x1 + ($site_dbu - ($core_x1 - $core_x0) % $site_dbu) % $site_dbu}]
    set core_y1 [expr {$core_y0 + int(ceil(double([least_height $target $core_x1]) / $row)) * $row}]
}
set die_x1 [expr {$core_x1 + [dbu $margin_x]}]
set die_y1 [expr {$core_y1 + [dbu $margin_y]}]
puts [format "core %.2f x %.2f um (aspect %.3f), die %.2f x %.2f um" [expr {($core_x1 - $core_x0) / 1e3}] \
    [expr {($core_y1 - $core_y0) / 1e3}] [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}] \
    [expr {$die_x1 / 1e3}] [expr {$die_y1 / 1e3}]]

# DIE AND CORE
initialize_floorplan -die_area [rect_um [list 0 0 $die_x1 $die_y1]] \
    -core_area [rect_um [list $core_x0 $core_y0 $core_x1 $core_y1]] \
    -site $site
source $kit_dir/make_tracks.tcl

set core [$block getCoreArea]
if {[$core xMax] != $core_x1 || [$core yMax] != $core_y1} {
    error "the core was snapped to [$core xMax] [$core yMax], expected $core_x1 $core_y1"
}

# MACRO PLACEMENT
dict for {name place} [arrange $core_x1 $core_y1] {
    lassign $place x y orient
    set inst [dict get $macros $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Placement checks
set grid [[$db getTech] getManufacturingGrid]
set boxes {}
foreach name $names {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} { error "$name is turned ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "$name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        set gap [expr {max($ox0 - [$box xMax], [$box xMin] - $ox1, $oy0 - [$box yMax], [$box yMin] - $oy1)}]
        if {$gap < [dbu $keepout]} { error "$name and $other_name are [expr {$gap / 1e3}] um apart" }
    }
    lappend boxes [list $name {*}[box_rect $box]]
}

# ROWS AND TAPS
# Rows run through the channels above and below each macro and stop
# macro_halo short of it, which keeps every rail via clear of the strap ends
# pulled back below. Beside a macro they stop a whole channel short: no
# strap of the lattice falls in a gap between two columns, and the grid's
# own repair strap there lay on the reserved tracks (run P4).
cut_rows -halo_width_x $keepout -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master

# KEEP-OUT CHANNELS
# The channels take cells at channel_density at most: the read registers,
# pin buffers and antenna diodes, and a little logic. Overlapping channels
# are cut into disjoint pieces, since global placement fills each blockage
# on its own and two over one site would leave almost nothing there.
proc covered {rects x0 x1} {
    set spans {}
    foreach r $rects {
        if {[lindex $r 0] <= $x0 && [lindex $r 2] >= $x1} { lappend spans [list [lindex $r 1] [lindex $r 3]] }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

set solid {}
set grown {}
foreach name $names {
    set rect [box_rect [[dict get $macros $name] getBBox]]
    lappend solid $rect
    lappend grown [keepout_box $rect [box_rect $core]]
}

# Slices between successive rectangle edges in x
set xs {}
foreach r [concat $grown $solid] { lappend xs [lindex $r 0] [lindex $r 2] }
set xs [lsort -integer -unique $xs]
set channels {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set cuts [covered $solid $x0 $x1]
    foreach span [covered $grown $x0 $x1] {
        set pieces [list $span]
        foreach cut $cuts { set pieces [cut_span $pieces {*}$cut] }
        foreach piece $pieces { lappend channels [list $x0 [lindex $piece 0] $x1 [lindex $piece 1]] }
    }
}

foreach rect $channels {
    set blockage [odb::dbBlockage_create $block {*}$rect]
    $blockage setMaxDensity $channel_density
}
puts "keep-out channels: [llength $channels] blockages at $channel_density % density"

# PINS
# Each interface takes the longest stretch of its edge that has no macro
# within two keep-out channels in front of it. An edge in pin_side takes,
# of the stretches within 10 % of the longest, the first in the order given
# there. Pins are spread evenly on the layer's tracks and never on a
# reserved met4 track.
proc edge_span {edge} {
    global block all_macros keepout pin_side
    set core [$block getCoreArea]
    set k [dbu $keepout]
    if {$edge in {west east}} {
        set free [list [list [$core yMin] [$core yMax]]]
    } else {
        set free [list [list [$core xMin] [$core xMax]]]
    }
    foreach inst $all_macros {
        set box [$inst getBBox]
        switch $edge {
            west  { set near [expr {[$box xMin] - [$core xMin] < 2 * $k}]; set cut [list [$box yMin] [$box yMax]] }
            east  { set near [expr {[$core xMax] - [$box xMax] < 2 * $k}]; set cut [list [$box yMin] [$box yMax]] }
            south { set near [expr {[$box yMin] - [$core yMin] < 2 * $k}]; set cut [list [$box xMin] [$box xMax]] }
            north { set near [expr {[$core yMax] - [$box yMax] < 2 * $k}]; set cut [list [$box xMin] [$box xMax]] }
        }
        if {!$near} continue
        lassign $cut c0 c1
        set free [cut_span $free [expr {$c0 - $k}] [expr {$c1 + $k}]]
    }

    set pieces [lsort -integer -decreasing -index 2 [lmap piece $free {list {*}$piece [expr {[lindex $piece 1] - [lindex $piece 0]}]}]]
    if {[dict exists $pin_side $edge]} {
        set long [lmap piece $pieces {expr {[lindex $piece 2] >= 0.9 * [lindex $pieces 0 2] ? $piece : [continue]}}]
        set pieces [lsort -integer -index 0 -[dict get $pin_side $edge] $long]
    }
    lindex $pieces 0
}

# Ports of each pattern in turn, by bus index
proc port_order {patterns} {
    global block
    set ordered {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $glob $name] && [lsearch -exact $ordered $name] < 0} {
                set index 0
                regexp {\[(\d+)\]$} $name -> index
                lappend matched [list $name $index]
            }
        }
        if {![llength $matched]} { error "pin pattern $pattern matches no port" }
        lappend ordered {*}[lmap item [lsort -integer -index 1 $matched] {lindex $item 0}]
    }
    return $ordered
}

# Pin placement
set tech [$db getTech]
set die [$block getDieArea]
set placed_pins {}
dict for {edge patterns} $pins {
    set ports [port_order $patterns]
    lassign [edge_span $edge] span_low span_high
    set layer [$tech findLayer [expr {$edge in {west east} ? $pin_layer_h : $pin_layer_v}]]
    set track_grid [$block findTrackGrid $layer]
    set tracks {}
    foreach t [expr {$edge in {west east} ? [$track_grid getGridY] : [$track_grid getGridX]}] {
        if {$t < $span_low || $t > $span_high} continue
        if {$edge in {north south} && [llength [reserved_hits $t $t $reserved_clear]]} continue
        lappend tracks $t
    }

    set stride [expr {min($pin_tracks, [llength $tracks] / [llength $ports])}]
    if {$stride < 1} { error "$edge edge: [llength $ports] pins do not fit on [llength $tracks] tracks" }
    set first [expr {([llength $tracks] - $stride * ([llength $ports] - 1)) / 2}]
    set width [expr {[$layer getWidth] / 1e3}]
    set length [expr {2 * [$layer getWidth] / 1e3}]
    foreach port $ports {
        set t [expr {[lindex $tracks $first] / 1e3}]
        incr first $stride
        switch $edge {
            west  { set at [list [expr {$length / 2}] $t]; set size [list $length $width] }
            east  { set at [list [expr {[$die xMax] / 1e3 - $length / 2}] $t]; set size [list $length $width] }
            south { set at [list $t [expr {$length / 2}]]; set size [list $width $length] }
            north { set at [list $t [expr {[$die yMax] / 1e3 - $length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $port -layer [$layer getName] -location $at -pin_size $size -placed_status
        lappend placed_pins $port
    }
}

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_pins} { error "port [$bterm getName] has no edge" }
}

# POWER GRID
# pdngen takes the offset to the strap's centre and the spacing between
# the edges of a VSS and VDD pair.
supply_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins met4 -starts_with GROUND
add_pdn_stripe -layer met1 -width $rail_width -followpins
set strap_offset [expr {($x_base + $ground_offset - [$core xMin]) % $lattice}]
add_pdn_stripe -layer met4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_offset / 1e3}] \
    -spacing [expr {($power_offset - $ground_offset - 2 * $half_strap) / 1e3}] -starts_with GROUND
add_pdn_connect -layers {met1 met4}
pdngen

# Where a macro's met4 geometry meets a strap, pdngen stops the strap 0.6 um
# short of the macro edge, right under the macro's signal pins there. Their
# access stubs then broke met4 spacing to the strap end: every router, DRC
# and LVS marker left after routing in runs R2 and R3 sits at such an end.
# Each of those ends is pulled back to strap_clear from the edge, in the
# strap and in the block pin that pdngen made of it. Rows stop a keep-out
# short of every macro, so no via lies in the part taken off.
set met4 [$tech findLayer met4]
set clear [dbu $strap_clear]
set ends 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set moved {}
    foreach swire [$net getSWires] {
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} { lappend vias [box_rect $box] }
        }
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met4} continue
            set old [box_rect $box]
            lassign $old x0 y0 x1 y1
            foreach inst $all_macros {
                set edge [$inst getBBox]
                if {$x1 <= [$edge xMin] || $x0 >= [$edge xMax]} continue
                if {$y1 <= [$edge yMin] && $y1 > [$edge yMin] - $clear} { set y1 [expr {[$edge yMin] - $clear}]; incr ends }
                if {$y0 >= [$edge yMax] && $y0 < [$edge yMax] + $clear} { set y0 [expr {[$edge yMax] + $clear}]; incr ends }
            }
            if {$y0 == [lindex $old 1] && $y1 == [lindex $old 3]} continue
            foreach via $vias {
                lassign $via vx0 vy0 vx1 vy1
                if {$vx1 > $x0 && $vx0 < $x1 && (($vy1 > $y1 && $vy0 < [lindex $old 3]) || ($vy0 < $y0 && $vy1 > [lindex $old 1]))} {
                    error "$net_name strap at [expr {$x0 / 1e3}] um has a via within $strap_clear um of a macro edge"
                }
            }
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $met4 $x0 $y0 $x1 $y1 $type
            dict set moved $old [list $x0 $y0 $x1 $y1]
        }
    }

    move_strap_pins $net $moved
}
puts "power grid: $ends strap ends pulled back to $strap_clear um from the macros"

# STRAPS ACROSS THE DIE MARGIN
# pdngen ends the straps at the core edge, 40.8 um inside the die, so the
# chip's met5 straps over the margin find no supply pin there: in S-R11 the
# row over u_state_0, 570 um long, was fed only through its met1 rails from
# the west and dropped 3.013 % of VDD at its east end (the limit is 3 %),
# under the chip's VDD met5 strap at y = 1720 um that ended 1.6 um past the
# straps. Every strap that meets the north or south core edge goes on to
# strap_edge_gap from the die edge, which leaves the port pins there their
# access, and becomes a longer block pin.
set north_end [expr {[$die yMax] - [dbu $strap_edge_gap]}]
set south_end [expr {[$die yMin] + [dbu $strap_edge_gap]}]
set extended 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set moved {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met4} continue
            set old [box_rect $box]
            lassign $old x0 y0 x1 y1
            if {$y1 >= [$core yMax]} { set y1 $north_end }
            if {$y0 <= [$core yMin]} { set y0 $south_end }
            if {$y0 == [lindex $old 1] && $y1 == [lindex $old 3]} continue
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $met4 $x0 $y0 $x1 $y1 $type
            dict set moved $old [list $x0 $y0 $x1 $y1]
            incr extended
        }
    }
    move_strap_pins $net $moved
}
puts "power grid: $extended straps continued to $strap_edge_gap um from the north or south die edge"

# Straps reach the keep-out edge; a met4 bridge continues each landing strap
# through the channel and the opened obstruction onto the stripe's end.
set bridges 0
foreach name $names {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    foreach net_name {VSS VDD} offset [list $ground_offset $power_offset] {
        set centre [expr {[$box xMin] + $offset}]
        set net [$block findNet $net_name]
        set stripe {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "met4"} continue
                    set placed [place_box $inst {*}[box_rect $geometry]]
                    if {[lindex $placed 0] < $centre && [lindex $placed 2] > $centre} { set stripe $placed }
                }
            }
        }
        if {$stripe eq ""} { error "$name: no $net_name stripe at [expr {$centre / 1e3}]" }

        set landed 0
        foreach side {south north} {
            set reach {}
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [$sbox getTechLayer] ne $met4} continue
                    if {[$sbox xMin] > $centre || [$sbox xMax] < $centre} continue
                    if {$side eq "south" && [$sbox yMin] < [$box yMin] && [$sbox yMax] <= [$box yMin] + [dbu 1]} { lappend reach [$sbox yMax] }
                    if {$side eq "north" && [$sbox yMax] > [$box yMax] && [$sbox yMin] >= [$box yMax] - [dbu 1]} { lappend reach [$sbox yMin] }
                }
            }
            if {![llength $reach]} continue
            if {$side eq "south"} {
                set bridge [list [expr {$centre - $half_strap}] [expr {[tcl::mathfunc::max {*}$reach] - $half_strap}] \
                                 [expr {$centre + $half_strap}] [expr {[lindex $stripe 1] + $half_strap}]]
            } else {
                set bridge [list [expr {$centre - $half_strap}] [expr {[lindex $stripe 3] - $half_strap}] \
                                 [expr {$centre + $half_strap}] [expr {[tcl::mathfunc::min {*}$reach] + $half_strap}]]
            }
            lassign $bridge bx0 by0 bx1 by1
            set crossing 0
            foreach other $all_macros {
                lassign [box_rect [$other getBBox]] ox0 oy0 ox1 oy1
                if {$other ne $inst && $bx0 < $ox1 && $bx1 > $ox0 && $by0 < $oy1 && $by1 > $oy0} { set crossing 1 }
            }
            if {$crossing} continue
            odb::dbSBox_create [lindex [$net getSWires] 0] $met4 {*}$bridge STRIPE
            incr landed
            incr bridges
        }
        if {!$landed} { error "$name: no $net_name strap reaches its stripe" }
    }
}
puts "power grid: $bridges straps landed on macro stripes"

# Grid connectivity
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# RESERVED MET4 TRACKS
# Every fourth met4 track is held free outside the macro outlines. The
# obstructions come after the grid, since pdngen drops straps near them. At
# a macro edge where a used met4 pin meets a track's band, the first
# stub_length stays open for the pin's access stub.
set stub [dbu $stub_length]
set stubs {}
set openings {}
foreach name $names {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    foreach pin [edge_pins $inst] {
        lassign $pin pin_name x0 x1 edge
        lassign [place_box $inst $x0 0 $x1 0] px0 - px1 -
        set placed_edge [expr {($edge eq "bottom") == ([$inst getOrient] in {R0 MY}) ? "south" : "north"}]
        set on [expr {[llength [reserved_hits $px0 $px1 $reserved_wire]] > 0 ? "on" : "beside"}]
        foreach track [reserved_hits $px0 $px1 $reserved_clear] {
            if {$placed_edge eq "south"} {
                lappend openings [list $track [expr {[$box yMin] - $stub}] [$box yMin]]
            } else {
                lappend openings [list $track [$box yMax] [expr {[$box yMax] + $stub}]]
            }
            lappend stubs [list $name $pin_name $placed_edge [expr {$track / 1e3}] $on]
        }
    }
}

# Obstructions between macros and openings
set wire [dbu $reserved_wire]
set whole [list [list [$die yMin] [$die yMax]]]
set through {}
set obstructions 0
foreach track [reserved_hits [$die xMin] [$die xMax] 0] {
    set cuts [lmap opening [lsearch -all -inline -index 0 $openings $track] {lrange $opening 1 2}]
    foreach inst $all_macros {
        set box [$inst getBBox]
        if {[$box xMin] < $track + $wire && [$box xMax] > $track - $wire} { lappend cuts [list [$box yMin] [$box yMax]] }
    }
    set free $whole
    foreach cut $cuts { set free [cut_span $free {*}$cut] }
    foreach piece $free {
        lassign $piece p0 p1
        odb::dbObstruction_create $block $met4 [expr {$track - $wire}] $p0 [expr {$track + $wire}] $p1
        incr obstructions
    }
    if {$free eq $whole} { lappend through [expr {$track / 1e3}] }
}
puts "reserved tracks: $obstructions obstructions, [llength $through] cross the block, [llength $stubs] pin stubs"

# CLOCK TRUNK RULE
create_ndr -name $trunk_ndr -width [list $trunk_layers $trunk_width]

# REPORTS
lassign [utilization $block] area free
set report [open $report_dir/floorplan.txt w]
puts $report [format "core           %.2f x %.2f um" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
puts $report [format "die            %.2f x %.2f um" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
puts $report [format "free area      %.0f um2 (core less macros and keep-out channels)" $free]
puts $report [format "cell area      %.0f um2 as synthesized, %.0f um2 with scan flops" $area $scan_area]
puts $report [format "utilization    %.1f %% with scan flops" [expr {100 * $scan_area / $free}]]
puts $report [format "macro phase    %.3f um against the reserved tracks" [expr {$phase / 1e3}]]
puts $report ""
puts $report [format "%-10s %-36s %10s %10s %-5s %4s %6s" macro master x y orient on beside]
foreach name $names {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    lassign [dict get $orientation $name] orient on near
    puts $report [format "%-10s %-36s %10.3f %10.3f %-5s %4d %6d" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [$inst getOrient] $on [expr {$near - $on}]]
}
close $report

# Crossing tracks and pin stubs
set report [open $report_dir/reserved_tracks.txt w]
puts $report "# tracks that cross the block from south to north, x in um"
puts $report [join $through \n]
puts $report "# pin access stubs at macro edges: macro pin edge track position"
foreach item $stubs { puts $report [join $item] }
close $report

# Cells, area and flops per unit as synthesized, cells per type as scan twins
set units {}
set areas {}
set flops {}
set types {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} continue
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "btrx"}]
    dict incr units $unit
    if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
    dict set areas $unit [expr {[dict get $areas $unit] + [$master getWidth] * [$master getHeight] / 1e6}]
    dict incr flops $unit [expr {[scan_twin [$master getName]] ne ""}]
    dict incr types [[scan_master $master] getName]
}

set report [open $report_dir/units.txt w]
puts $report [format "%-14s %8s %10s %6s" unit cells area flops]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-14s %8d %10.0f %6d" $unit [dict get $units $unit] [dict get $areas $unit] [dict get $flops $unit]]
}
close $report

# Padded area per cell type
set in [open $platform_dir/padded_masters.txt]
set padded [split [string trim [read $in]] \n]
close $in
set site_dbu [dbu $site_width]
set total 0.0
set total_padded 0.0
set report [open $report_dir/cell_area.txt w]
puts $report [format "%-32s %7s %9s %9s %11s %11s" type count area padded total padded_total]
foreach name [lsort [dict keys $types]] {
    set master [$db findMaster $name]
    set count [dict get $types $name]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set pad [expr {$name in $padded ? 2 * $padding_sites * $site_dbu * [$master getHeight] / 1e6 : 0.0}]
    set total [expr {$total + $count * $area}]
    set total_padded [expr {$total_padded + $count * ($area + $pad)}]
    puts $report [format "%-32s %7d %9.2f %9.2f %11.1f %11.1f" $name $count $area [expr {$area + $pad}] [expr {$count * $area}] [expr {$count * ($area + $pad)}]]
}
puts $report [format "%-32s %7s %9s %9s %11.1f %11.1f" total "" "" "" $total $total_padded]
puts $report [format "padding adds %.1f %%, padded utilization %.1f %%" [expr {100 * ($total_padded / $total - 1)}] [expr {100 * $total_padded / $free}]]
close $report

write_db $run_dir/2_floorplan.odb
stage_done floorplan
