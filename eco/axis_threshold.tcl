# ==============================================================================
# axis_threshold.tcl
# Per-axis threshold patch on the routed release 1.0 block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc

set ::db    [ord::get_db]
set ::block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Names and lookups
# ------------------------------------------------------------------------------

# The database keeps the netlist's escaped brackets in instance and net names.
proc ::odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc ::plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc ::base_name {name} {
    return [lindex [split [plain_name $name] $] 0]
}

set ::registers [dict create]
foreach inst [$::block getInsts] {
    if {[regexp {^(sg13g2_s?df|sg13g2_slgcp|RM_)} [[$inst getMaster] getName]]} {
        dict set ::registers [base_name [$inst getName]] $inst
    }
}

proc ::find_register {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst ne "NULL"} {
        return $inst
    }
    set base [base_name $name]
    if {[dict exists $::registers $base]} {
        return [dict get $::registers $base]
    }
    utl::error FLW 901 "ECO: no register $name in the database."
}

proc ::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 902 "ECO: [$inst getName] has no pin $pin."
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc ::loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc ::new_inst {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 903 "ECO: no cell $master."
    }
    set inst [odb::dbInst_create $::block $cell [odb_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 904 "ECO: instance $name exists already."
    }
    lappend ::added $inst
    return $inst
}

proc ::new_net {name} {
    set net [odb::dbNet_create $::block [odb_name $name]]
    if {$net eq "NULL"} {
        utl::error FLW 905 "ECO: net $name exists already."
    }
    return $net
}

proc ::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 906 "ECO: [$inst getName] has no pin $pin."
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A gate of the hand edits: master, name, output pin, then input pins and nets.
proc ::gate {master name output args} {
    set inst [new_inst $master $name]
    set net [new_net "${name}_$output"]
    connect $inst $output $net
    foreach {pin input} $args {
        connect $inst $pin $input
    }
    return $net
}

proc ::location {inst} {
    return [$inst getLocation]
}

# Twins are the release 1.0 registers that the new ones follow.
proc ::twin_name {name} {
    set twin [plain_name $name]
    if {![regsub {threshold_y} $twin {threshold} twin]} {
        utl::error FLW 907 "ECO: $name has no twin."
    }
    return $twin
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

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

set ::before [dict create]
foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::before [$net getName] [net_pins $net]
}
set ::released [dict create]
foreach inst [$::block getInsts] {
    dict set ::released [$inst getName] [[$inst getMaster] getName]
}
set ::added {}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# New registers and their cones
# ------------------------------------------------------------------------------

source $::env(ECO_CONE)

set ::new_sequential [dict create]
set ::new_output [dict create]
foreach entry $::cone_sequential {
    lassign $entry name master connections
    if {[string match sg13g2_dfrbpq_* $master]} {
        set inst [new_inst sg13g2_sdfrbpq_1 $name]
        set net [new_net [base_name $name]]
        connect $inst Q $net
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set inst [new_inst $master $name]
        set net [new_net "[base_name $name]_GCLK"]
        connect $inst GCLK $net
    } else {
        utl::error FLW 908 "ECO: new register $name is a $master, which the patch does not handle."
    }
    dict set ::new_sequential $name [list $inst $connections]
    dict set ::new_output $name $net
    dict set ::registers [base_name $name] $inst
}

set ::gate_output [dict create]
foreach entry $::cone_gates {
    lassign $entry name master output connections
    set inst [new_inst $master $name]
    set net [new_net "${name}_$output"]
    connect $inst $output $net
    dict set ::gate_output $name [list $inst $net $connections]
}

proc ::source_net {connection} {
    lassign $connection kind name pin
    switch $kind {
        gate    { return [lindex [dict get $::gate_output $name] 1] }
        new     { return [dict get $::new_output $name] }
        cell    { return [pin_net [find_register $name] $pin] }
        port    {
            set bterm [$::block findBTerm [odb_name $name]]
            if {$bterm eq "NULL"} {
                utl::error FLW 909 "ECO: no port $name."
            }
            return [$bterm getNet]
        }
        default { utl::error FLW 910 "ECO: a cone input is a $kind, which the patch does not handle." }
    }
}

dict for {name entry} $::gate_output {
    lassign $entry inst net connections
    foreach {pin connection} $connections {
        connect $inst $pin [source_net $connection]
    }
}

