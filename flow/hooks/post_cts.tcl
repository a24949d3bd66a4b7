# ==============================================================================
# post_cts.tcl
# SRAM clock pins, port budgets from the built tree, then repair
# ==============================================================================

set block [ord::get_db_block]

# SRAM clock pins
# Each SRAM is joined to its gate output through one clock buffer placed at
# its pins, ahead of the capture registers below the same gate.
set macro_clock_nets {}
foreach entry $::macro_clock_pins {
    lassign $entry name pin gate
    lassign [split $gate /] gate_inst gate_pin
    set net [[[$block findInst $gate_inst] findITerm $gate_pin] getNet]
    [[$block findInst $name] findITerm $pin] connect $net
    dict lappend macro_clock_nets $name $name/$pin
}
estimate_parasitics -placement

dict for {name pins} $macro_clock_nets {
    set macro [$block findInst $name]
    set pin_box [[$macro findITerm [lindex [split [lindex $pins 0] /] 1]] getBBox]
    set macro_box [$macro getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[ord::dbu_to_microns [$macro_box yMin]] - 25.0}]
    } else {
        set y [expr {[ord::dbu_to_microns [$macro_box yMax]] + 25.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] \
        -location [list $x $y] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
detailed_placement

# Port budgets
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again before timing repair. ORFS has
# dropped SDC_FILE by this stage, hence the project's own variable.
set ::clock_tree_built 1
read_sdc $::env(APD_SDC)
estimate_parasitics -placement

# SRAM clock lead
proc ::slow_arrival {pin} {
    sta::worst_slack_cmd max
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [dict get $arrival clk slow]
}

proc ::report_macro_clock_lead {} {
    lassign [::clock_arrival::measure clk] clock registers means
    foreach entry $::macro_clock_pins {
        set pin [join [lrange $entry 0 1] /]
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        set line [format "%-28s" $pin]
        foreach corner [dict keys $means] {
            set lead [expr {[dict get $means $corner] - [dict get $arrival clk $corner]}]
            append line [format "  %s %6.3f ns" $corner [expr {$lead * 1e9}]]
        }
        puts $line
    }
}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# The tree builder balances the SRAM gates with the registers through chains
# of delay buffers. Each gate is moved up its chain until its SRAM leads the
# mean register arrival by 0.7 ns at the slow corner, which covers most of the
# SRAM input hold. Its capture registers move with it, so the read path keeps
# its margin, and buffers left without a load are removed.
puts "SRAM clock pins ahead of the mean register arrival, as built"
report_macro_clock_lead

set lead_target 0.7e-9
set clock_fanout 8
set gates {}
foreach entry $::macro_clock_pins {
    dict set gates [lindex [split [lindex $entry 2] /] 0] [join [lrange $entry 0 1] /]
}

# A gate's arrival after the move depends on its new wire, so the walk is
# repeated once from where the first pass left it.
for {set pass 0} {$pass < 2} {incr pass} {
    set mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
    dict for {gate macro_pin} $gates {
        set shift_needed [expr {$lead_target - ($mean - [slow_arrival $macro_pin])}]
        set clock_iterm [[$block findInst $gate] findITerm CLK]
        set gate_arrival [slow_arrival $gate/CLK]
        set tap [$clock_iterm getNet]
        set net $tap
        while {$shift_needed > 0.05e-9} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set input [[$driver getInst] findITerm A]
            set net [$input getNet]
            if {[llength [$net getITerms]] > $clock_fanout} continue
            set tap $net
            set shift [expr {$gate_arrival - [slow_arrival [[$driver getInst] getName]/A]}]
            if {$shift >= $shift_needed} break
        }
        set old [$clock_iterm getNet]
        if {$tap eq $old} continue
        $clock_iterm disconnect
        $clock_iterm connect $tap
        utl::info FLW 764 "$gate clocked from [$tap getName] instead of [$old getName]."

        set net $old
        while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set buffer [[driver_of $net] getInst]
            set upstream [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $upstream
        }
        estimate_parasitics -placement
    }
}

puts "SRAM clock pins ahead of the mean register arrival, after the gates moved"
report_macro_clock_lead

# Repair
# Setup keeps 0.2 ns in hand, because the estimates from global routing read
# worse than those from placement, and repair is slower there.
repair_timing_helper -setup_margin 0.2
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
puts "SRAM clock pins ahead of the mean register arrival, after repair"
report_macro_clock_lead
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
puts "Hold buffers [llength [get_cells -quiet hold*]]"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
