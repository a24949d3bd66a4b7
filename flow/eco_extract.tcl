# ==============================================================================
# eco_extract.tcl
# Parasitics of the routed block at each corner
# ==============================================================================

# The extraction rules are nominal. The slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88, by the SPEF's capacitance unit,
# and the cuts get the kit's resistances, which the technology LEF leaves out.
set block_odb $::env(ECO_SOURCE)
set spef_dir  $::env(RESULTS_DIR)

read_db $block_odb

set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef_dir/6_0_eco_nominal.spef

set nominal [open $spef_dir/6_0_eco_nominal.spef r]
set text [read $nominal]
close $nominal
foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
        utl::error FLW 783 "No capacitance unit of 1 PF in the extracted SPEF."
    }
    set spef [open $spef_dir/6_0_eco_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
}

foreach corner {slow fast} {
    if {![file exists $spef_dir/6_0_eco_$corner.spef] || [file size $spef_dir/6_0_eco_$corner.spef] == 0} {
        utl::error FLW 780 "No parasitics written for the $corner corner."
    }
}
