# ==============================================================================
# layout_boxes.tcl
# Instance boxes of a database for the layout picture
# ==============================================================================

read_db $::env(LAYOUT_ODB)
set block  [ord::get_db_block]
set output [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
        continue
    }
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[info exists ::env(LAYOUT_MARK)] && [regexp $::env(LAYOUT_MARK) [$inst getName]]} {
        set kind marked
    }
    set box [$inst getBBox]
    puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $output
