source [file dirname [info script]]/common.tcl

read_libraries
read_db $run_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, with the same
# nets on the shared pins and the enable on scan_en.
set scan_enable [port_net $scan_enable_port]
set flops {}
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "[$inst getName]: no scan twin $twin" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {term net} $nets { [pin $scan $term] connect $net }
    [pin $scan SCE] connect $scan_enable
    lappend flops $scan
}
supply_connect
puts "scan: [llength $flops] flops replaced"

# PLACEMENT FOR THE CHAINS
source $platform_dir/padding.tcl
global_placement -density $place_density

# CLOCK DOMAINS
set domains {}
foreach flop $flops {
    dict lappend domains [clock_port [[pin $flop CLK] getNet]] $flop
}

# SYNCHRONIZERS
# In the chain the first stage of each synchronizer is followed by its own
# second stage, so no chain ends on it and its output reaches no other flop.
set follows [synchronizers $flops]
puts "scan: [dict size $follows] synchronizers"

# CHAIN ORDER
# A domain's flops are cut into vertical strips of equal count, one chain
# each. A chain runs north in a serpentine over the strip's west half and
# back south over its east half, so both ends lie at the south edge.
proc serpentine {flops band ascending} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $flop [expr {$ascending ? $row : -$row}] [expr {$row % 2 == ($ascending ? 0 : 1) ? $x : -$x}]]
    }
    lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}
}
# A chain's ends are port registers with budgets at the scan ports. The
# read registers of an SRAM sit at its edge, where the tree reaches them
# late or early (S-R20: u_capbuf's r_rdata[25] 0.68 ns after the mean), so
# no chain starts or ends on one.
proc reads_macro {flop} {
    set net [[pin $flop D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_macro [$iterm getInst]]} { return 1 }
    }
    return 0
}
proc ends_off_macros {order} {
    set first [lsearch -exact [lmap flop $order {reads_macro $flop}] 0]
    if {$first < 0} { error "a chain holds only SRAM read registers" }
    set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
    set marks [lmap flop $order {reads_macro $flop}]
    set last [expr {[llength $order] - 1 - [lsearch -exact [lreverse $marks] 0]}]
    if {$last == 0} { error "a chain holds one flop that reads no SRAM" }
    set flop [lindex $order $last]
    return [concat [lreplace $order $last $last] [list $flop]]
}

set band [expr {round($chain_band * 1000)}]
set chains {}
dict for {clock count} $scan_chains {
    if {![dict exists $domains $clock]} { error "no flop is clocked by $clock" }
    set members [dict get $domains $clock]
    set keyed [lmap flop $members {list $flop [lindex [$flop getLocation] 0]}]
    set sorted [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    for {set c 0} {$c < $count} {incr c} {
        set strip [lrange $sorted [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                          [serpentine [lrange $strip $half end] $band 0]]
        set seconds [dict values $follows]
        set order [ends_off_macros [lmap flop $order {expr {$flop in $seconds ? [continue] : $flop}}]]
        set chain {}
        foreach flop $order {
            lappend chain $flop
            if {[dict exists $follows $flop]} { lappend chain [dict get $follows $flop] }
        }
        lappend chains [list $clock $chain]
    }
}
foreach {stage1 stage2} $follows {
    set found 0
    foreach item $chains {
        set chain [lindex $item 1]
        set at [lsearch -exact $chain $stage1]
        if {$at >= 0 && [lindex $chain [expr {$at + 1}]] eq $stage2} { set found 1 }
    }
    if {!$found} { error "[$stage1 getName] and its second stage are in different domains or chains" }
}

# STITCHING
set report [open $report_dir/scan_chains.txt w]
set index 0
foreach item $chains {
    lassign $item clock chain
    set previous [port_net [format $scan_in_port $index]]
    foreach flop $chain {
        [pin $flop SCD] connect $previous
        set q [pin $flop Q]
        if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "scan_q_[llength [$block getNets]]"] }
        set previous [$q getNet]
    }
    set out [$block findBTerm [format $scan_out_port $index]]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
        if {[llength [lmap iterm [$driver getITerms] {expr {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]] == 0} {
            odb::dbInst_destroy $driver
        }
    }
    set length 0
    set last ""
    foreach flop $chain {
        lassign [$flop getLocation] x y
        if {$last ne ""} { set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
        set last [list $x $y]
    }
    puts $report [format "chain %d  %-5s %5d flops  %8.0f um  first %s  last %s" $index $clock [llength $chain] \
        [expr {$length / 1e3}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
if {$index != $scan_chain_count} { error "$index chains stitched, the ports hold $scan_chain_count" }
puts "scan: $index chains stitched"

write_db $run_dir/3_1_scan.odb
stage_done scan
