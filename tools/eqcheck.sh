#!/usr/bin/env bash
# Equivalence of a netlist of tse with its RTL
set -euo pipefail

# Arguments: work folder, netlist, synthesis stages, top parameters, Liberty
# files, then the RTL files

work=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
parameters=$4
libraries=$(for file in $5; do realpath "$file"; done)
shift 5
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cd "$work"

# Take the hints beside the stages, where the synthesis wrote them
# A synthesis that gates register enables writes its stages again into
# hints, with a hints.lec that names the job keys the gates need. Hints that
# differ from the stages in any stage are from an earlier run and are left.
guide=$stages
hints_folder=$(dirname "$stages")/hints
if [ -d "$hints_folder" ]; then
  guide=$hints_folder
  for file in "$hints_folder"/*; do
    name=$(basename "$file")
    if [ "$name" != hints.lec ] && ! cmp -s "$file" "$stages/$name"; then
      echo "eqcheck: $name of $hints_folder differs from the stages; the stages guide the proof"
      guide=$stages
      break
    fi
  done
fi
echo "eqcheck: guided by $guide"

# Copy the libraries and the guide, so that no path runs through a link
liberty=()
for file in $libraries; do
  cp "$file" in/
  liberty+=("in/$(basename "$file")")
done
hints=in/$(basename "$guide")
cp -r "$guide" "$hints"

# Write the reference without scan_out
# The netlist is compared in func, and scan_out, which the layout wires to
# the chain ends, is taken off both sides. Array bits are named as in
# synthesis, by their place in the whole array.
echo "eqcheck: writing the reference"
gate_words=()
for word in $parameters; do
  gate_words+=(-G "$word")
done
lib_words=()
for file in "${liberty[@]}"; do
  lib_words+=(--lib "$file")
done
gatesyn ref --top tse --names flat "${lib_words[@]}" "${gate_words[@]}" --remove-port scan_out \
  --findings in/ref.found -o in/ref.v "${sources[@]}"

# Copy the netlist with scan_out turned into a plain wire
echo "eqcheck: taking scan_out off the netlist $netlist"
python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+tse\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("eqcheck: no module tse in the netlist")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s*(\[7:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text)
if count != 1:
    sys.exit("eqcheck: found %d declarations of scan_out" % count)
open(sys.argv[2], "w").write(text)
EOF

# Take the job keys that the hints ask for
# A line of this kind that is not a single key and value stops the check,
# since the job would then not be the one that the hints were written for.
hint_keys=()
hint_file=$hints/hints.lec
if [ ! -f "$hint_file" ]; then
  if [ "$guide" = "$hints_folder" ]; then
    echo "eqcheck: no hints.lec in $guide"
    exit 4
  fi
  hint_file=/dev/null
fi
while IFS= read -r line; do
  if [[ ! $line =~ ^[a-z_]+:\ [A-Za-z0-9_]+$ ]]; then
    echo "eqcheck: can't read the line '# the job needs $line' of $guide/hints.lec"
    exit 4
  fi
  echo "eqcheck: the hints ask for $line"
  hint_keys+=("$line")
done < <(sed -n 's/^# the job needs //p' "$hint_file")

# Let an x of the reference match any value where the findings ask for it
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.found; then
  golden_x=dont_care
fi
echo "eqcheck: golden_x $golden_x"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'tse'"
  echo "verilog_design2_top: 'tse'"
  echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "reset: {rst_n: 0, presetn: 0}"
  echo "reset_cycles: 8"
  echo "hints: ['$hints']"
  if (( ${#hint_keys[@]} )); then
    printf '%s\n' "${hint_keys[@]}"
  fi
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-900}"
  echo "threads: ${EQCHECK_THREADS:-2}"
} > job.yaml
cat job.yaml

# Run; only exit 0 is a pass
echo "eqcheck: running"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
  0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
  1) echo "eqcheck: FAIL, the netlist differs from the RTL (out/report.json)" ;;
  *) echo "eqcheck: FAIL, no answer (exit $status), see out/eqcheck.log" ;;
esac
exit $status
