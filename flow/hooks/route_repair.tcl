# ==============================================================================
# route_repair.tcl
# Slew and timing repair after the antenna repair
# ==============================================================================

# Antenna repair runs after the stage's own timing repair, and its diodes and
# jumpers load the long nets to the SRAM pins (an enable lost 0.5 ns). Timing
# is repaired once more on the new routes, and the antennas checked again.
estimate_parasitics -global_routing

# Slew and load
# The Liberty limit of about 2.5 ns lets a single-drive gate keep a long net,
# which then misses setup and the limit itself once routed. Nets are repaired
# to half that slew here.
repair_design -slew_margin 50 -cap_margin 20 -match_cell_footprint -verbose

# Timing
# Extraction after detailed routing read 0.5 ns worse on setup and 0.12 ns
# worse on hold than these estimates, so both keep 0.1 ns in hand.
repair_timing_helper -setup_margin 0.1 -hold_margin 0.1

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