dict for {name entry} $::new_sequential {
    lassign $entry inst connections
    foreach {pin connection} $connections {
        if {$pin eq "CLK"} continue
        connect $inst $pin [source_net $connection]
    }
}
utl::info FLW 911 "ECO: [dict size $::new_sequential] registers and clock gates, [dict size $::gate_output] cone gates."

# ------------------------------------------------------------------------------
# Clock tree branches
# ------------------------------------------------------------------------------

# The clock buffers from a gate's output down to a register, root first.
proc ::clock_path {flop root} {
    set path {}
    set net [[$flop findITerm CLK] getNet]
    while {$net ne $root} {
        set iterm [driver $net]
        if {$iterm eq "NULL" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            utl::error FLW 912 "ECO: the clock of [$flop getName] does not reach [$root getName] through buffers."
        }
        set path [linsert $path 0 [$iterm getInst]]
        set net [[[$iterm getInst] findITerm A] getNet]
        if {[llength $path] > 8} {
            utl::error FLW 913 "ECO: the clock path of [$flop getName] is too deep."
        }
    }
    return $path
}

# The new clock gate takes the clock and test enable of its twin.
dict for {name entry} $::new_sequential {
    lassign $entry inst connections
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set twin [find_register [twin_name $name]]
    connect $inst CLK [pin_net $twin CLK]
    connect $inst SCE [pin_net $twin SCE]
    $inst setLocation {*}[location $twin]
    $inst setPlacementStatus PLACED
}

# Registers are grouped by the clock gate that clocks them.
set ::clock_groups [dict create]
dict for {name entry} $::new_sequential {
    lassign $entry inst connections
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    dict lappend ::clock_groups [dict get $connections CLK] $name
}

set ::leaf_size 6
set branch 0
dict for {clock names} $::clock_groups {
    lassign $clock kind gate_name
    if {$kind eq "new"} {
        set gate [lindex [dict get $::new_sequential $gate_name] 0]
        set root [dict get $::new_output $gate_name]
        set twin_root [pin_net [find_register [twin_name $gate_name]] GCLK]
    } else {
        set gate [find_register $gate_name]
        set root [pin_net $gate GCLK]
        set twin_root $root
    }
    set twin [find_register [twin_name [lindex $names 0]]]
    set path [clock_path $twin $twin_root]
    set leaf_net [[$twin findITerm CLK] getNet]

    # A single register joins its twin's leaf while that has room.
    if {[llength $names] == 1 && [loads $leaf_net] < 8} {
        set inst [lindex [dict get $::new_sequential [lindex $names 0]] 0]
        connect $inst CLK $leaf_net
        utl::info FLW 914 "ECO: [lindex $names 0] joins clock net [$leaf_net getName]."
        continue
    }
    if {![llength $path]} {
        utl::error FLW 915 "ECO: registers of [$gate getName] sit on its output, which has no room."
    }

    # Upper levels, one buffer each, beside the twin's own
    set net $root
    foreach buffer [lrange $path 0 end-1] {
        set level_name "eco_clock_${branch}_[llength $::added]"
        set net [gate [[$buffer getMaster] getName] $level_name X A $net]
        set inst [$::block findInst $level_name]
        $inst setLocation {*}[location $buffer]
        $inst setPlacementStatus PLACED
    }

    # Leaves, each at the middle of the twins of its registers
    set ordered {}
    foreach name $names {
        lassign [location [find_register [twin_name $name]]] x y
        lappend ordered [list $x $y $name]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set leaves [expr {([llength $ordered] + $::leaf_size - 1) / $::leaf_size}]
    set size [expr {([llength $ordered] + $leaves - 1) / $leaves}]
    set leaf_master [[[lindex $path end] getMaster] getName]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set leaf_name "eco_clock_${branch}_leaf_$first"
        set leaf [gate $leaf_master $leaf_name X A $net]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y name
            incr sum_x $x
            incr sum_y $y
            connect [lindex [dict get $::new_sequential $name] 0] CLK $leaf
        }
        set inst [$::block findInst $leaf_name]
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
    }
    if {[loads $root] > 8 || [loads $net] > 8} {
        utl::error FLW 916 "ECO: a clock branch of [$gate getName] is over the fanout limit."
    }
    utl::info FLW 917 "ECO: [llength $names] registers of [$gate getName] on a branch of [llength $path] levels and $leaves leaves."
    incr branch
}

