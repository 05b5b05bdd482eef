#!/usr/bin/env bash
# Four-state runs of the bench in poppy
# Usage: tools/fourstate.sh [NETLIST] [TEST...]

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/synth/netlist.v}
shift || true
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(overrun resets)
fi
build=${BUILD:-build/simchecks/fourstate}
poppy=${POPPY:-poppy}
pdk_root=${PDK_ROOT:-/opt/pdk}
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
run_limit=${RUN_LIMIT:-300}
threads=${THREADS:-2}
design=${DESIGN_JSON:-design.json}

# Check the inputs
command -v "$poppy" > /dev/null || { echo "fourstate: $poppy not found"; exit 1; }
[ -f "$design" ] || { echo "fourstate: no $design"; exit 1; }
[ -f "$netlist" ] || { echo "fourstate: no netlist $netlist (make synth writes it)"; exit 1; }
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "fourstate: kit model $file is missing"; exit 1; }
done

# Read the sources, runs and clock from design.json, or DESIGN_JSON
mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
mapfile -t entries < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

runs=()
for want in "${tests[@]}"; do
  found=0
  for entry in "${entries[@]}"; do
    if [ "${entry%% *}" = "+test=$want" ]; then
      runs+=("$entry")
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "fourstate: design.json has no run of test $want"; exit 1; }
done

# Write the file lists: memory and cell models, then the design, then the bench
mkdir -p "$build/logs"
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  models+=("$sram/$macro.v")
done
models+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
printf '%s\n' "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/rtl.f"
printf '%s\n' "${models[@]}" "$netlist" "${bench[@]}" > "$build/netlist.f"

# Run each test on both views from X
# The kit's models are run without their specify blocks, because their timing
# checks fire on every zero-delay SRAM edge and say nothing about unknowns.
failed=0
total=0
start_all=$(date +%s.%N)
for view in rtl netlist; do
  for run in "${runs[@]}"; do
    name=$view.$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$build/logs/$name.log
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    timeout "$run_limit" "$poppy" sim -f "$build/$view.f" --top "$top" --timescale 1ns/1ps -nospecify \
      --seed 1 --threads "$threads" --build-threads "$threads" --cache "$build/cache" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e "BENCH FAIL" -e "^ERROR" -e "%Error" -e "Assertion failed" "$log"; then
      verdict=PASS
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    total=$((total + 1))
    unknown=$(grep -c -E 'X or Z|is [xz] while| [xz], tgt_valid|tgt_valid [xz]' "$log" || true)
    printf 'fourstate: %-30s %s  %6.1f s  exit %d, %d X/Z reports\n' "$name" "$verdict" "$seconds" "$status" "$unknown"
    if [ "$verdict" = FAIL ]; then
      # Show the first unknown output and the first other fault
      grep -m 1 -E 'X or Z|is [xz] while' "$log" | sed 's/^/    /' || true
      grep -E -e '^ERROR|%Error|Assertion failed|error:' "$log" | grep -v -E 'X or Z|is [xz] while' \
        | head -n 2 | sed 's/^/    /' || true
      [ "$status" -eq 124 ] && echo "    stopped after $run_limit s"
    fi
  done
done
seconds=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'fourstate: %d runs, %d failed, %.1f s\n' "$total" "$failed" "$seconds"
[ "$failed" -eq 0 ]
