# ==============================================================================
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ==============================================================================

# This runs before the power grid because the tool's own scan_replace crashes
# on IHP once the grid exists. The scan inputs stay open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_1
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 721 "scan_en drives nothing, so the scan flip-flops would have no enable."
}

# Reset synchronizer
# Its flip-flops are the ones whose reset pin rst_n reaches through buffers
# alone. They stay plain flip-flops and join no chain.
set synchronizer {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend nets [[$inst findITerm X] getNet]
        } elseif {[dict exists $scan_twins $master] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend synchronizer [$inst getName]
        }
    }
}
if {[llength $synchronizer] != 2} {
    utl::error FLW 722 "Expected the two reset synchronizer stages, found [llength $synchronizer]: $synchronizer"
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dl* $master]} {
        utl::error FLW 723 "Latch [$inst getName] has no scan twin."
    }
    if {![dict exists $scan_twins $master] || [$inst getName] in $synchronizer} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

utl::info FLW 724 "Swapped $swapped flip-flops for scan flip-flops; kept the synchronizer: $synchronizer"