# ------------------------------------------------------------------------------
# Reset and scan enable
# ------------------------------------------------------------------------------

set ::flops {}
foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [dict exists $::released [$inst getName]]} {
        lappend ::flops $inst
    }
}

proc ::net_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
    return $net
}

# The twin's net if it has room, else the nearest net of the same tree that has.
proc ::net_with_room {pin twin} {
    set net [[$twin findITerm $pin] getNet]
    if {[loads $net] < 8} {
        return $net
    }
    set root [net_root $net]
    lassign [location $twin] x y
    set best ""
    set best_distance 0
    foreach flop $::flops {
        set candidate [[$flop findITerm $pin] getNet]
        if {$candidate eq "NULL" || [loads $candidate] >= 8} continue
        lassign [location $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[net_root $candidate] ne $root} continue
        set best $candidate
        set best_distance $distance
    }
    if {$best eq ""} {
        utl::error FLW 918 "ECO: no $pin net with room for the twin of [$twin getName]."
    }
    return $best
}

dict for {name entry} $::new_sequential {
    lassign $entry inst connections
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set twin [find_register [twin_name $name]]
    connect $inst SCE [net_with_room SCE $twin]
    $inst setLocation {*}[location $twin]
    $inst setPlacementStatus PLACED
}

# Each clock group of new flip-flops gets a reset branch of its own, a
# sg13g2_buf_8 on the shallowest net of the reset tree that has room, and a
# sg13g2_buf_4 for every eight flip-flops. Joined to the nets of nearby
# flip-flops instead, the new loads filled the sg13g2_buf_1 chains of the
# release 1.0 tree and cost 1.3 ns of the 5 ns that rst_n has in shift mode.
proc ::shallowest_with_room {root x y} {
    set best ""
    set best_key {}
    set front [list $root]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            set source_pin [driver $net]
            if {$source_pin eq "NULL"} continue
            set driver_inst [$source_pin getInst]
            if {[loads $net] < 8} {
                lassign [location $driver_inst] dx dy
                set key [list $depth [expr {abs($dx - $x) + abs($dy - $y)}]]
                if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
                    || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                    set best $net
                    set best_key $key
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
                set output [[$load findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
        set front $next
    }
    utl::error FLW 929 "ECO: the reset tree has no net with room."
}

set reset_branch 0
dict for {clock names} $::clock_groups {
    set ordered {}
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [location [find_register [twin_name $name]]] x y
        lappend ordered [list $x $y $name]
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $names]}]
    set y [expr {$sum_y / [llength $names]}]
    set twin [find_register [twin_name [lindex $names 0]]]
    set root [net_root [[$twin findITerm RESET_B] getNet]]
    set source [shallowest_with_room $root $x $y]
    if {[llength $names] <= 2} {
        foreach name $names {
            connect [lindex [dict get $::new_sequential $name] 0] RESET_B $source
        }
        utl::info FLW 935 "ECO: [llength $names] flip-flops join reset net [$source getName]."
        continue
    }
    set branch_name "eco_reset_$reset_branch"
    set branch_net [gate sg13g2_buf_8 $branch_name X A $source]
    set inst [$::block findInst $branch_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set ordered [lsort -integer -index 0 $ordered]
    set leaves [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $leaves - 1) / $leaves}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set leaf_name "eco_reset_${reset_branch}_leaf_$first"
        set leaf [gate sg13g2_buf_4 $leaf_name X A $branch_net]
        set leaf_x 0
        set leaf_y 0
        foreach member $group {
            lassign $member member_x member_y name
            incr leaf_x $member_x
            incr leaf_y $member_y
            connect [lindex [dict get $::new_sequential $name] 0] RESET_B $leaf
        }
        set inst [$::block findInst $leaf_name]
        $inst setLocation [expr {$leaf_x / [llength $group]}] [expr {$leaf_y / [llength $group]}]
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 930 "ECO: reset branch of [llength $names] flip-flops on [$source getName], $leaves leaves."
    incr reset_branch
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each new flip-flop goes into a chain just ahead of the nearest flip-flop
# whose chain has room, and the chains end within one flip-flop of each other.
set ::chains {}
set report [open $::env(ECO_CHAINS_IN) r]
foreach line [split [read $report] "\n"] {
    if {[regexp {^chain (\d+): (\d+) flip-flops$} $line -> number count]} {
        lappend ::chains {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lset ::chains end [concat [lindex $::chains end] [list $name]]
    } elseif {$line ne ""} {
        utl::error FLW 919 "ECO: unparsed line in the chain report: $line"
    }
}
close $report

set new_flops {}
dict for {name entry} $::new_sequential {
    if {[[[lindex $entry 0] getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend new_flops $name
    }
}
set total [llength $new_flops]
foreach chain $::chains {
    incr total [llength $chain]
}
set short [expr {$total / [llength $::chains]}]
set long_chains [expr {$total % [llength $::chains]}]
set by_length {}
for {set index 0} {$index < [llength $::chains]} {incr index} {
    lappend by_length [list $index [llength [lindex $::chains $index]]]
}
set quota [dict create]
set rank 0
foreach item [lsort -integer -decreasing -index 1 $by_length] {
    lassign $item index length
    set target [expr {$rank < $long_chains ? $short + 1 : $short}]
    if {$target < $length} {
        utl::error FLW 920 "ECO: chain $index is already longer than $target."
    }
    dict set quota $index [expr {$target - $length}]
    incr rank
}

set chain_of [dict create]
for {set index 0} {$index < [llength $::chains]} {incr index} {
    foreach name [lindex $::chains $index] {
        dict set chain_of $name $index
    }
}

foreach name $new_flops {
    set inst [lindex [dict get $::new_sequential $name] 0]
    lassign [location [find_register [twin_name $name]]] x y
    set candidates {}
    dict for {flop_name index} $chain_of {
        if {[dict get $quota $index] == 0} continue
        set flop [$::block findInst $flop_name]
        lassign [location $flop] fx fy
        lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop_name $index]
    }
    lassign [lindex [lsort -integer -index 0 $candidates] 0] distance next_name index
    set next [$::block findInst $next_name]
    connect $inst SCD [[$next findITerm SCD] getNet]
    connect $next SCD [dict get $::new_output $name]
    set chain [lindex $::chains $index]
    set position [lsearch -exact $chain $next_name]
    lset ::chains $index [linsert $chain $position [$inst getName]]
    dict set chain_of [$inst getName] $index
    dict set quota $index [expr {[dict get $quota $index] - 1}]
}

set report [open $::env(ECO_CHAINS_OUT) w]
for {set index 0} {$index < [llength $::chains]} {incr index} {
    puts $report "chain $index: [llength [lindex $::chains $index]] flip-flops"
    foreach name [lindex $::chains $index] {
        puts $report "  $name"
    }
}
close $report

# ------------------------------------------------------------------------------
# Operand select
# ------------------------------------------------------------------------------

# Cells whose output reaches a register input within a few levels
proc ::fan_in {iterm depth} {
    set cells {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $cells
    }
    set source [driver $net]
    if {$source eq "NULL"} {
        return $cells
    }
    set inst [$source getInst]
    if {[regexp {^(sg13g2_s?df|sg13g2_slgcp|RM_)} [[$inst getMaster] getName]]} {
        return $cells
    }
    lappend cells [$inst getName]
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend cells {*}[fan_in $input [expr {$depth - 1}]]
        }
    }
    return $cells
}

