#!/usr/bin/env bash
set -euo pipefail

# Arguments: work folder, netlist, synthesis stages, RTL files. scan_enable is held low. In a
# netlist with stitched chains, scan_out, which the RTL ties low, is taken off both designs;
# SCAN_CHAINS=none compares a netlist from before scan insertion with every port kept.
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
libraries=()
for vt in $FLOW_VTS; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries+=($(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | head -1))
    done
done
for macro in $MACROS; do libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib"); done

lib_flags=()
for library in "${libraries[@]}"; do lib_flags+=(--lib "$library"); done
if [ "${SCAN_CHAINS:-stitched}" = none ]; then
    TMPDIR=/tmp gatesyn ref --top "$TOP" "${lib_flags[@]}" --findings "$work/ref.findings" -o "$work/in/ref.v" "$@"
    cp "$netlist" "$work/in/net.v"
else
    TMPDIR=/tmp gatesyn ref --top "$TOP" "${lib_flags[@]}" --remove-port scan_out \
        --findings "$work/ref.findings" -o "$work/in/ref.v" "$@"
    sed -e 's/^    scan_in,$/    scan_in);/' -e '/^    scan_out);$/d' \
        -e 's/^ output \[15:0\] scan_out;$/ wire [15:0] scan_out;/' "$netlist" > "$work/in/net.v"
fi
cp -r "$stages" "$work/in/st"

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/st']
constants: {scan_enable: 0}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
