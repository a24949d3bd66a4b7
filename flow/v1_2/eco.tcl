# ==============================================================================
# eco.tcl
# Repair and power recovery on the routed release 1.2 block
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

# Port registers
# Sign-off holds each register next to a port to within 0.5 ns of the mean
# clock arrival. The hub shortens the ungated tree, so the branches of the
# small port gates (pixel pair, configuration word, result record) arrive
# early: run E had the pixel pair 0.533 ns before the mean at the slow corner.
# A port register is one that a data input reaches, or that reaches an output,
# through logic alone. For each hub gate with port registers, the earliest is
# brought to within 0.30 ns of the mean of all flip-flop clock pins at the
# slow corner by sg13g2_buf_2 cells after the gate's output, one at a time,
# each added only while the gate's latest port register is at most 0.12 ns
# after the mean. The cells after the gate toggle only while it is open.
proc ::is_register {inst} {
    return [regexp {^(sg13g2_s?df|sg13g2_slgcp|RM_)} [[$inst getMaster] getName]]
}
proc ::port_registers {block} {
    set found {}
    foreach direction {INPUT OUTPUT} {
        set front {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne $direction || [regexp {^(clk|rst_n|scan_)} [$bterm getName]]} continue
            lappend front [$bterm getNet]
        }
        set seen {}
        while {[llength $front]} {
            set next {}
            foreach net $front {
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[::is_register $inst]} {
                        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                            dict set found [$inst getName] $inst
                        }
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
    return [dict values $found]
}
proc ::hub_gate {inst clock_net} {
    set gate ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $net ne $clock_net && $depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        if {$input eq "CLK"} { set gate $driver }
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return [expr {$net eq $clock_net ? $gate : ""}]
}
proc ::clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

set clock_net [[$block findBTerm clk] getNet]
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    # spare flip-flops have their clock pins tied and no arrival
    set arrival [::clock_arrival $inst]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
set mean_arrival [expr {$sum / $count}]
set port_groups {}
set port_count 0
foreach inst [::port_registers $block] {
    incr port_count
    set gate [::hub_gate $inst $clock_net]
    if {$gate ne ""} { dict lappend port_groups [$gate getName] $inst }
}
utl::info FLW 806 "ECO: $port_count port registers, mean clock arrival [format %.3f $mean_arrival] ns."
set port_delays 0
foreach gate_name [lsort [dict keys $port_groups]] {
    set gate [$block findInst $gate_name]
    for {set added 0} {$added < 4} {incr added} {
        set arrivals {}
        foreach inst [dict get $port_groups $gate_name] { lappend arrivals [::clock_arrival $inst] }
        set arrivals [lsort -real $arrivals]
        set early [expr {$mean_arrival - [lindex $arrivals 0]}]
        set late [expr {[lindex $arrivals end] - $mean_arrival}]
        if {$early <= 0.30 || $late > 0.12} break
        set gclk [[$gate findITerm GCLK] getNet]
        set load_pins {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm isInputSignal]} {
                lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load_pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_port_delay_$port_delays -net_name eco_port_delay_net_$port_delays
        incr port_delays
    }
    utl::info FLW 807 "ECO: $gate_name, [llength [dict get $port_groups $gate_name]] port registers,\
        $added delay cells, earliest [format %.3f $early] ns before the mean, latest [format %.3f $late] ns after."
}

# Clock fanout
# Where a branch's inner H-tree levels are shorter than the buffer distance,
# the tree builder leaves them without buffers, and the branch root drives up
# to 16 buffers, over the kit's fanout limit of 8. Each such clock net is
# split into groups of at most eight loads, sorted by position, each behind a
# sg13g2_buf_8 of its own, so that every load keeps the same added delay.
set split_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    if {![regexp {^(clkbuf_|delaybuf_|ungated_)} [$driver getName]]
        && [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $group {
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
            lappend pins [lindex $load 2]
        }
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
        set load_pins {}
        foreach pin $pins { lappend load_pins [get_pins $pin] }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins -location [list $x $y] \
            -buffer_name eco_clock_split_${split_nets}_$first -net_name eco_clock_split_net_${split_nets}_$first
    }
    utl::info FLW 784 "ECO: clock net [$net getName] split, [llength $loads] loads in $groups groups."
    incr split_nets
}

# Clock slew
# Sign-off holds clock pins to 0.15 ns at the typical corner. A driver of a
# clock pin over 0.17 ns at the slow corner (about 0.13 ns typical) is sized
# up one step at a time.
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 0} {$pass < 3} {incr pass} {
    set resized {}
    foreach inst [$block getInsts] {
        if {![regexp {^(sg13g2_s?df|sg13g2_slgcp|RM_)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
            if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] <= 0.17} continue
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                set size [lsearch $clock_sizes [[$driver getMaster] getName]]
                if {$size < 0 || $size == [llength $clock_sizes] - 1 || [$driver getName] in $resized} continue
                replace_cell [$driver getName] [lindex $clock_sizes [expr {$size + 1}]]
                lappend resized [$driver getName]
            }
        }
    }
    utl::info FLW 785 "ECO: clock slew pass $pass, [llength $resized] drivers sized up."
    if {![llength $resized]} break
}