# Whether a cell's output reaches one of the given registers' data inputs
proc ::reaches {inst targets depth} {
    set seen [dict create]
    set front [list $inst]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[dict exists $targets [$load_inst getName]]} {
                        return 1
                    }
                    if {[regexp {^(sg13g2_s?df|sg13g2_slgcp|RM_)} [[$load_inst getMaster] getName]]} continue
                    if {[dict exists $seen [$load_inst getName]]} continue
                    dict set seen [$load_inst getName] 1
                    lappend next $load_inst
                }
            }
        }
        set front $next
    }
    return 0
}

# Whether a buffer chain ends only at scan inputs (hold buffers of a chain)
proc ::scan_only {inst} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return 0
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[[$load getMTerm] getName] eq "SCD"} continue
                if {$next ne ""} {
                    return 0
                }
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            return 1
        }
        set inst $next
    }
    return 0
}

set excess [dict create]
dict for {base inst} $::registers {
    if {[string match {u_decoder.sample_excess\[*} [odb_name $base]] || [string match {u_decoder.sample_excess[[]*} $base]} {
        dict set excess [$inst getName] 1
    }
}
if {[dict size $excess] != 19} {
    utl::error FLW 921 "ECO: [dict size $excess] sample_excess registers, not 19."
}

set axis [pin_net [find_register u_correlator.tap_axis] Q]
set moved 0
for {set bit 0} {$bit < 18} {incr bit} {
    set threshold [find_register "u_decoder.threshold\[$bit\]"]
    set threshold_y [find_register "u_decoder.threshold_y\[$bit\]"]
    set threshold_net [pin_net $threshold Q]
    set feedback [fan_in [$threshold findITerm D] 4]
    set operand [gate sg13g2_mux2_1 "eco_operand_$bit" X A0 $threshold_net A1 [pin_net $threshold_y Q] S $axis]
    set operand_inst [$::block findInst "eco_operand_$bit"]
    set subtractor {}
    foreach iterm [$threshold_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {$load eq $operand_inst} continue
        if {[regexp {^(sg13g2_s?df|sg13g2_slgcp|RM_)} [[$load getMaster] getName]]} continue
        if {[$load getName] in $feedback} continue
        if {[reaches $load $excess 40]} {
            lappend subtractor $iterm
        } elseif {![scan_only $load]} {
            utl::error FLW 922 "ECO: [$load getName] loads threshold bit $bit but does not reach sample_excess."
        }
    }
    if {![llength $subtractor]} {
        utl::error FLW 927 "ECO: threshold bit $bit has no subtractor load."
    }
    foreach iterm $subtractor {
        $iterm disconnect
        $iterm connect $operand
        incr moved
    }
    lassign [location $threshold] x y
    $operand_inst setLocation $x $y
    $operand_inst setPlacementStatus PLACED
}
utl::info FLW 923 "ECO: operand select, $moved subtractor inputs moved to 18 muxes."

# ------------------------------------------------------------------------------
# Read data, status and read start of the packet decoder
# ------------------------------------------------------------------------------

# A register that resets to 1 is mapped to a flip-flop that resets to 0,
# between two inverters, so its Q carries the inverted value.
proc ::q {name} {
    set inst [find_register $name]
    set net [pin_net $inst Q]
    if {[regexp {\$_DFFE?_[PN][PN]1[PN]?_$} [plain_name [$inst getName]]]} {
        set net [gate sg13g2_inv_1 "eco_true_[llength $::added]" Y A $net]
    }
    return $net
}

# Response load of a read of 0x0A: state_read & ~state_header & packet
# address bits 3:0 equal to 0xA & (target_table_data ? read_stage2 : ~rsp_valid)
set address_3_n [gate sg13g2_inv_1 eco_response_0 Y A [q "u_config.packet_address\[3\]"]]
set address_1_n [gate sg13g2_inv_1 eco_response_1 Y A [q "u_config.packet_address\[1\]"]]
set address_a   [gate sg13g2_nor4_1 eco_response_2 Y A $address_3_n B [q "u_config.packet_address\[2\]"] \
                     C $address_1_n D [q "u_config.packet_address\[0\]"]]
set valid_n     [gate sg13g2_inv_1 eco_response_3 Y A [q u_config.rsp_valid]]
set read_load   [gate sg13g2_mux2_1 eco_response_4 X A0 $valid_n A1 [q u_config.read_stage2] \
                     S [q u_config.target_table_data]]
set header_n    [gate sg13g2_inv_1 eco_response_5 Y A [q u_config.state_header]]
set select      [gate sg13g2_and4_1 eco_response_6 X A $address_a B $read_load C [q u_config.state_read] D $header_n]

for {set bit 0} {$bit < 18} {incr bit} {
    set data [find_register "u_config.rsp_data\[$bit\]"]
    set old [pin_net $data D]
    set new [gate sg13g2_mux2_1 "eco_read_$bit" X A0 $old A1 [q "u_config.threshold_y\[$bit\]"] S $select]
    connect $data D $new
}

# Header accept for address 0x0A with opcode 0x01 or 0x02
set opcode_high [gate sg13g2_nor4_1 eco_status_0 Y A [q "u_config.word\[31\]"] B [q "u_config.word\[30\]"] \
                     C [q "u_config.word\[29\]"] D [q "u_config.word\[28\]"]]
set opcode_mid  [gate sg13g2_nor2_1 eco_status_1 Y A [q "u_config.word\[27\]"] B [q "u_config.word\[26\]"]]
set address_high [gate sg13g2_nor4_1 eco_status_2 Y A [q "u_config.word\[23\]"] B [q "u_config.word\[22\]"] \
                     C [q "u_config.word\[21\]"] D [q "u_config.word\[20\]"]]
set word_19_n   [gate sg13g2_inv_1 eco_status_3 Y A [q "u_config.word\[19\]"]]
set word_17_n   [gate sg13g2_inv_1 eco_status_4 Y A [q "u_config.word\[17\]"]]
set address_low [gate sg13g2_nor4_1 eco_status_5 Y A $word_19_n B [q "u_config.word\[18\]"] \
                     C $word_17_n D [q "u_config.word\[16\]"]]
set header      [gate sg13g2_and4_1 eco_status_6 X A $opcode_high B $opcode_mid C $address_high D $address_low]
set accept      [gate sg13g2_and3_1 eco_status_7 X A $header B [q u_config.state_idle] C [q u_config.word_valid]]
set known       [gate sg13g2_xor2_1 eco_status_8 X A [q "u_config.word\[25\]"] B [q "u_config.word\[24\]"]]
set clear       [gate sg13g2_and2_1 eco_status_9 X A $accept B $known]
set read_opcode [gate sg13g2_nor2b_1 eco_status_10 Y A [q "u_config.word\[25\]"] B_N [q "u_config.word\[24\]"]]
set start_read  [gate sg13g2_and2_1 eco_status_11 X A $accept B $read_opcode]

set status [find_register "u_config.packet_status\[1\]"]
connect $status D [gate sg13g2_nor2b_1 eco_status_12 Y A $clear B_N [pin_net $status D]]
set read [find_register u_config.packet_read]
connect $read D [gate sg13g2_or2_1 eco_status_13 X A [pin_net $read D] B $start_read]

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# A gate starts at the mean place of the placed cells that it joins, and
# is moved to the mean of its neighbours' places three more times.
set logic {}
foreach inst $::added {
    if {[regexp {^(eco_gate_|eco_response_|eco_status_|eco_read_|eco_true_)} [$inst getName]]} {
        lappend logic $inst
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $logic {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [location $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $::added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 924 "ECO: [$inst getName] has no place."
    }
}

# ------------------------------------------------------------------------------
# Electrical repair of the changed nets
# ------------------------------------------------------------------------------

# Every unchanged net is held, so that repair only buffers nets that the
# patch changed. Release 1.0 cells can't be held as well, because a held load
# also stops a buffer in front of it, so any that repair sizes goes back to
# its own cell afterwards.
proc ::changed {net} {
    set name [$net getName]
    return [expr {![dict exists $::before $name] || [dict get $::before $name] ne [net_pins $net]}]
}

proc ::restore_sizes {} {
    set restored 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} continue
        set master [dict get $::released $name]
        if {[[$inst getMaster] getName] ne $master} {
            replace_cell $inst $master
            incr restored
        }
    }
    utl::info FLW 928 "ECO: $restored release 1.0 cells given back their own size."
}

estimate_parasitics -placement
set held {}
foreach net [$::block getNets] {
    if {[$net isSpecial] || [changed $net]} continue
    $net setDoNotTouch 1
    lappend held $net
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin 20 -cap_margin 20 -verbose
restore_sizes
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach object $held {
    $object setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach net [$::block getNets] {
    if {[$net isSpecial] || ![changed $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added 0
foreach inst [$::block getInsts] {
    if {![dict exists $::released [$inst getName]]} {
        incr added
    }
}
utl::info FLW 925 "ECO: $added cells added, $rerouted nets to route again."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_axis.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_axis_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_axis_antennas.log
if {![design_is_routed]} {
    utl::error FLW 926 "ECO: the design has unrouted nets."
}

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The repair stage holds every cell and net that this stage left as released.
set listing [open $::env(OBJECTS_DIR)/axis_changed.txt w]
foreach inst [$::block getInsts] {
    if {![dict exists $::released [$inst getName]]} {
        puts $listing "cell [$inst getName]"
    }
}
foreach net [$::block getNets] {
    if {![$net isSpecial] && [changed $net]} {
        puts $listing "net [$net getName]"
    }
}
close $listing

write_db $::env(RESULTS_DIR)/6_0_axis_patch.odb
