source [file dirname [info script]]/common.tcl

# HAND-OFF VIEWS
# What chip integration takes from the final database: a LEF abstract and
# the pin order (VIEW=abstract), and for each corner (VIEW=ss, tt or ff) the
# extracted SPEF and a Liberty timing model of func mode. Each corner runs in
# a session of its own: with several corners loaded, a model takes the slow
# delays at the fast corner too and hides hold misses at the top.
set view $::env(VIEW)
set out_dir $run_dir/handoff
file mkdir $out_dir

if {$view eq "abstract"} {
    read_db $run_dir/6_final.odb
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $out_dir/btrx.lef

    # PIN ORDER
    # Every port by edge, in edge order (south to north on the west and east
    # edges, west to east on the north and south edges), with its layer and
    # the centre of its pin in um from the die origin.
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} { error "port [$bterm getName] has [llength $pins] pins" }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} { set edge west; set key $y
        } elseif {[$box xMax] == [$die xMax]} { set edge east; set key $y
        } elseif {[$box yMin] == [$die yMin]} { set edge south; set key $x
        } elseif {[$box yMax] == [$die yMax]} { set edge north; set key $x
        } else { error "port [$bterm getName] is not on the die edge" }
        lappend rows [list $edge $key [$bterm getName] [[$box getTechLayer] getName] $x $y [$bterm getIoType]]
    }
    set report [open $out_dir/btrx.pins w]
    puts $report "# btrx pin order: edge, port, direction, layer, x um, y um"
    puts $report [format "# die %.2f x %.2f um" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
    foreach edge {west east south north} {
        foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            lassign $row edge key name layer x y direction
            puts $report [format "%-5s %-16s %-6s %-4s %9.3f %9.3f" $edge $name [string tolower $direction] $layer [expr {$x / 1e3}] [expr {$y / 1e3}]]
        }
    }
    close $report
    puts "abstract: [llength $rows] ports"
    exit
}

# TIMING VIEW OF ONE CORNER
set libs [dict create ss $slow_lib tt $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib ff $fast_lib]
set rules [dict create ss max tt nom ff min]
if {![dict exists $libs $view]} { error "VIEW is $view; it takes abstract, ss, tt or ff" }
read_liberty [dict get $libs $view]
foreach master $sram_masters {
    read_liberty [glob $platform_dir/${master}_TT_*.lib]
}
read_db $run_dir/6_final.odb
set ::clock_tree_built 1
set ::handoff_view 1
read_constraints func
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $view].calibre
write_spef $out_dir/btrx_$view.spef
read_spef $out_dir/btrx_$view.spef
write_timing_model -library_name btrx_$view $out_dir/btrx_$view.lib
report_checks -path_delay max -format end -group_path_count 3 > $out_dir/btrx_${view}_setup.txt
report_checks -path_delay min -format end -group_path_count 3 > $out_dir/btrx_${view}_hold.txt
puts "view $view written"
