#!/usr/bin/env bash
# Reset testbench in poppy
# Usage: tools/reset_bench.sh [TEST...]

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/simchecks/reset}
poppy=${POPPY:-poppy}
threads=${THREADS:-2}
run_limit=${RUN_LIMIT:-120}
pdk_root=${PDK_ROOT:-/opt/pdk}
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
config=signoff/tse_common.toml

# Check the inputs
command -v "$poppy" > /dev/null || { echo "reset-bench: $poppy not found"; exit 1; }
for file in "$config" design.json "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "reset-bench: $file is missing"; exit 1; }
done

# Read the testbench and its runs from the sign-off configuration
mapfile -t entry < <(python3 - "$config" <<'EOF'
import sys
import tomllib

benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", [])
if len(benches) != 1:
    sys.exit(f"reset-bench: {sys.argv[1]} has {len(benches)} extra benches, not 1")
bench = benches[0]
print(bench["top"])
print(" ".join(bench["files"]))
for run in bench["plusargs"]:
    print(run)
EOF
)
[ ${#entry[@]} -ge 3 ] || { echo "reset-bench: no runs found in $config"; exit 1; }
top=${entry[0]}
read -r -a bench <<< "${entry[1]}"
runs=("${entry[@]:2}")
if [ $# -gt 0 ]; then
  picked=()
  for want in "$@"; do
    for run in "${runs[@]}"; do
      [ "${run%% *}" = "+test=$want" ] && picked+=("$run")
    done
  done
  [ ${#picked[@]} -eq $# ] || { echo "reset-bench: not every test of '$*' is a run of $top"; exit 1; }
  runs=("${picked[@]}")
fi
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Write the file list: memory and cell models, the design, the testbench
mkdir -p "$build/logs"
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    echo "$sram/$macro.v"
  done
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  printf '%s\n' "${rtl[@]}" "${bench[@]}"
} > "$build/files.f"

# Run each test from registers at 0, as the sign-off's build does, and from X
failed=0
total=0
for start in zero x; do
  start_option=()
  [ "$start" = zero ] && start_option=(--x-initial 0)
  for run in "${runs[@]}"; do
    name=$start.$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$build/logs/$name.log
    status=0
    # shellcheck disable=SC2086
    timeout "$run_limit" "$poppy" sim -f "$build/files.f" --top "$top" --timescale 1ns/1ps -nospecify \
      --seed 1 --threads "$threads" --build-threads "$threads" --cache "$build/cache" "${start_option[@]}" \
      $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e "BENCH FAIL" -e "^ERROR" -e "%Error" -e "Assertion failed" "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    total=$((total + 1))
    echo "reset-bench: $name $verdict, exit $status"
    if [ "$verdict" = FAIL ]; then
      grep -m 2 -E -e '^ERROR|%Error|Assertion failed|error:' "$log" | sed 's/^/    /' || true
      [ "$status" -eq 124 ] && echo "    stopped after $run_limit s"
    fi
    grep -E "changed the next angle beat|presetn pulses with" "$log" | sed 's/^/    /' || true
  done
done
echo "reset-bench: $total runs, $failed failed"
[ "$failed" -eq 0 ]
