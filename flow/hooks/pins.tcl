# ==============================================================================
# pins.tcl
# South-edge pins in the hub's order
# ==============================================================================

source $::env(OBJECTS_DIR)/floorplan/pins.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 701 "Pin [$bterm getName] is missing from the pin order."
    }
}
