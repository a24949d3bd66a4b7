#!/usr/bin/env bash
# ==============================================================================
# reset_xcheck.sh
# Four-state reset simulation of the RTL in Icarus
# ==============================================================================
set -euo pipefail

# Usage: reset_xcheck.sh BUILD_DIR [RTL_DIR]
build=${1:?build folder}
rtl=${2:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

sources=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# The kit's cell models use specify constructs that Icarus only warns about.
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$build/reset_x.vvp" \
    $sources $models tb/reset_x_tb.sv 2> "$build/compile.log" || {
    grep -v "sorry: ifnone" "$build/compile.log"
    exit 1
}
vvp -n "$build/reset_x.vvp" | tee "$build/reset_x.log"
grep -q "^RESET X CHECK PASS" "$build/reset_x.log"
