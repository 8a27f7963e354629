#!/usr/bin/env bash
# Unit benches of the back end (lane, fetch, dispatch, merge, output) in Verilator. The mixed, latency and
# pause benches drive the whole block.
# Usage: tests/unit/run_back.sh [bench ...]   benches: lane path admit mixed latency rate (path, admit, mixed,
# latency and rate run with 2, 1 and 3 lanes), pause (two lanes)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BACK_BUILD:-$root/build/back/unit}
python=${PYTHON:-python3}
jobs=${BACK_JOBS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ ! -f "$cell_models" ]; then
  echo "FAIL: cell models not found at $cell_models" >&2
  exit 1
fi

mkdir -p "$out"
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(lane path admit mixed latency pause rate)
fi

verilate() {
  local top=$1
  shift
  rm -rf "$out/$top"
  verilator --binary --timing -j "$jobs" --top-module "$top" -Mdir "$out/$top" \
    -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-PINCONNECTEMPTY \
    "$@" >"$out/$top.build.log" 2>&1 || {
      tail -30 "$out/$top.build.log" >&2
      echo "FAIL: $top does not build" >&2
      return 1
    }
}

top_sources=()
for unit in clock_gate reset_sync sram_256x64 stream_in packet_decode cov_store cov_accum rsqrt_table factorize \
            factor_store factor_fetch dispatch lane merge stream_out taveta_irc; do
  top_sources+=("$root/rtl/$unit.sv")
done
top_sources+=("$root/tb/fakeram_256x64.sv" "$root/tb/ICGx2_ASAP7_75t_L.sv" "$cell_models")

status=0
for bench in "${benches[@]}"; do
  case $bench in
    lane)
      "$python" "$root/tests/unit/back_lane_cases.py" "$out/lane_cases.hex" --seed 7
      verilate back_lane_tb "$root/tests/unit/back_lane_tb.sv" "$root/rtl/lane.sv" \
        "$root/rtl/clock_gate.sv" "$root/tb/ICGx2_ASAP7_75t_L.sv" "$cell_models" || { status=1; continue; }
      "$out/back_lane_tb/Vback_lane_tb" +cases="$out/lane_cases.hex" | tee "$out/lane.log" || status=1
      grep -q "cases pass" "$out/lane.log" || status=1
      ;;
    path)
      "$python" "$root/tests/unit/back_path_cases.py" "$out/path" --seed 11
      for lanes in 2 1 3; do
        verilate back_path_tb -GLanes=$lanes "$root/tests/unit/back_path_tb.sv" "$root/rtl/factor_fetch.sv" \
          "$root/rtl/dispatch.sv" "$root/rtl/lane.sv" "$root/rtl/merge.sv" "$root/rtl/stream_out.sv" \
          "$root/rtl/clock_gate.sv" "$root/tb/ICGx2_ASAP7_75t_L.sv" "$cell_models" || { status=1; continue; }
        for mode in ready random stall; do
          log="$out/path_${lanes}_$mode.log"
          "$out/back_path_tb/Vback_path_tb" +cases="$out/path" +mode=$mode | tee "$log" || status=1
          grep -q "vectors pass" "$log" || status=1
        done
      done
      ;;
    admit)
      for lanes in 2 1 3; do
        verilate back_admit_tb -GLanes=$lanes "$root/tests/unit/back_admit_tb.sv" "$root/rtl/stream_in.sv" \
          "$root/rtl/packet_decode.sv" "$root/rtl/factor_fetch.sv" "$root/rtl/dispatch.sv" "$root/rtl/lane.sv" \
          "$root/rtl/merge.sv" "$root/rtl/stream_out.sv" "$root/rtl/clock_gate.sv" "$root/tb/ICGx2_ASAP7_75t_L.sv" \
          "$cell_models" || { status=1; continue; }
        log="$out/admit_$lanes.log"
        "$out/back_admit_tb/Vback_admit_tb" | tee "$log" || status=1
        grep -q "vectors pass" "$log" || status=1
      done
      ;;
    mixed)
      for lanes in 2 1 3; do
        verilate back_mixed_tb -GLanes=$lanes "$root/tests/unit/back_mixed_tb.sv" "${top_sources[@]}" || { status=1; continue; }
        log="$out/mixed_$lanes.log"
        "$out/back_mixed_tb/Vback_mixed_tb" | tee "$log" || status=1
        grep -q "vectors pass" "$log" || status=1
      done
      ;;
    latency)
      for lanes in 2 1 3; do
        verilate back_latency_tb -GLanes=$lanes "$root/tests/unit/back_latency_tb.sv" "${top_sources[@]}" || { status=1; continue; }
        log="$out/latency_$lanes.log"
        "$out/back_latency_tb/Vback_latency_tb" | tee "$log" || status=1
        grep -q "cases pass, largest latency" "$log" || status=1
      done
      ;;
    pause)
      verilate back_pause_tb -GLanes=2 "$root/tests/unit/back_pause_tb.sv" "${top_sources[@]}" || { status=1; continue; }
      log="$out/pause_2.log"
      "$out/back_pause_tb/Vback_pause_tb" | tee "$log" || status=1
      grep -q "patterns of .* vectors pass" "$log" || status=1
      grep -q "low over .* seeds, .* lose cycles" "$log" || status=1
      ;;
    rate)
      for lanes in 2 1 3; do
        verilate back_rate_tb -GLanes=$lanes "$root/tests/unit/back_rate_tb.sv" "${top_sources[@]}" || { status=1; continue; }
        log="$out/rate_$lanes.log"
        "$out/back_rate_tb/Vback_rate_tb" | tee "$log" || status=1
        grep -q "cases of .* vectors pass" "$log" || status=1
      done
      ;;
    *)
      echo "FAIL: unknown bench $bench" >&2
      status=1
      ;;
  esac
done

if [ $status -ne 0 ]; then
  echo "back-end unit benches: FAIL"
else
  echo "back-end unit benches: PASS"
fi
exit $status
