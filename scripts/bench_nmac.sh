#!/usr/bin/env bash
# Bench runs at other lane counts
# Usage: SIMULATOR="COMMAND" scripts/bench_nmac.sh [N_MAC...]

set -euo pipefail
cd "$(dirname "$0")/.."

counts=("$@")
if [ ${#counts[@]} -eq 0 ]; then
  counts=(1 3)
fi
build=${BUILD:-build/simchecks/nmac}
pdk_root=${PDK_ROOT:-/opt/pdk}
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
run_limit=${RUN_LIMIT:-300}
configs=tests/nmac/tse_nmac.sv

# Check the inputs
if [ -z "${SIMULATOR:-}" ]; then
  echo "nmac: SIMULATOR is not set (the make target sets it)"
  exit 1
fi
read -r -a simulator <<< "$SIMULATOR"
command -v "${simulator[0]}" > /dev/null || { echo "nmac: ${simulator[0]} not found"; exit 1; }
for file in "$configs" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "nmac: $file is missing"; exit 1; }
done

# Sources and clock from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# List each run with its case and replica length
# The case comes from the bench's test task, the length from the largest
# REPLICA_LEN that the case's program writes.
mapfile -t runs < <(python3 - "${bench[0]}" <<'EOF'
import json
import re
import sys

source = open(sys.argv[1]).read()
cases = dict(re.findall(r'task automatic test_(\w+)\(\);.*?load_case\("(\w+)"\)', source, re.S))
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    test = entry.split()[0].removeprefix("+test=")
    case = cases.get(test)
    length = -1
    if case:
        for line in open(f"tests/cases/{case}/program.hex"):
            line = line.strip()
            if line and not line.startswith("//"):
                word = int(line, 16)
                if word >> 136 == 0 and (word >> 32) & 0xFFFF == 0x0008:
                    length = max(length, word & 0x1FF)
    print(f"{entry}\t{case or '-'}\t{length}")
EOF
)
[ ${#runs[@]} -gt 0 ] || { echo "nmac: no runs found"; exit 1; }

# Write the file list: models, design, bench and the configurations
mkdir -p "$build/logs"
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
    echo "$sram/$macro.v"
  done
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  printf '%s\n' "${rtl[@]}" "${bench[@]}" "$configs"
} > "$build/files.f"

# Run every case that fits the longest replica of each build
failed=0
total=0
summary=()
start_all=$(date +%s.%N)
for count in "${counts[@]}"; do
  config=${top/_tb/_nmac}$count
  grep -q "^config $config;" "$configs" || { echo "nmac: $configs has no configuration $config"; exit 1; }
  longest=$((112 * count))
  echo "nmac: N_MAC = $count, replica up to $longest taps, configuration $config"
  passed=()
  failing=()
  skipped=()
  for line in "${runs[@]}"; do
    IFS=$'\t' read -r run case length <<< "$line"
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    if [ "$length" -lt 0 ]; then
      echo "nmac: no replica length found for $name (case $case)"
      failing+=("$name")
      failed=$((failed + 1))
      continue
    fi
    if [ "$length" -gt "$longest" ]; then
      printf 'nmac: %-28s skipped, case %s has L = %d\n' "$name" "$case" "$length"
      skipped+=("$name")
      continue
    fi
    log=$build/logs/nmac$count.$name.log
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    timeout "$run_limit" "${simulator[@]}" -f "$build/files.f" --top "$config" $run "+n_mac=$count" \
      "+period_ns=$period" > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
      verdict=PASS
      passed+=("$name")
    else
      verdict=FAIL
      failing+=("$name")
      failed=$((failed + 1))
    fi
    total=$((total + 1))
    printf 'nmac: %-28s %s  %6.1f s  case %s, L = %d\n' "$name" "$verdict" "$seconds" "$case" "$length"
    if [ "$verdict" = FAIL ]; then
      grep -m 3 -e "^ERROR" -e "%Error" -e "Assertion failed" "$log" | sed 's/^/    /' || true
      [ "$status" -eq 124 ] && echo "    stopped after $run_limit s"
    fi
    grep -e "^FIGURE" "$log" | sed 's/^/    /' || true
  done
  summary+=("N_MAC = $count: ${#passed[@]} passed, ${#failing[@]} failed (${failing[*]:-none}), ${#skipped[@]} skipped (${skipped[*]:-none})")
done

seconds=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'nmac: %s\n' "${summary[@]}"
printf 'nmac: %d runs, %d failed, %.1f s\n' "$total" "$failed" "$seconds"
[ "$failed" -eq 0 ]
