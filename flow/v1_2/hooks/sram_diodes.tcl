# ==============================================================================
# sram_diodes.tcl
# Antenna diodes at the SRAM pins and their loads
# ==============================================================================

# check_antennas sees neither the metal nor the gates inside an SRAM, and the
# SRAM's own wire takes up to 41% of the kit's ratio at an input. Every SRAM
# input gets a diode beside its pin. The driver of an SRAM output joins its net
# only through the SRAM's own metal, so every gate that an output drives gets
# a diode beside it too.
#
# Each diode is named after its pin. Run the proc again after any change to
# these nets: a diode that a new buffer left on another net is moved back to
# its pin's net, and a new load gets a diode of its own.

proc ::sram_diode_name {prefix pin} {
    return "${prefix}_[regsub -all {[^A-Za-z0-9]+} $pin _]"
}

proc ::sram_diodes {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 820 "No master sg13g2_antennanp for the SRAM diodes."
    }
    set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}

    # Pins that need a diode, with the point beside each
    set wanted {}
    foreach inst [lsort -command $by_name [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set iterms [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
                        [$inst getITerms]]
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue

            # SRAM input, just outside the edge that holds it
            if {[$iterm isInputSignal]} {
                set pin_box [$iterm getBBox]
                set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
                if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
                    set y [expr {[$box yMin] - [$master getHeight]}]
                } else {
                    set y [$box yMax]
                }
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend wanted [list [::sram_diode_name sram_diode $pin] $pin $iterm $x $y]
                continue
            }

            # Gates that an SRAM output drives, at the gate's cell
            if {![$iterm isOutputSignal]} continue
            set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
                           [$net getITerms]]
            foreach load $loads {
                set load_inst [$load getInst]
                if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]
                    || [[$load_inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
                lassign [$load_inst getLocation] x y
                set pin "[$load_inst getName]/[[$load getMTerm] getName]"
                lappend wanted [list [::sram_diode_name sram_load_diode $pin] $pin $load $x $y]
            }
        }
    }

    # Diodes
    set added 0
    set moved 0
    set names {}
    foreach entry $wanted {
        lassign $entry name pin iterm x y
        if {[dict exists $names $name]} {
            utl::error FLW 821 "SRAM diode name $name stands for both [dict get $names $name] and $pin."
        }
        dict set names $name $pin
        set net [$iterm getNet]
        set diode [$block findInst $name]
        if {$diode eq "NULL"} {
            set diode [odb::dbInst_create $block $master $name]
            $diode setLocation [expr {max($x, 0)}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr added
        } elseif {[[$diode findITerm A] getNet] ne $net} {
            [$diode findITerm A] disconnect
            [$diode findITerm A] connect $net
            incr moved
        }
    }
    utl::info FLW 822 "SRAM diodes: [llength $wanted] pins, $added diodes added, $moved moved back to their pin's net."
    return [expr {$added + $moved}]
}
