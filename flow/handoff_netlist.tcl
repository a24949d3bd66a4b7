# ==============================================================================
# handoff_netlist.tcl
# Gate-level netlists of the routed block
# ==============================================================================

read_db $::env(HANDOFF_ODB)

# Physical-only masters
# A master without a signal pin (filler and decap) carries no logic and is
# left out of both netlists. Antenna diodes have a signal pin and stay, since
# they load their nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
utl::info FLW 885 "Left out of the netlists: [join $physical {, }]"

write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/nefyn_apd.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/nefyn_apd.pg.v
