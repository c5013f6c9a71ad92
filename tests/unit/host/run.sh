#!/bin/bash
# host_if unit bench
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/host/bench
mkdir -p "$out"

# Rename the wrappers' cell instances, because Icarus reserves the word cell
for wrapper in clock_mux clock_gate; do
  sed 's/^\(  sg13g2_[a-z0-9_]*\) cell (/\1 gate_cell (/' "rtl/$wrapper.v" > "$out/$wrapper.v"
done

echo "run.sh: compiling"
iverilog -g2012 -o "$out/host_if_tb" -s host_if_tb \
  tests/unit/host/host_if_tb.sv tests/unit/host/sg13g2_mux2_2.v tests/unit/host/sg13g2_slgcp_1.v \
  tests/unit/host/sg13g2_tiehi.v tests/unit/host/sg13g2_tielo.v \
  rtl/clock_reset.v "$out/clock_mux.v" "$out/clock_gate.v" rtl/reset_sync.v rtl/bit_sync.v rtl/bus_sync.v \
  rtl/host_if.v rtl/async_fifo.v rtl/stream_framer.v rtl/packet_parser.v rtl/register_file.v rtl/metal_rev_bit.v \
  rtl/response_builder.v rtl/table_master.v

# Run the seeds, with late far resets (+skew) and the pipelined table port
passed=0
failed=0
for run in "+seed=1" "+seed=2" "+seed=3 +skew" "+seed=4 +skew" "+seed=5 +pipelined" "+seed=6 +pipelined +skew"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "run.sh: $run"
  if ! vvp -n "$out/host_if_tb" $run > "$out/$name.log" 2>&1; then
    echo "run.sh: $run did not finish"
    failed=$((failed + 1))
  fi
  grep -E "^test:|FAIL" "$out/$name.log" || true
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$name.log" | tail -1)
  if [ -z "$line" ]; then
    echo "run.sh: $run printed no result"
    failed=$((failed + 1))
    continue
  fi
  echo "run.sh: $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
