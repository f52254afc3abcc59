#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${TB_OUT:-build/tb}
RTL=${TB_RTL:-rtl}
CASES=${TB_CASES:-tests/cases}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RUNS=("$@")
if [[ ${#RUNS[@]} -eq 0 ]]; then
  for file in "$CASES"/*.mem; do RUNS+=("$(basename "$file" .mem)"); done
fi

# FILE LIST, ALSO FOR OTHER SIMULATORS
mkdir -p "$OUT"
{
  echo "-DFUNCTIONAL"
  echo "$RTL/trf_pkg.sv"
  ls "$RTL"/*.sv | grep -v '/trf_pkg.sv$' | sort
  echo tb/models/sg13g2_slgcp_1.sv
  echo "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAM_MODELS/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo tb/tb_trf.sv
} > "$OUT/files.f"

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_trf -f "$OUT/files.f" \
  -Mdir "$OUT/obj" -j 4 > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

# RUNS
status=0
total=0
for run in "${RUNS[@]}"; do
  start=$(date +%s.%N)
  "$OUT/obj/Vtb_trf" "+test=$run" "+cases=$CASES" +period_ns=7.14 > "$OUT/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' -e 'Verilog \$stop' -e '^Aborting' "$OUT/$run.log" | tail -1)
  printf '%-12s %6.2f s  %s\n' "$run" "$seconds" "$last"
  [[ $last == "BENCH PASS" ]] || status=1
done
printf 'total %.2f s\n' "$total"
exit $status
