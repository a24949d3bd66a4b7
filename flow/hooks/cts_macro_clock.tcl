# ==============================================================================
# cts_macro_clock.tcl
# Take the SRAM clock pins off the tree
# ==============================================================================

# The tree builder balances each SRAM clock pin against the registers with
# chains of delay buffers. The pins are taken off their gate's net here, so
# that the tree under each SRAM gate holds only its capture registers.
# post_cts.tcl joins them again and moves each gate up the tree until its SRAM
# leads the registers.
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set gate [[$other getInst] getName]/[[$other getMTerm] getName]
            }
        }
        if {![string match *_gate.u_cell/GCLK $gate]} {
            utl::error FLW 761 "[$inst getName]/[[$iterm getMTerm] getName] is clocked by '$gate', not by an SRAM clock gate."
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $gate]
        $iterm disconnect
    }
}

if {[llength $::macro_clock_pins] != 11} {
    utl::error FLW 762 "Expected 11 SRAM clock pins, found [llength $::macro_clock_pins]."
}
utl::info FLW 763 "Took [llength $::macro_clock_pins] SRAM clock pins off the tree."
