#!/bin/sh
set -eu

# the checker refuses links in its path and inputs in its own folder
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$EQUIV_NETLIST" "$work/in/netlist.v"
cp -r "$EQUIV_STAGES" "$work/in/stages"

libraries=""
library_list=""
for library in $EQUIV_LIBS; do
  libraries="$libraries --lib $library"
  library_list="$library_list'$library', "
done
removed=""
for port in $EQUIV_REMOVE_PORTS; do
  removed="$removed --remove-port $port"
done

# reference from the RTL, without the ports that only layout drives
$SYNTH_EXE ref --top "$EQUIV_TOP" $libraries $removed \
  --findings "$work/in/reference.found" -o "$work/in/reference.v" $EQUIV_RTL

# An x of the reference is free by default, so the netlist must match whatever it holds. Where the
# reference itself names its x (reads past the end of an array that the pointers never reach), those may
# take any value that serves, as in synthesis.
golden_x=free
if grep -q '^x ' "$work/in/reference.found"; then
  golden_x=dont_care
  echo "reference x taken as don't care:"
  grep '^x ' "$work/in/reference.found"
fi

constants=""
for pair in $EQUIV_CONSTANTS; do
  constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $EQUIV_TOP
verilog_design2_top: $EQUIV_TOP
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {$constants}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
status=0
$EQUIV_EXE --config job.yaml || status=$?
echo "equivalence: exit $status"
exit $status
