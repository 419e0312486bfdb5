#!/bin/bash
set -euo pipefail

definition=${EQCHECK_DEF:?}
hints=${EQCHECK_HINTS:-}
lib_dir=${LIB_DIR:-build/lib}
wall=${EQCHECK_WALL_S:-1800}
threads=${EQCHECK_THREADS:-8}
started=$SECONDS

# WORK FOLDER
# The checker takes no path through a symbolic link and no input in the
# folder it runs in, so it runs in the real folder with its inputs below.
mkdir -p "${EQCHECK_DIR:?}"
work=$(realpath "$EQCHECK_DIR")
rm -rf "$work/in" "$work/job.yaml" "$work/run.log" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"

# The reference is built from aqe_top's own default size.
if ! grep -q "parameter int NUM_BANKS = ${NUM_BANKS:-4}\$" rtl/aqe_top.sv; then
  echo "FAIL eqcheck: NUM_BANKS=${NUM_BANKS:-4} is not aqe_top's default, which the reference takes"
  exit 1
fi
[ -f "$definition" ] || { echo "FAIL eqcheck: no layout $definition"; exit 1; }

# NETLIST WITHOUT SCAN OUTPUTS
DEF_FILE=$(realpath "$definition") NETLIST_FILE="$work/in/netlist_scan.v" \
  openroad -no_init -exit -threads 4 scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -5 "$work/netlist.log"; echo "FAIL eqcheck: no netlist from $definition"; exit 1; }
python3 scripts/remove_ports.py "$work/in/netlist_scan.v" "$work/in/netlist.v" scan_out
rm "$work/in/netlist_scan.v"

# A fault for the check's own test: the buffer in front of cmd_credit becomes an inverter.
if [ -n "${EQCHECK_FAULT:-}" ]; then
  cp "$work/in/netlist.v" "$work/netlist_good.v"
  perl -0pi -e 's/\bBUFx\d+f?_ASAP7_75t_(\w+)(\s+\S+\s*\([^;]*?\.Y\(cmd_credit\)\))/INVx2_ASAP7_75t_$1$2/' "$work/in/netlist.v"
  if cmp -s "$work/netlist_good.v" "$work/in/netlist.v"; then
    echo "FAIL eqcheck: no buffer drives cmd_credit, so the fault was not placed"
    exit 1
  fi
  rm "$work/netlist_good.v"
  echo "eqcheck: fault placed, the driver of cmd_credit inverts"
fi

# LIBRARIES
libraries=()
for library in "$lib_dir"/asap7sc7p5t_*_SS_nldm_*.lib; do
  [ -f "$library" ] || { echo "FAIL eqcheck: no restricted libraries in $lib_dir"; exit 1; }
  libraries+=("$(realpath "$library")")
done
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
[ -f "$lib_dir/fakeram_256x64.lib" ] && macro_lib=$lib_dir/fakeram_256x64.lib
libraries+=("$(realpath "$macro_lib")")

# REFERENCE
mapfile -t sources < <(sed -e 's#//.*##' -e '/^\s*$/d' rtl/files.f)
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top aqe_top "${library_options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 \
  || { tail -5 "$work/reference.log"; echo "FAIL eqcheck: no reference"; exit 1; }

# HINTS
# The stages of the synthesis that made the netlist guide the search. Where
# synthesis kept none, the same synthesis runs again with stages, which
# leaves the netlist as it was.
if [ -z "$hints" ] || [ ! -f "$hints/hints.lec" ]; then
  echo "eqcheck: no stages beside the synthesized netlist; synthesizing again with stages"
  gatesyn tools/synth.tcl NUM_BANKS="${NUM_BANKS:-4}" SYNTH_DIR="$work/synth" LIB_DIR="$lib_dir" \
    "VT_LIST=${SYNTH_VT:-LVT RVT SLVT}" SDC="${SYNTH_SDC:-constraints/aqe_func.sdc}" \
    FILE_LIST="${SYNTH_FILES:-rtl/files.f}" THREADS="$threads" EFFORT="${SYNTH_EFFORT:-high}" STAGES=1 \
    > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; echo "FAIL eqcheck: synthesis for hints"; exit 1; }
  hints=$work/synth/stages
  if [ -n "${SYNTH_NETLIST:-}" ] && ! cmp -s "$work/synth/aqe_top.v" "$SYNTH_NETLIST"; then
    echo "eqcheck: note: synthesis of the present sources differs from $SYNTH_NETLIST, which the layout came from"
  fi
fi
cp -r "$hints" "$work/in/stages"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'aqe_top'"
  echo "verilog_design2_top: 'aqe_top'"
  printf "liberty_files: ["
  separator=""
  for library in "${libraries[@]}"; do
    printf "%s'%s'" "$separator" "$library"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'host_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof: 2 is no answer, which a real fault can also give.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log | tail -1
echo "eqcheck: $definition against rtl/files.f, exit $status, $((SECONDS - started)) s"
exit $status
