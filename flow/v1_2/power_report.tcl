# ==============================================================================
# power_report.tcl
# Power of the testbench runs on the release 1.2 layout
# ==============================================================================

set root      [file normalize [file join [file dirname [info script]] .. ..]]
set power_dir [expr {[info exists ::env(POWER_BUILD)] ? $::env(POWER_BUILD) : "$root/build/power"}]
set odb_file  [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) \
                         : "$root/build/flow/results/ihp-sg13g2/nefyn_apd/base/3_place.odb"}]
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set activity  [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : "rtl"}]
set runs      {workload idle half_rate}

# Activity sources
#   rtl   register-transfer dumps (.vcd), matched by name and propagated through the cells
#   gate  every pin from a zero-delay simulation of the netlist (.saif)
set saif_scope power_gate_bench/bench/dut

proc fail {message} {
    puts "POWER FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

switch -- $activity {
    rtl     { set dump_type vcd;  set dump_script scripts/power_activity.sh }
    gate    { set dump_type saif; set dump_script scripts/power_gate_activity.sh }
    default { fail "POWER_ACTIVITY is $activity, not rtl or gate" }
}
# Limits of standard-cell power at full load and at idle, in mW, from the
# targets table of the release 1.2 change plan (section 1)
foreach {variable load} {POWER_FULL_LIMIT_MW "full load" POWER_IDLE_LIMIT_MW idle} {
    if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)] || $::env($variable) <= 0} {
        fail "$variable does not give the limit of standard-cell power at $load in mW"
    }
}
set full_limit_mw $::env(POWER_FULL_LIMIT_MW)
set idle_limit_mw $::env(POWER_IDLE_LIMIT_MW)

foreach file [concat $odb_file $spef_file $root/constraints/nefyn_apd.func.sdc] {
    if {![file readable $file]} { fail "cannot read $file" }
}
foreach run $runs {
    if {![file readable $power_dir/$run.$dump_type] || [file size $power_dir/$run.$dump_type] == 0} {
        fail "no activity dump $power_dir/$run.$dump_type (run $dump_script)"
    }
}

# ------------------------------------------------------------------------------
# Design, typical corner
# ------------------------------------------------------------------------------

set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    lappend liberty_files $sram_lib_dir/${macro}_typ_1p20V_25C.lib
}
foreach liberty $liberty_files {
    if {![file readable $liberty]} { fail "cannot read $liberty" }
    read_liberty $liberty
}

read_db $odb_file

# The constraints propagate the clock through a built tree, whose slews then
# set the internal energy of every clock pin.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $root/constraints/nefyn_apd.func.sdc
if {[llength [get_clocks clk]] != 1 || abs([get_property [get_clocks clk] period] - 8.333) > 0.0005} {
    fail "clk is not constrained at 8.333 ns"
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Gated flip-flops
# ------------------------------------------------------------------------------

# A clock net is followed back through buffers and inverters until it reaches
# a clock gate output or a port.
proc clock_source {net} {
    global clock_source_of
    set name [$net getName]
    if {[info exists clock_source_of($name)]} { return $clock_source_of($name) }
    set source port
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            set source gate
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate4sd[123])_} [$master getName]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                }
            }
        } else {
            set source "[$master getName] output"
        }
    }
    set clock_source_of($name) $source
    return $source
}

set flops        0
set gated_flops  0
set ungated      {}
set clock_gates  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} { incr clock_gates }
    if {![regexp {^sg13g2_s?df} [$master getName]]} { continue }

    # Spare flip-flops have their clocks tied low and never toggle, so they
    # count neither as gated nor as ungated.
    if {[string match spare_* [$inst getName]]} { continue }
    incr flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { fail "flip-flop [$inst getName] has no clock" }
    set source [clock_source [$clock_pin getNet]]
    switch -- $source {
        gate    { incr gated_flops }
        port    { lappend ungated [$inst getName] }
        default { fail "clock of [$inst getName] comes from a $source" }
    }
}
if {$flops == 0} { fail "no flip-flops in $odb_file" }
set gated_share [expr {double($gated_flops) / $flops}]

