# ==============================================================================
# path_classes.tcl
# Worst setup slack by path class of a placed database
# ==============================================================================

read_db $::env(CLASS_ODB)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_sdc $::env(CLASS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set macros    [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set registers [get_cells -filter "ref_name =~ sg13g2_*df*"]
set data_pins [get_pins -of_objects $registers -filter "name == D"]
set gates     [get_cells -filter "ref_name == sg13g2_slgcp_1"]

# Classes
set classes [list \
    "SRAM read data to register"  [list -from $macros -to $data_pins] \
    "register to SRAM input"      [list -from $registers -to $macros] \
    "register to register"        [list -from $registers -to $data_pins] \
    "input port to register"      [list -from [all_inputs] -to $data_pins] \
    "register to output port"     [list -from $registers -to [all_outputs]] \
    "clock-gate enable"           [list -to [get_pins -of_objects $gates -filter "name == GATE"]]]

foreach {name selection} $classes {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "%-28s %s" $name "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts [format "%-28s %7.3f ns  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
