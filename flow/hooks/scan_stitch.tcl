# ==============================================================================
# scan_stitch.tcl
# Stitch eight scan chains by location
# ==============================================================================

# Each chain takes one of eight strips of equal flip-flop count, west to east,
# in the order of scan_in[0] to scan_in[7] on the south edge. Inside its strip
# a chain climbs the western half and comes down the eastern half, row band by
# row band, so that both of its ends lie near the pins.

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set band [ord::microns_to_dbu 7.56]
set buffer_master [$db findMaster sg13g2_buf_2]
set core_south [[$block getCoreArea] yMin]

proc ::scan_path {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$direction * $row}] $across $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc ::driver_of {net} {
    if {$net eq "NULL"} { return "NULL" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc ::pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# A tie that drives nothing any more goes, with its empty net.
proc ::drop_if_unused {block inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

proc ::port_buffer {block master name x y} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        utl::error FLW 741 "[$inst getName] is already on a chain."
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 742 "Only $count scan flip-flops for $chains chains."
}
set flops [lsort -integer -index 0 $flops]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set path [concat \
        [scan_path [lrange $strip 0 [expr {$half - 1}]] $band 1] \
        [scan_path [lrange $strip $half end] $band -1]]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" [pin_x $scan_in] $core_south]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous

    # Flip-flops
    puts $report "chain $chain: [llength $path] flip-flops"
    foreach inst $path {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
        puts $report "  [$inst getName]"
    }

    # Chain output
    # The RTL ties scan_out low until insertion. The tie, or the port buffer
    # that the flow put after it, gives way to the chain's last flip-flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie [driver_of [$input getNet]]
        $input connect $previous
    } else {
        set tie $driver
        set buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" [pin_x $scan_out] $core_south]
        [$buffer findITerm A] connect $previous
        if {$tie ne "NULL"} { $tie disconnect }
        [$buffer findITerm X] connect $port_net
    }
    if {$tie ne "NULL"} {
        set tie [$tie getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            utl::error FLW 743 "scan_out\[$chain\] was driven by [$tie getName], not by a tie."
        }
        drop_if_unused $block $tie
    }
}
close $report

utl::info FLW 744 "Stitched $count scan flip-flops into $chains chains."