# ------------------------------------------------------------------------------
# Gate-level dumps
# ------------------------------------------------------------------------------

# Returns {duration_ps clock_toggles instances} of a dump, where instances
# are the names of the cells directly below the scope.
proc saif_contents {file scope} {
    set in [open $file r]
    fconfigure $in -buffersize 4194304
    set unit_ps   [dict create fs 0.001 ps 1 ns 1000 us 1000000]
    set scale     ""
    set duration  ""
    set toggles   ""
    set instances {}
    set stack     {}
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE ([0-9]+) ?([a-z]+)\)$} $line -> number unit] && [dict exists $unit_ps $unit]} {
            set scale [expr {$number * [dict get $unit_ps $unit]}]
        } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> count]} {
            set duration $count
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            if {[join $stack /] eq $scope} { lappend instances $name }
            lappend stack $name
        } elseif {$line eq "(NET"} {
            lappend stack NET
        } elseif {$line eq ")"} {
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\(clk \(T0 [0-9]+\) \(T1 [0-9]+\) .*\(TC ([0-9]+)\)\)$} $line -> count]
                  && [join [lrange $stack 0 end-1] /] eq $scope} {
            set toggles $count
        }
    }
    close $in
    if {$scale eq "" || $duration eq ""} { fail "$file: no TIMESCALE or DURATION" }
    return [list [expr {$duration * $scale}] $toggles $instances]
}

# The clock tree is cut at the clock gates. Its trunk runs from the port to
# the gates and the ungated flip-flops, and every gate roots a branch. Both
# hold buffers and the tree's dummy inverters.
proc tree_cells {nets} {
    set cells {}
    set seen  [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]]} { continue }
            if {[dict exists $seen [$inst getName]]} { continue }
            dict set seen [$inst getName] 1
            lappend cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $cells
}

if {$activity eq "gate"} {
    foreach run $runs {
        lassign [saif_contents $power_dir/$run.saif $saif_scope] duration toggles instances
        if {[llength $instances] == 0} { fail "$run: the dump has no cell below $saif_scope" }
        set missing {}
        foreach name $instances {
            if {[sta::find_instance $name] eq "NULL"} { lappend missing $name }
        }
        if {[llength $missing] > 0} {
            fail "$run: [llength $missing] of [llength $instances] cells of the dump are not in\
                  [file tail $odb_file], so it is of another netlist: [lrange $missing 0 4]"
        }
        if {$toggles eq "" || $toggles < 4} { fail "$run: clk does not toggle in the dump" }
        set period [expr {$duration / ($toggles / 2.0)}]
        if {abs($period / 8333.0 - 1.0) > 0.01} { fail "$run: the dump was clocked at [format %.3f [expr {$period / 1e3}]] ns" }
        dict set coverage $run [list [expr {$toggles / 2}] [llength $instances]]
    }

    set clock_port [$block findBTerm clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "no clk port in $odb_file" }
    set trunk_cells [tree_cells [list [$clock_port getNet]]]
    set gate_cells  {}
    set gate_nets   {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
        lappend gate_cells [$inst getName]
        if {[[$inst findITerm GCLK] getNet] ne "NULL"} { lappend gate_nets [[$inst findITerm GCLK] getNet] }
    }
    set branch_cells [concat $gate_cells [tree_cells $gate_nets]]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The routed design is judged with the flow's extracted parasitics, and every
# routed net must carry them. A placed design has only the placement estimate.
if {$spef_file ne ""} {
    read_spef $spef_file
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "unreadable parasitic annotation report"
    }

    # Unused SRAM outputs and the tree's dummy loads drive nothing, so they
    # have no wire to extract.
    set loaded {}
    foreach line [split $annotation \n] {
        set pin [lindex $line 0]
        if {[llength $line] != 1 || ![llength [get_pins -quiet $pin]]} continue
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $pin
        }
    }
    if {[llength $loaded] > 0} {
        fail "[llength $loaded] loaded drivers without extracted parasitics in $spef_file: [lrange $loaded 0 9]"
    }
    puts "Parasitics: $spef_file, $unannotated unloaded drivers without a wire"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "Parasitics: placement estimate"
}

