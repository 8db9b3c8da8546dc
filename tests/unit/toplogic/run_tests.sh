#!/bin/sh
# ---------------------------------------------------------------------------
# run_tests.sh : build and run the top logic unit benches
# ---------------------------------------------------------------------------
# Usage: tests/unit/toplogic/run_tests.sh [bench ...], from the project root.
# Every bench must print its TEST PASS line; a build failure, a crash or a
# missing line counts as a failure. Registers start from random values, with
# the seed taken from SEED (default 1).

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/toplogic"
here="tests/unit/toplogic"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root" || exit 1

sources() {
  case "$1" in
    handshake)
      echo "rtl/bbrx_handshake_source.sv rtl/bbrx_handshake_sink.sv rtl/bbrx_sync.sv rtl/bbrx_reset_sync.sv"
      echo "rtl/bbrx_reset_clear.sv" ;;
    clock_reset)
      echo "$here/cell_models.sv rtl/bbrx_clock_reset.sv rtl/bbrx_clock_mux.sv rtl/bbrx_clock_gate.sv"
      echo "rtl/bbrx_reset_sync.sv rtl/bbrx_reset_clear.sv" ;;
    config_decode)
      echo "$here/cell_models.sv rtl/bbrx_config_decode.sv rtl/bbrx_clock_reset.sv rtl/bbrx_handshake_source.sv"
      echo "rtl/bbrx_handshake_sink.sv rtl/bbrx_clock_mux.sv rtl/bbrx_clock_gate.sv rtl/bbrx_reset_sync.sv"
      echo "rtl/bbrx_sync.sv rtl/bbrx_reset_clear.sv" ;;
    output_merge)
      echo "rtl/bbrx_output_merge.sv rtl/bbrx_reset_sync.sv" ;;
    record_age)
      echo "rtl/bbrx_record_output.sv rtl/bbrx_pay_output.sv rtl/bbrx_sync.sv rtl/bbrx_output_merge.sv" ;;
    top_smoke)
      echo "$here/cell_models.sv -F rtl/bbrx_top.f $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
      echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
      echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
  esac
}

benches=${*:-"handshake clock_reset config_decode output_merge record_age top_smoke"}
seed=${SEED:-1}
failed=0

for bench in $benches; do
  mkdir -p "$build/$bench"
  log="$build/$bench/run.log"
  if ! verilator --binary --timing -Wno-fatal -j 2 --x-initial unique --x-assign unique --top-module "${bench}_tb" -Mdir "$build/$bench/obj" \
       "$here/${bench}_tb.sv" $(sources "$bench") > "$build/$bench/build.log" 2>&1; then
    echo "FAIL $bench (build, see $build/$bench/build.log)"
    failed=1
    continue
  fi
  timeout 300 "$build/$bench/obj/V${bench}_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  if grep -q "^TEST PASS" "$log" && ! grep -q "ERROR\|TEST FAIL" "$log"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench (see $log)"
    failed=1
  fi
done

exit $failed
