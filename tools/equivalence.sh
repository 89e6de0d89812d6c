#!/bin/sh
set -e

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the real build folder with its inputs one level down.
rm -rf "$WORK"
mkdir -p "$WORK/in"
cp "$NETLIST" "$WORK/in/net.v"
cp -r "$STAGES" "$WORK/in/stages"

# OUTPUTS LEFT OUT
# Each output named in REMOVED leaves the netlist copy's port list and stays a wire, and
# the reference is written without it.
remove_args=""
for port in $REMOVED; do
    remove_args="$remove_args --remove-port $port"
    python3 - "$WORK/in/net.v" "$TOP" "$port" <<'PYTHON'
import re, sys
path, top, port = sys.argv[1:]
text = open(path).read()
# The synthesized netlist writes "module top(", the layout's "module top (".
match = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, flags=re.M)
if not match:
    sys.exit(f"module {top} not found in the netlist")
start, body = match.start(), match.end()
end = text.index(");", body)
names = [name.strip() for name in text[body:end].split(",")]
if port not in names:
    sys.exit(f"port {port} not in the port list of {top}")
names = [name for name in names if name != port]
header = f"module {top} (" + ",\n    ".join(names)
text = text[:start] + header + text[end:]
text, count = re.subn(rf"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"output {port} not found in the netlist of {top}")
open(path, "w").write(text)
PYTHON
done

# REFERENCE
lib_args=""
for lib in $LIBERTY; do lib_args="$lib_args --lib $lib"; done
box_args=""
for box in $BLACKBOXES; do box_args="$box_args --blackbox $box"; done
list_args=""
for list in $FILELISTS; do list_args="$list_args -f $list"; done

$SYNTH_EXE ref --top "$TOP" $lib_args $box_args $remove_args --threads "$THREADS" \
    -o "$WORK/in/ref.v" --findings "$WORK/in/ref.findings" $list_args \
    > "$WORK/ref.log" 2>&1 || { tail -20 "$WORK/ref.log"; exit 1; }

# JOB
# An x or undriven net in the RTL lets any value of the netlist pass there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$WORK/in/ref.findings"; then
    golden_x=dont_care
fi

libs=$(printf "'%s', " $LIBERTY | sed 's/, $//')
clocks=$(printf "'%s', " $CLOCKS | sed 's/, $//')
cat > "$WORK/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: equivalence.log
EOF

# PROOF
cd "$WORK"
status=0
$EQUIV_EXE --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $TOP: exit $status, not proved"
    exit 1
fi
echo "equivalence of $TOP: proved"
