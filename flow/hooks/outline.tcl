# ==============================================================================
# outline.tcl
# Plan the outline, macros and pins from the netlist
# ==============================================================================

set plan_dir $::env(OBJECTS_DIR)/floorplan
set lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]

exec $::env(PYTHON_EXE) $::env(APD_FLOORPLAN) \
    --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
    --lef {*}$lefs \
    --pins $::env(APD_PIN_ORDER) \
    --out $plan_dir >@ stdout 2>@ stderr

source $plan_dir/outline.tcl