# ------------------------------------------------------------------------------
# Register-transfer activity, placed estimate
# ------------------------------------------------------------------------------

if {$activity eq "rtl"} {
    # read_vcd looks a dumped name up as a pin, and a flattened netlist keeps the
    # register-transfer hierarchy in instance and net names joined by dots, so
    # hardly anything but the ports would match. Each dumped bit is therefore
    # renamed here to the pin that carries it: the Q pin of the flip-flop named
    # after the register, else the driver of the net of that name.
    set pins_of [dict create]
    proc add_pin {key pin} {
        global pins_of
        if {![dict exists $pins_of $key] || $pin ni [dict get $pins_of $key]} { dict lappend pins_of $key $pin }
    }

    set driven_pins   [dict create]
    set register_bits [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [$inst findITerm Q] ne "NULL"} {
            set register [string map {\\ {}} $register]
            add_pin $register $name/Q
            dict set driven_pins $name/Q 1
            if {[regexp {^(.*)\[([0-9]+)\]$} $register -> base bit]} { dict lappend register_bits $base $bit }
        }
    }
    foreach bterm [$block getBTerms] {
        add_pin [string map {\\ {}} [$bterm getName]] [$bterm getName]
        dict set driven_pins [$bterm getName] 1
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[regexp {^(_[0-9]+_|net[0-9]+)$} $name] || [$net getSigType] in {POWER GROUND}} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $driven_pins $pin]} { add_pin [string map {\\ {}} $name] $pin }
        }
    }

    proc vcd_code {number} {
        set code ""
        while {1} {
            append code [format %c [expr {33 + $number % 94}]]
            set number [expr {$number / 94}]
            if {$number == 0} { return $code }
        }
    }

    # Writes the dump under netlist names, cut into files of slice_cycles clock
    # cycles each, and returns {dumped_bits renamed_bits recoded pins slices
    # clock_period}, where each slice is {file start_time end_time}.
    proc slice_vcd {source prefix slice_cycles} {
        global pins_of register_bits
        set in [open $source r]
        fconfigure $in -buffersize 4194304

        # Header
        set scope        {}
        set next_code    0
        set declarations {}
        set pins         {}
        set timescale    ""
        set clock_id     ""
        set dumped_bits  0
        set renamed_bits 0
        set recoded      {}
        array set scalar_code {}
        array set bus_bits {}
        while {[gets $in line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                {$timescale} { set timescale $line }
                {$scope}     { lappend scope [lindex $words 2] }
                {$upscope}   { set scope [lrange $scope 0 end-1] }
                {$var} {
                    if {[lrange $scope 0 1] ne {nefyn_apd_tb dut}} { continue }
                    lassign $words - - width id name range
                    set prefix_name [join [lrange $scope 2 end] .]
                    set base [expr {$prefix_name eq "" ? $name : "$prefix_name.$name"}]
                    if {$base eq "clk"} { set clock_id $id }
                    if {![regexp {^\[(-?[0-9]+):(-?[0-9]+)\]$} $range -> left right]} { set left "" }

                    # A state register that synthesis has re-encoded keeps its name
                    # but not its bits. One with a bit beyond the dumped range is
                    # left to propagation.
                    if {[dict exists $register_bits $base]} {
                        set low  [expr {$left eq "" ? 0 : min($left, $right)}]
                        set high [expr {$left eq "" ? -1 : max($left, $right)}]
                        if {[llength [lmap bit [dict get $register_bits $base] {
                                expr {$bit < $low || $bit > $high ? $bit : [continue]} }]] > 0} {
                            lappend recoded $base
                            incr dumped_bits $width
                            continue
                        }
                    }
                    for {set position 0} {$position < $width} {incr position} {
                        incr dumped_bits
                        if {$left eq ""} {
                            set key $base
                        } else {
                            set key "$base\[[expr {$left >= $right ? $left - $position : $left + $position}]\]"
                        }
                        if {![dict exists $pins_of $key]} { continue }
                        incr renamed_bits
                        set code [vcd_code $next_code]
                        incr next_code
                        foreach pin [dict get $pins_of $key] {
                            lappend declarations "\$var wire 1 $code $pin \$end"
                            lappend pins $pin
                        }
                        if {$left eq ""} {
                            lappend scalar_code($id) $code
                        } else {
                            lappend bus_bits($id) [expr {$width - 1 - $position}] $code
                        }
                    }
                }
                {$enddefinitions} { break }
            }
        }
        if {$renamed_bits == 0} { fail "$source: no dumped bit names a register, net or port of the placed design" }
        if {$timescale ne {$timescale 1ps $end}} { fail "$source: timescale is not 1 ps" }
        if {$clock_id eq ""} { fail "$source: clk is not dumped" }
        set header [join [list $timescale "\$scope module nefyn_apd_tb \$end" "\$scope module dut \$end" \
                              {*}$declarations "\$upscope \$end" "\$upscope \$end" "\$enddefinitions \$end"] \n]

        # Value changes, one file a slice
        set slices     {}
        set out        ""
        set rises      0
        set first_rise -1
        set last_rise  -1
        set time       -1
        set start      -1
        array set last_value {}
        while {[gets $in line] >= 0} {
            switch -- [string index $line 0] {
                "#" {
                    set time [string range $line 1 end]
                    if {$out eq ""} {
                        set start $time
                        set out [open $prefix.[llength $slices].vcd w]
                        puts $out $header
                    }
                    puts $out $line
                }
                "b" {
                    set space [string first " " $line]
                    set id [string range $line [expr {$space + 1}] end]
                    if {![info exists bus_bits($id)]} { continue }
                    set value [string range $line 1 [expr {$space - 1}]]
                    foreach {from_right code} $bus_bits($id) {
                        set bit [string index $value end-$from_right]
                        if {$bit eq ""} { set bit 0 }
                        if {![info exists last_value($code)] || $last_value($code) ne $bit} {
                            set last_value($code) $bit
                            puts $out $bit$code
                        }
                    }
                }
                "0" - "1" - "x" - "z" {
                    set id [string range $line 1 end]
                    set bit [string index $line 0]
                    if {$id eq $clock_id && $bit eq "1"} {
                        incr rises
                        if {$first_rise < 0} { set first_rise $time }
                        set last_rise $time

                        # The edge ends this slice and opens the next one with every current value.
                        if {$rises % $slice_cycles == 0} {
                            close $out
                            lappend slices [list $prefix.[llength $slices].vcd $start $time]
                            set start $time
                            set out [open $prefix.[llength $slices].vcd w]
                            puts $out $header
                            puts $out "#$time"
                            foreach code [array names last_value] { puts $out $last_value($code)$code }
                        }
                    }
                    if {![info exists scalar_code($id)]} { continue }
                    foreach code $scalar_code($id) {
                        if {![info exists last_value($code)] || $last_value($code) ne $bit} {
                            set last_value($code) $bit
                            puts $out $bit$code
                        }
                    }
                }
            }
        }
        close $in
        if {$out ne ""} {
            close $out
            if {$time > $start} { lappend slices [list $prefix.[llength $slices].vcd $start $time] }
        }
        if {$rises < 2} { fail "$source: fewer than two clock edges in the dump" }
        set period [expr {double($last_rise - $first_rise) / ($rises - 1)}]
        return [list $dumped_bits $renamed_bits $recoded [lsort -unique $pins] $slices $period]
    }

    # Tie cells are roots of the activity graph, where the default input
    # activity would make their constant outputs toggle.
    foreach inst [$block getInsts] {
        switch -- [[$inst getMaster] getName] {
            sg13g2_tiehi { set_power_activity -pins [get_pins [$inst getName]/L_HI] -activity 0 -duty 1 }
            sg13g2_tielo { set_power_activity -pins [get_pins [$inst getName]/L_LO] -activity 0 -duty 0 }
        }
    }
    set_power_activity -input -activity 0.1 -duty 0.5

    # Pins that the dump should reach
    set flop_q_pins {}
    set gate_pins   {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} { lappend flop_q_pins [$inst getName]/Q }
        if {$master eq "sg13g2_slgcp_1"} { lappend gate_pins [$inst getName]/GCLK }
    }

    # Power is found for each slice and averaged over the run. Activity is
    # averaged within a slice, and a slice's power treats its signals as
    # independent, so a single window over busy and quiet cycles would lose the
    # correlation of enables and strobes (a macro access needs its enable and its
    # clock in the same cycle).
    set slice_cycles 2048
    set first_pins   {}
    foreach run $runs {
        set start_seconds [clock seconds]
        file delete {*}[glob -nocomplain $power_dir/slices/$run.*.vcd]
        file mkdir $power_dir/slices
        lassign [slice_vcd $power_dir/$run.vcd $power_dir/slices/$run $slice_cycles] dumped renamed recoded pins slices period
        if {abs($period / 8333.0 - 1.0) > 0.01} { fail "$run: the dump was clocked at [format %.3f [expr {$period / 1e3}]] ns" }

        # Dump coverage
        set named [dict create]
        foreach pin $pins { dict set named $pin 1 }
        set flop_hits 0
        foreach pin $flop_q_pins { if {[dict exists $named $pin]} { incr flop_hits } }
        if {$flop_hits < 0.9 * $flops} { fail "$run: only $flop_hits of $flops flip-flops take their activity from the dump" }
        set gate_hits 0
        foreach pin $gate_pins { if {[dict exists $named $pin]} { incr gate_hits } }
        if {$first_pins eq ""} {
            set first_pins $pins
        } elseif {$pins ne $first_pins} {
            fail "$run: the dump names other pins than the [lindex $runs 0] run, so its activities would mix"
        }

        # Energy of the slices
        set energy   [dict create]
        set duration 0
        foreach slice $slices {
            lassign $slice file start end
            read_vcd -scope nefyn_apd_tb/dut $file
            report_power -digits 6 > $power_dir/slices/$run.power.rpt
            set report [open $power_dir/slices/$run.power.rpt r]
            set text [read $report]
            close $report
            foreach group {Sequential Combinational Clock Macro Pad Total} {
                if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> - - - total]} {
                    fail "$run: no $group line in the power report of $file"
                }
                if {![dict exists $energy $group]} { dict set energy $group 0.0 }
                dict set energy $group [expr {[dict get $energy $group] + $total * ($end - $start)}]
            }
            incr duration [expr {$end - $start}]

            # Origin of every pin activity, counted once
            if {![info exists origins]} {
                set origins [dict create]
                foreach pin [get_pins -hierarchical *] {
                    if {[get_property $pin direction] in {power ground}} { continue }
                    dict incr origins [lindex [get_property $pin activity] 2]
                }
            }
        }
        foreach group {Sequential Combinational Clock Macro Pad Total} {
            dict set power $run $group [expr {[dict get $energy $group] / $duration}]
        }

        # Pins read from the dump
        with_output_to_variable annotation { report_activity_annotation }
        if {![regexp {vcd\s+([0-9]+)} $annotation -> vcd_pins] || $vcd_pins == 0} {
            fail "$run: the dump annotated no pin"
        }
        if {![regexp {unannotated\s+([0-9]+)} $annotation -> other_pins]} {
            fail "$run: unreadable activity annotation report"
        }

        set cycles [expr {$duration / $period}]
        dict set coverage $run [list $cycles [llength $slices] $dumped $renamed [llength $pins] $vcd_pins $other_pins \
                                     $flop_hits $gate_hits]
        dict set seconds $run [expr {[clock seconds] - $start_seconds}]
        puts "POWER $run: [format %.0f $cycles] cycles in [llength $slices] slices,\
              [format %.3f [expr {[dict get $power $run Total] * 1e3}]] mW"
    }
}

