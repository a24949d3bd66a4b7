# ==============================================================================
# rows.tcl
# Cut the rows under the SRAMs and their halos
# ==============================================================================

source $::env(OBJECTS_DIR)/floorplan/macros.tcl

cut_rows -halo_width_x $::floorplan_halo -halo_width_y $::floorplan_halo
