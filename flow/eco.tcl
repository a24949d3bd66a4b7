# ==============================================================================
# eco.tcl
# Timing and slew repair on the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc

set block [ord::get_db_block]
set spef_dir $::env(RESULTS_DIR)

# Constraints and parasitics
# The port budgets count from the mean arrival of the built tree, so the
# project's SDC is read again once the extracted parasitics are in.
read_spef -corner slow $spef_dir/6_0_eco_slow.spef
read_spef -corner fast $spef_dir/6_0_eco_fast.spef
set ::clock_tree_built 1
read_sdc $::env(APD_SDC)
set_dont_use $::env(DONT_USE_CELLS)

proc ::report_eco_state {title} {
    puts "ECO $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
}
report_eco_state "before repair"

# Snapshot
# Nets whose pins change, or whose cells move or are resized, lose their
# wires and are routed again. The others keep theirs.
proc ::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose

# Legalization
# Only the new and resized cells may move, so every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} { incr added }
}
utl::info FLW 781 "ECO: $added cells added, $rerouted nets to route again."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing and antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 782 "ECO: the design has unrouted nets."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_eco_state "after repair, global-route estimate"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
