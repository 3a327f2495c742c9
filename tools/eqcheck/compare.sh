#!/bin/bash
# Compares two gate netlists of kasungu_ate register by register with eqcheck and lists the points left open.
# compare.sh GOLDEN CANDIDATE WORK_DIR THREADS BUDGET_S LIBERTY..
set -euo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
threads=$4
budget=$5
shift 5
liberty=()
for file in "$@"; do
    liberty+=("$(realpath "$file")")
done

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/points.txt"
mkdir -p "$work/in"
cd "$work"
cp "$golden" in/golden.v
cp "$candidate" in/candidate.v

# Registers pair by name, and one sweep names every point that it cannot prove
quoted=$(printf "'%s', " "${liberty[@]}")
cat > job.yaml <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'kasungu_ate'
verilog_design2_top: 'kasungu_ate'
liberty_files: [${quoted%, }]
registers: paired
search: points
clock: ['pix_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
max_reported_differences: 100000
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 1 run.log

# points.txt: one point a line, "differs" or "undecided", the register or port, and its pin.
# Only a full answer is written: exit 0, or exit 2 for points left and for nothing else.
python3 - "$status" <<'EOF'
import json
import re
import sys

status = int(sys.argv[1])
try:
    with open('report.json') as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f'compare.sh: eqcheck ended with {status} and no report: {error}')

for design in report.get('designs', []):
    points = design.get('compare_points', {})
    unmatched = {key: points.get(key, 0) for key in ('one_sided', 'open', 'broken')}
    unmatched['skipped'] = sum(points.get('skipped', {}).values())
    unmatched['one_sided_inputs'] = design.get('free_variables', {}).get('one_sided', 0)
    if any(unmatched.values()):
        sys.exit(f"compare.sh: the {design.get('role')} netlist has points that were not compared: {unmatched}")

reasons = report.get('reasons', [])
if status == 0 and report.get('verdict') == 'EQUIVALENT':
    objects = []
elif status == 2 and reasons and all(reason.get('code') == 'points-left' for reason in reasons):
    objects = [item for reason in reasons for item in reason.get('objects', [])]
else:
    sys.exit(f"compare.sh: eqcheck ended with {status}: {report.get('why', 'no reason given')}")

lines = []
for item in objects:
    state, _, point = item.partition(' ')
    name, colon, pin = point.rpartition(':')
    if not colon:
        name, pin = point, 'port'
    name = re.sub(r'\$_\w+_$', '', name)
    lines.append(f"{'differs' if state == 'differs' else 'undecided'} {name} {pin}\n")
with open('points.txt', 'w') as file:
    file.writelines(lines)
print(f'{len(lines)} points not proved equal')
EOF
