# ==============================================================================
# axis_repair.tcl
# Timing repair of the patched block on extracted parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_axis_patch.odb 6_0_eco_input.sdc

set block [ord::get_db_block]
set spef_dir $::env(RESULTS_DIR)

# Constraints and parasitics
read_spef -corner slow $spef_dir/6_0_eco_slow.spef
read_spef -corner fast $spef_dir/6_0_eco_fast.spef
set ::clock_tree_built 1
read_sdc $::env(APD_SDC)
set_dont_use $::env(DONT_USE_CELLS)

proc ::report_repair_state {title} {
    puts "ECO $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 3 -format end
}
report_repair_state "before repair"

# ------------------------------------------------------------------------------
# Held cells and nets
# ------------------------------------------------------------------------------

# Only the cells that the patch added may be sized, and only the nets that
# it changed may be buffered. Every release 1.0 cell keeps its master and
# its place.
set new_cells [dict create]
set changed_nets [dict create]
set listing [open $::env(OBJECTS_DIR)/axis_changed.txt r]
foreach line [split [read $listing] "\n"] {
    if {[regexp {^cell (.+)$} $line -> name]} {
        dict set new_cells $name 1
    } elseif {[regexp {^net (.+)$} $line -> name]} {
        dict set changed_nets $name 1
    } elseif {$line ne ""} {
        utl::error FLW 931 "ECO: unparsed line in the change list: $line"
    }
}
close $listing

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

set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# A held load also stops a buffer in front of it, so release 1.0 cells are
# held only while setup is repaired by sizing, and any that the other
# repairs size goes back to its own cell.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    lappend held_cells $inst
}

proc ::restore_sizes {masters} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        set master [dict get $masters $name]
        if {[[$inst getMaster] getName] ne $master} {
            replace_cell $inst $master
            incr restored
        }
    }
    utl::info FLW 934 "ECO: $restored release 1.0 cells given back their own size."
}
set released_masters [dict create]
foreach inst $held_cells {
    dict set released_masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20 -verbose
restore_sizes $released_masters

# Setup is repaired by sizing alone, as in the release 1.0 ECO, so that
# every net keeps its extracted parasitics.
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -verbose
restore_sizes $released_masters
report_repair_state "after repair, before routing"

foreach net $held_nets {
    $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $name]
        && [dict exists $masters_before $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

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
    if {![dict exists $masters_before [$inst getName]]} {
        incr added
    }
}
utl::info FLW 932 "ECO: $added cells added in repair, $rerouted nets to route again."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_axis_repair.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_axis_repair_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_axis_repair_antennas.log
if {![design_is_routed]} {
    utl::error FLW 933 "ECO: the design has unrouted nets."
}

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_repair_state "after repair, global-route estimate"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
