#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FACTORIZE_OUT:-$root/build/factorize/unit}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# the committed table must match its generator
python3 "$root/scripts/gen_rsqrt_table.py" --output "$out/rsqrt_table.sv"
if ! cmp -s "$out/rsqrt_table.sv" "$root/rtl/rsqrt_table.sv"; then
  echo "run_factorize: rtl/rsqrt_table.sv differs from scripts/gen_rsqrt_table.py output" >&2
  exit 1
fi

python3 "$root/tests/unit/gen_factorize_vectors.py" --output "$out" "$@"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module factorize_tb --Mdir "$out/obj" -o factorize_tb \
  "$root/tests/unit/factorize_tb.sv" \
  "$root/rtl/factorize.sv" "$root/rtl/rsqrt_table.sv" "$root/rtl/clock_gate.sv" \
  "$root/tb/ICGx2_ASAP7_75t_L.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log" >&2; exit 1; }

# every case set runs, and a failed one fails the script
cd "$out"
failed=0
for set in factorize floor; do
  echo "run_factorize: $set cases"
  if ! "$out/obj/factorize_tb" +vectors="$out/${set}_vectors.hex" +count="$out/${set}_count.hex" \
      | tee "$out/$set.log"; then
    failed=1
  fi
  grep -q "^factorize_tb: PASS" "$out/$set.log" || failed=1
done
exit $failed
