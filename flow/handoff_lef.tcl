# ==============================================================================
# handoff_lef.tcl
# Abstract LEF of the routed block
# ==============================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Whole-layer abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is obstructed as a whole, so the chip can
# route over the block on TopMetal2 only.
set raw $::env(HANDOFF_WORK)/nefyn_apd.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set stream [open $raw]
set lines  [split [read $stream] \n]
close $stream

# ------------------------------------------------------------------------------
# Pin openings
# ------------------------------------------------------------------------------

# The tool's obstruction also covers the pins on its layer, where the chip's
# detailed router then finds no access point. Each signal pin is cut out with
# one track pitch of clearance, and each supply strap is cut out exactly.
set openings {}
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer  [$box getTechLayer]
            set margin [expr {$supply ? 0 : [$layer getPitch]}]
            dict lappend openings [$layer getName] [list \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# Obstructions as written
set first [lsearch -exact $lines "  OBS"]
set last  [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
    utl::error FLW 871 "$raw holds no obstruction section."
}

set obstructions {}
foreach line [lrange $lines $first+1 $last-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
        continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
        utl::error FLW 872 "Unexpected line in the obstructions of $raw: $line"
    }
    set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    dict lappend obstructions $layer $rect
}

# Obstructions less openings
set section [list "  OBS"]
dict for {layer rects} $obstructions {
    set area [odb::newSetFromRect {*}[lindex $rects 0]]
    foreach rect [lrange $rects 1 end] {
        set area [odb::orSet $area [odb::newSetFromRect {*}$rect]]
    }
    if {[dict exists $openings $layer]} {
        foreach rect [dict get $openings $layer] {
            set area [odb::subtractSet $area [odb::newSetFromRect {*}$rect]]
        }
    }
    lappend section "    LAYER $layer ;"
    foreach rect [odb::getRectangles $area] {
        set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
            format %.3f [expr {double($value) / $dbu}]
        }]
        lappend section "      RECT  $corners ;"
    }
}
lappend section "  END"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set stream [open $::env(HANDOFF_LEF) w]
puts -nonewline $stream [join [concat [lrange $lines 0 $first-1] $section [lrange $lines $last+1 end]] \n]
close $stream
