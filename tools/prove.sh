#!/bin/sh
# eqcheck of a level's stitched netlist against its RTL, with shifting held off
# usage: tools/prove.sh LEVEL NETLIST STAGES FOLDER RTL...
set -e
level=$1 netlist=$2 stages=$3 folder=$4
shift 4

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder/inputs"
folder=$(realpath "$folder")
root=$(pwd)
libs=""
for lib in $LIB_SLOW; do libs="$libs --lib $lib"; done
boxes=""
for box in $EQUIV_BLACKBOXES; do boxes="$boxes --blackbox $box"; done

# the reference and the netlist both lose the scan outputs
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out --findings "$folder/inputs/ref.findings" \
  -o "$folder/inputs/ref.v" "$@"
awk '
  header { text = text $0 "\n"; if ($0 ~ /\);/) { header = 0; gsub(/,[ \n]*scan_out\)/, ")", text); gsub(/scan_out,[ \n]*/, "", text); printf "%s", text }; next }
  /^module / { header = 1; text = $0 "\n"; if ($0 ~ /\);/) { header = 0; gsub(/,[ \n]*scan_out\)/, ")", text); gsub(/scan_out,[ \n]*/, "", text); printf "%s", text }; next }
  /^ *output .*scan_out;/ { sub(/output/, "wire") }
  { print }
' "$root/$netlist" > "$folder/inputs/net.v"
rm -rf "$folder/inputs/stages"
cp -r "$root/$stages" "$folder/inputs/stages"

{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  first=1
  for lib in $LIB_SLOW; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$EQUIV_CLOCKS]"
  echo "constants: {scan_en: 0}"
  [ -z "$EQUIV_RULES" ] || echo "$EQUIV_RULES"
  echo "hints: ['inputs/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
