#!/usr/bin/env bash
# eqcheck of a gate netlist against the RTL reference of synthesis
# Usage: tools/eqcheck/run.sh WORK_DIR REFERENCE NETLIST STAGES [scan]
set -euo pipefail

work=$1
reference=$2
netlist=$3
stages=$4
scan=${5:-}

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# resolved work folder with copies of its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"

# Scan outputs are left out of the comparison. The reference already lacks them, and in the
# netlist copy the port becomes a plain wire.
if [ "$scan" = scan ]; then
  python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
  constants="constants: {scan_en: 0}"
else
  cp "$netlist" "$work/in/netlist.v"
  constants=""
fi

libraries=$(printf "'%s', " $SLOW_LIBERTY)
libraries=${libraries%, }

# Several clocks, so the glitch and crossing rule is off; the sign-off crossing check covers it.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'minium_dbe'
verilog_design2_top: 'minium_dbe'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'cfg_clk', 'lane_rclk0', 'lane_rclk1', 'lane_rclk2', 'lane_rclk3', 'test_clk']
control_rule: off
hints: ['in/stages']
budget_wall_s: 900
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
YAML

cd "$work"
eqcheck --config job.yaml
