#!/bin/bash
# Proves a gate netlist of kasungu_ate equal to the RTL with eqcheck.
# prove.sh NETLIST WORK_DIR STAGES_DIR SEGMENTS THREADS BUDGET_S LIBERTY.. -- RTL..
set -euo pipefail

netlist=$(realpath "$1")
work=$2
stages=$(realpath "$3")
segments=$4
threads=$5
budget=$6
shift 6
liberty=()
while [ "$1" != "--" ]; do
    liberty+=("$(realpath "$1")")
    shift
done
shift
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done
here=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/passed"
mkdir -p "$work/in"
cd "$work"

# Reference and netlist both without the scan outputs, which compare only once the chains are stitched
library_words=()
for file in "${liberty[@]}"; do
    library_words+=(--lib "$file")
done
gatesyn ref --top kasungu_ate -G "SEGMENTS=$segments" "${library_words[@]}" --threads "$threads" \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v "${rtl[@]}" > ref.log 2>&1
python3 "$here/drop_ports.py" "$netlist" in/net.v kasungu_ate scan_out
cp -r "$stages" in/stages

# An x of the RTL may take any value where the findings show that the text leaves one open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
fi

quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$here/job.yaml.in" > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck ended with $status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or failed); see $work/run.log" >&2
    exit 1
fi
echo "$netlist" > passed
