# ==============================================================================
# route_repair.tcl
# Route repair, then the SRAM antenna diodes
# ==============================================================================

source [file join [file dirname [info script]] .. .. hooks route_repair.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]

# SRAM diodes
global_route -start_incremental
::sram_diodes
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_diodes.rpt
check_placement -verbose

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_sram_diodes.log
