# ==============================================================================
# supply_check.tcl
# Every supply pin on the grid
# ==============================================================================

set block [ord::get_db_block]

# Supply pins
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open]} {
    utl::error FLW 731 "[llength $open] supply pins are not connected, first [lrange $open 0 9]"
}

# Grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
