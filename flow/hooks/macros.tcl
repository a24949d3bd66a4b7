# ==============================================================================
# macros.tcl
# Place the SRAMs and block the corridor
# ==============================================================================

source $::env(OBJECTS_DIR)/floorplan/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros
foreach entry $::floorplan_macros {
    lassign $entry role name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        utl::error FLW 711 "No $master named $name for $role."
    }
    if {$orient ni {R0 MX}} {
        utl::error FLW 712 "$role would be placed $orient, and only R0 and MX keep its Metal4 supply pins upright."
    }
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Legality
set halo [ord::microns_to_dbu $::floorplan_halo]
set placed {}
foreach entry $::floorplan_macros {
    lassign $entry role name
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 713 "$role lies outside the core."
    }
    foreach other $placed {
        lassign $other other_role other_box
        set apart_x [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
        set apart_y [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
        if {max($apart_x, $apart_y) < $halo} {
            utl::error FLW 714 "$role and $other_role are closer than the $::floorplan_halo um halo."
        }
    }
    lappend placed [list $role $box]
}

# Corridor mouth
# Cells drawn towards the channel would fill the gap between the lower column
# SRAMs. A soft blockage keeps it for the buses, and buffers may still use it.
lassign $::floorplan_corridor x1 y1 x2 y2
set corridor [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
$corridor setSoft
