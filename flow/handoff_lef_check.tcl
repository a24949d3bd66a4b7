# ==============================================================================
# handoff_lef_check.tcl
# Checks an abstract LEF against the routed block
# ==============================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

read_lef -library $::env(HANDOFF_LEF_CHECKED)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
    utl::error FLW 873 "$::env(HANDOFF_LEF_CHECKED) holds no macro [$block getName]."
}

# ------------------------------------------------------------------------------
# Outline and ports
# ------------------------------------------------------------------------------

set width  [$master getWidth]
set height [$master getHeight]
if {$width != [$die dx] || $height != [$die dy]} {
    utl::error FLW 874 "The abstract is $width x $height, the die [$die dx] x [$die dy] (database units)."
}

set ports [llength [$block getBTerms]]
set pins  [llength [$master getMTerms]]
if {$pins != $ports} {
    utl::error FLW 875 "The abstract has $pins pins, the block $ports ports."
}

# ------------------------------------------------------------------------------
# Signal pins on the edge
# ------------------------------------------------------------------------------

set shapes {}
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set edge 0
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getName]]
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
                set edge 1
            }
        }
    }
    if {!$edge} {
        utl::error FLW 876 "Pin [$pin getName] does not reach the edge of the abstract."
    }
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
        lappend layers $layer
    }
    foreach shape $shapes {
        lassign $shape pin_layer x0 y0 x1 y1 name
        if {$pin_layer eq $layer && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            utl::error FLW 877 "An obstruction on $layer covers pin $name."
        }
    }
}

if {[lsort $layers] ne [lsort $::env(HANDOFF_OBS_LAYERS)]} {
    utl::error FLW 878 "Obstructed layers are {$layers}, expected {$::env(HANDOFF_OBS_LAYERS)}."
}

utl::info FLW 879 "Abstract checked: $pins pins, obstructions on [join $layers {, }]."