# ------------------------------------------------------------------------------
# Gate-level activity, routed figures
# ------------------------------------------------------------------------------

# Every run is read into cleared activities, so that a pin missing from one
# dump cannot keep the activity of the one before.
proc clear_activities {} {
    foreach pin [get_pins -hierarchical *] { sta::unset_power_pin_activity $pin }
    foreach port [get_ports *] { sta::unset_power_pin_activity [sta::get_port_pin $port] }
}

proc cells_power {cells scene} {
    set sum 0.0
    foreach name $cells { set sum [expr {$sum + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}] }
    return $sum
}

if {$activity eq "gate"} {
    set scene [sta::cmd_scene]
    foreach run $runs {
        set start_seconds [clock seconds]
        clear_activities
        if {[catch {read_saif -scope $saif_scope $power_dir/$run.saif} message]} {
            fail "$run: cannot read $power_dir/$run.saif: $message"
        }

        # Pins read from the dump, clock pins included
        sta::with_output_to_variable annotation { report_activity_annotation }
        if {![regexp {unannotated\s+([0-9]+)} $annotation -> other_pins]} {
            fail "$run: unreadable activity annotation report"
        }
        if {![regexp {saif\s+([0-9]+)} $annotation -> saif_pins]} { set saif_pins 0 }
        set all_pins [expr {$saif_pins + $other_pins}]
        if {$all_pins == 0} { fail "$run: the design has no pins to annotate" }
        if {$saif_pins < 0.95 * $all_pins} {
            fail "$run: only $saif_pins of $all_pins pins ([format %.1f [expr {100.0 * $saif_pins / $all_pins}]]%)\
                  take their activity from the dump, fewer than 95%"
        }
        lassign [dict get $coverage $run] cycles instances
        dict set coverage $run [list $cycles $instances $saif_pins $all_pins]

        # Power by group: total, sequential, combinational, clock, macro, pad,
        # each as internal, switching, leakage and total
        set groups [sta::design_power $scene]
        if {[llength $groups] != 24} { fail "$run: unreadable design power" }
        foreach group {Total Sequential Combinational Clock Macro Pad} offset {0 4 8 12 16 20} {
            dict set power $run $group [lindex $groups [expr {$offset + 3}]]
        }
        foreach part {Internal Switching Leakage} offset {0 1 2} {
            dict set power $run $part [lindex $groups $offset]
        }
        dict set power $run Trunk [cells_power $trunk_cells $scene]
        dict set power $run Gated [cells_power $branch_cells $scene]

        # Origin of the activity that the power engine used, counted once
        if {![info exists origins]} {
            set origins [dict create]
            foreach pin [get_pins -hierarchical *] {
                dict incr origins [lindex [get_property $pin activity] 2]
            }
        }

        dict set seconds $run [expr {[clock seconds] - $start_seconds}]
        puts "POWER $run: $cycles cycles, $saif_pins of $all_pins pins from the dump,\
              [format %.3f [expr {[dict get $power $run Total] * 1e3}]] mW"
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $power_dir/power_summary.txt w]
proc say {channel text} {
    puts $text
    puts $channel $text
}

set parasitics_source [expr {$spef_file ne "" ? "parasitics extracted from the routed layout" : "parasitics estimated from placement"}]
say $summary "Power of [file tail $odb_file] at the typical corner (typ_1p20V_25C), clk 8.333 ns, $parasitics_source."
foreach run $runs {
    dict set cells $run [expr {[dict get $power $run Total] - [dict get $power $run Macro]}]
}

if {$activity eq "rtl"} {
    say $summary "This is an estimate: only register outputs, gate outputs and named nets take their activity"
    say $summary "from the register-transfer dump, and every other net takes it by propagation through the cells."
    if {[llength [get_cells -quiet clkbuf_*]] == 0} {
        say $summary "Clock is the clock gates alone, since the design has no clock tree yet."
    } else {
        say $summary "Clock is the built tree: its ungated branch runs at the clock, and each gated branch follows its gate."
    }
    say $summary ""
    say $summary [format "%-10s %7s %7s %9s %9s %9s %9s %9s %9s %8s" \
        Run Cycles Slices "Total mW" "Cells mW" "Seq mW" "Comb mW" "Clock mW" "Macro mW" Seconds]
    foreach run $runs {
        lassign [dict get $coverage $run] cycles slices
        say $summary [format "%-10s %7.0f %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %8d" \
            $run $cycles $slices [expr {[dict get $power $run Total] * 1e3}] [expr {[dict get $cells $run] * 1e3}] \
            [expr {[dict get $power $run Sequential] * 1e3}] [expr {[dict get $power $run Combinational] * 1e3}] \
            [expr {[dict get $power $run Clock] * 1e3}] [expr {[dict get $power $run Macro] * 1e3}] \
            [dict get $seconds $run]]
    }

    say $summary ""
    say $summary [format "%-10s %12s %12s %10s %12s %12s %12s" \
        Run "Dumped bits" "On netlist" "Pins read" "Other pins" "Flip-flops" "Gate outputs"]
    foreach run $runs {
        lassign [dict get $coverage $run] cycles slices dumped renamed named vcd_pins other_pins flop_hits gate_hits
        say $summary [format "%-10s %12d %12d %10d %12d %12s %12s" \
            $run $dumped $renamed $vcd_pins $other_pins "$flop_hits/$flops" "$gate_hits/$clock_gates"]
    }
    if {[llength $recoded] > 0} {
        say $summary "Re-encoded by synthesis and left to propagation: [join [lsort -unique $recoded] {, }]"
    }
    set origin_title "Origin of the pin activities in the first slice:"
    set origin_text [dict create \
        vcd        "read from the dump" \
        propagated "derived through the cells from other pins" \
        clock      "ideal clock of the period, on the ungated branch" \
        user       "tie cell outputs, held constant" \
        input      "default input activity of 0.1 a cycle" \
        unknown    "reached by no propagation, so without activity"]
} else {
    say $summary "Every pin takes its activity from a zero-delay simulation of the netlist over the run's window,"
    say $summary "so glitch power is not counted. Macro power weights each SRAM clock edge by the share of the"
    say $summary "window in which its enables are set, since the engine takes enables and clock as unrelated."
    say $summary ""
    say $summary [format "%-10s %7s %9s %9s %9s %9s %9s %9s %8s" \
        Run Cycles "Total mW" "Cells mW" "Seq mW" "Comb mW" "Clock mW" "Macro mW" Seconds]
    foreach run $runs {
        say $summary [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %8d" \
            $run [lindex [dict get $coverage $run] 0] [expr {[dict get $power $run Total] * 1e3}] \
            [expr {[dict get $cells $run] * 1e3}] [expr {[dict get $power $run Sequential] * 1e3}] \
            [expr {[dict get $power $run Combinational] * 1e3}] [expr {[dict get $power $run Clock] * 1e3}] \
            [expr {[dict get $power $run Macro] * 1e3}] [dict get $seconds $run]]
    }

    # Clock split and the kinds of power
    say $summary ""
    say $summary "Clock splits into the ungated trunk ([llength $trunk_cells] cells) and the gated branches"
    say $summary "([llength $gate_cells] gates and [expr {[llength $branch_cells] - [llength $gate_cells]}] cells behind them),\
                  each with the switching of the nets it drives."
    say $summary "Clock pins of flip-flops count as sequential."
    say $summary ""
    say $summary [format "%-10s %9s %9s %9s %13s %11s" \
        Run "Trunk mW" "Gated mW" "Trunk %" "Internal mW" "Switch mW" ]
    foreach run $runs {
        set clock_power [dict get $power $run Clock]
        say $summary [format "%-10s %9.3f %9.3f %8.1f%% %13.3f %11.3f" \
            $run [expr {[dict get $power $run Trunk] * 1e3}] [expr {[dict get $power $run Gated] * 1e3}] \
            [expr {$clock_power > 0 ? 100.0 * [dict get $power $run Trunk] / $clock_power : 0.0}] \
            [expr {[dict get $power $run Internal] * 1e3}] [expr {[dict get $power $run Switching] * 1e3}]]
    }

    # Coverage of the dumps
    say $summary ""
    say $summary [format "%-10s %10s %10s %10s %8s" Run "Cells" "Pins read" "All pins" "Share"]
    foreach run $runs {
        lassign [dict get $coverage $run] cycles instances saif_pins all_pins
        say $summary [format "%-10s %10d %10d %10d %7.2f%%" \
            $run $instances $saif_pins $all_pins [expr {100.0 * $saif_pins / $all_pins}]]
    }
    set origin_title "Origin of the activity that the power engine used, first run:"
    set origin_text [dict create \
        saif       "read from the dump" \
        clock      "ideal clock of the period, on the ungated trunk" \
        propagated "derived through the cells from other pins" \
        unknown    "SRAM outputs and the pins reached only through them, which the engine leaves without activity"]
}

say $summary ""
say $summary $origin_title
foreach origin [lsort [dict keys $origins]] {
    set text [expr {[dict exists $origin_text $origin] ? [dict get $origin_text $origin] : ""}]
    say $summary [format "  %-11s %7d  %s" $origin [dict get $origins $origin] $text]
}

set full [dict get $cells workload]
if {$full <= 0} { fail "no standard-cell power at full load" }
set idle_ratio [expr {[dict get $cells idle] / $full}]
set half_ratio [expr {[dict get $cells half_rate] / $full}]

set failures 0
proc judge {channel name value limit sense} {
    upvar failures failures
    set met [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
    if {!$met} { incr failures }
    say $channel [format "%-38s %6.1f%%   %-8s %3.0f%%   %s" $name [expr {$value * 100}] \
        [expr {$sense eq "max" ? "at most" : "at least"}] [expr {$limit * 100}] [expr {$met ? "met" : "MISSED"}]]
}

proc judge_power {channel name value_mw limit_mw} {
    upvar failures failures
    set met [expr {$value_mw <= $limit_mw}]
    if {!$met} { incr failures }
    say $channel [format "%-38s %6.3f mW  at most %5.3f mW  %s" $name $value_mw $limit_mw [expr {$met ? "met" : "MISSED"}]]
}

say $summary ""
judge_power $summary "Standard-cell power, full load" [expr {$full * 1e3}] $full_limit_mw
judge_power $summary "Standard-cell power, idle" [expr {[dict get $cells idle] * 1e3}] $idle_limit_mw
judge $summary "Idle / full load, standard cells"      $idle_ratio  0.15 max
judge $summary "Half rate / full load, standard cells" $half_ratio  0.60 max
judge $summary "Flip-flops behind clock gates"         $gated_share 0.85 min
say $summary ""
say $summary "Ungated flip-flops ([llength $ungated] of $flops):"
foreach name [lsort -dictionary $ungated] { say $summary "  $name" }
close $summary

if {$failures > 0} { fail "$failures power target(s) missed" }
puts "POWER PASS"
