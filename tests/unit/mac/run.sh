#!/bin/bash
# Unit bench of mac_array against the line pass model
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/mac
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Generate vectors from the model
echo "run: generating vectors"
if ! python3 tests/unit/mac/gen_vectors.py "$out" "${SEED:-1}"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Compile with the kit SRAM models
echo "run: compiling"
if ! iverilog -g2012 -DFUNCTIONAL -I "$out" -o "$out/mac_array_tb.vvp" \
    tests/unit/mac/mac_array_tb.v \
    rtl/mac_array.v rtl/line_scheduler.v rtl/phase_generator.v rtl/mac_lane.v \
    rtl/dot_product.v rtl/booth_recoder.v rtl/fft_compressor.v rtl/line_align.v rtl/error_saturate.v \
    rtl/sram_1p.v \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Simulate
echo "run: simulating"
vvp -n "$out/mac_array_tb.vvp" | tee "$out/sim.log"
summary=$(tail -1 "$out/sim.log")
if [[ ! "$summary" =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
  echo "0 passed, 1 failed"
  exit 1
fi
[[ "$summary" =~ \ 0\ failed$ ]]