repair_design -slew_margin 20 -cap_margin 20 -verbose
# Setup is repaired by sizing alone. A net that repair rewires loses its
# extracted parasitics and is estimated with wire-load models, which read it
# as nearly free: on the closure flow a pin swap read +0.098 ns here and
# -0.261 ns at sign-off. A resized cell keeps its nets' extraction.
proc ::repair_setup_by_sizing {} {
    repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -verbose
}
::repair_setup_by_sizing
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -verbose

# Power recovery
# Cells on paths with slack to spare are sized down. Recovery does not look at
# slew, and smaller drivers of the long nets to the row SRAMs broke the slew
# limit at their data pins, so the design rules are repaired again, and then
# hold for any path that the smaller cells made faster.
#
# Recovery does not hold its setup margin: on run F it took the worst path of
# the repair (bank_held[1] to correlator sample[17]) from +0.103 to
# +0.061 ns here, and sign-off then read -0.039 ns on the routed result. Every
# cell on a path within 0.3 ns of its limit here is kept out of recovery.
set near_cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 4 \
                      -slack_max 0.3] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_full_name $inst] eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch]} continue
        dict set near_cells [$db_inst getName] $inst
    }
}
utl::info FLW 811 "ECO: [dict size $near_cells] cells on paths within 0.3 ns kept out of recovery."
dict for {name inst} $near_cells { set_dont_touch $inst }
repair_timing -recover_power 100 -setup_margin 0.2 -verbose
dict for {name inst} $near_cells { unset_dont_touch $inst }
repair_design -slew_margin 20 -cap_margin 20 -verbose

# SRAM pins
# Run E ended with one row SRAM address pin at 0.603 ns (its driver sized
# down to sg13g2_buf_1 by recovery) and one data output at 65.6 fF, over the
# SRAMs' own limits at the slow corner (0.5952 ns and 64 fF in their
# liberty), which repair did not hold. Each SRAM pin is held here to 85% of
# them: an input pin's driver is sized up a step at a time, and an output
# pin's net gets a sg13g2_buf_4 at the pin.
set sram_slew_limit [expr {0.85 * 0.5952}]
set sram_cap_limit [expr {0.85 * 64e-15}]
set slow_scene [sta::find_scene slow]
set sram_fixes 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^RM_} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
            for {set step 0} {$step < 3 && [get_property [get_pins $pin] slew_max] > $sram_slew_limit} {incr step} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$driver getMaster] getName] - family size]} break
                set bigger ""
                foreach candidate {2 4 8 16} {
                    if {$candidate > $size && [llength [get_lib_cells -quiet */${family}_$candidate]]} {
                        set bigger ${family}_$candidate
                        break
                    }
                }
                if {$bigger eq ""} break
                replace_cell [$driver getName] $bigger
                incr sram_fixes
                utl::info FLW 808 "ECO: $pin, driver [$driver getName] sized up to $bigger."
            }
        } elseif {[$iterm isOutputSignal]} {
            set sta_net [get_nets -of_objects [get_pins $pin]]
            if {[$sta_net capacitance $slow_scene max] <= $sram_cap_limit} continue
            set load_pins {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend load_pins [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
                }
            }
            # just outside the SRAM edge that holds the pin
            set pin_box [$iterm getBBox]
            set macro_box [$inst getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
                set y [expr {[$macro_box yMin] - [ord::microns_to_dbu 4.0]}]
            } else {
                set y [expr {[$macro_box yMax] + [ord::microns_to_dbu 4.0]}]
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_sram_buffer_$sram_fixes -net_name eco_sram_net_$sram_fixes
            incr sram_fixes
            utl::info FLW 809 "ECO: $pin, a sg13g2_buf_4 put at the pin."
        }
    }
}
utl::info FLW 810 "ECO: $sram_fixes SRAM pin fixes."
::repair_setup_by_sizing
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -verbose

# SRAM diodes
# A buffer put on an SRAM net above leaves the pin's diode on the old net.
source [file join [file dirname [info script]] hooks sram_diodes.tcl]
::sram_diodes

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
utl::info FLW 788 "ECO: $added cells added, $rerouted nets to route again."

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
    utl::error FLW 789 "ECO: the design has unrouted nets."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_eco_state "after repair, global-route estimate"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
