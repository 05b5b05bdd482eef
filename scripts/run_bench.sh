#!/usr/bin/env bash
# Testbench runs in Verilator

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/bench}
jobs=${JOBS:-2}
pdk_root=${PDK_ROOT:-/opt/pdk}
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# A build at -O0 takes seconds instead of minutes, and runs about ten times slower
opt_flags=()
if [ -n "${OPT:-}" ]; then
  opt_flags=(-MAKEFLAGS "OPT_FAST=$OPT OPT_SLOW=$OPT OPT_GLOBAL=$OPT")
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Collect sources from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Pick runs by plusargs or test name
if [ $# -gt 0 ]; then
  picked=()
  for want in "$@"; do
    for run in "${runs[@]}"; do
      if [ "$run" = "$want" ] || [ "${run%% *}" = "+test=$want" ]; then
        picked+=("$run")
      fi
    done
  done
  runs=("${picked[@]}")
fi

# Build with the kit's memory and cell models
mkdir -p "$build/logs"
echo "bench: building $top"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module "$top" --Mdir "$build/obj" -o "$top" "${opt_flags[@]}" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "${rtl[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1 || {
  tail -30 "$build/logs/build.log"
  echo "bench: build failed"
  exit 1
}

# Run each entry from the project's root
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing report follows the bench's verdict
  last=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'bench: %-28s %s  %6.1f s\n' "$name" "$verdict" "$seconds"
  grep -e "^FIGURE" "$log" || true
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: %d runs, %d failed, %.1f s\n' "${#runs[@]}" "$failed" "$seconds"
[ "$failed" -eq 0 ]
