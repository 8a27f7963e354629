#!/usr/bin/env bash
# Front-end unit benches in Verilator. Exits non-zero when a bench fails or cannot run.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FRONT_BUILD:-$root/build/front/unit}
jobs=${FRONT_JOBS:-4}

if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "run_front: FLOW_HOME is not set" >&2
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [[ ! -f $cell_models ]]; then
  echo "run_front: missing $cell_models" >&2
  exit 1
fi

mkdir -p "$work"
python3 "$root/tests/unit/front_cov_gen.py" "$work/cases"

# the kit's models carry timescales and specify blocks that Verilator ignores
flags=(--binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD)
memory=("$root/rtl/sram_256x64.sv" "$root/rtl/clock_gate.sv" "$root/tb/fakeram_256x64.sv"
        "$root/tb/ICGx2_ASAP7_75t_L.sv" "$cell_models")

failed=0

run_bench() {
  local name=$1
  shift
  local folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator "${flags[@]}" --top-module "$name" -Mdir "$folder/obj" \
      "$root/tests/unit/$name.sv" "$@" > "$folder/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $folder/build.log"
    failed=1
    return
  fi
  if ! (cd "$folder" && timeout 600 "./obj/V$name" +cases="$work/cases" > run.log 2>&1); then
    grep -m 5 FAIL "$folder/run.log" || true
    echo "FAIL $name: see $folder/run.log"
    failed=1
    return
  fi
  if ! grep -q "^PASS $name" "$folder/run.log"; then
    echo "FAIL $name: no pass line in $folder/run.log"
    failed=1
    return
  fi
  grep "^$name:" "$folder/run.log" || true
  echo "PASS $name"
}

run_bench front_sram_tb "${memory[@]}"
run_bench front_cov_tb "$root/rtl/cov_accum.sv" "$root/rtl/cov_store.sv" "${memory[@]}"
run_bench front_factor_tb "$root/rtl/factor_store.sv" "${memory[@]}"
# the command queue keeps one residual's data at one lane and two at more lanes
for lanes in 1 2; do
  run_bench front_decode_tb -GLanes=$lanes "$root/rtl/stream_in.sv" "$root/rtl/packet_decode.sv"
done

exit $failed
