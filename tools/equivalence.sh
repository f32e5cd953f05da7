#!/bin/bash
# Equivalence of the placed netlist with the RTL

# Arguments: placed netlist, work folder, thread count, stages of
# synthesis, RTL files; SYNTH_TOP and SYNTH_DEFINES give the product's top
# module and defines
set -euo pipefail
netlist=$(realpath "$1")
work=$2
threads=$3
stages=$(realpath "$4")
shift 4
rtl=("$@")
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
top=${SYNTH_TOP:-wasp_sse}
define_args=()
for name in ${SYNTH_DEFINES:-}; do
    define_args+=(-D "$name")
done

# The checker refuses paths through links, so work in the real folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/log.txt"
mkdir -p "$work/in"

# Slow-corner libraries of every cell the netlist may hold
libs=()
for group in INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120; do
    gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
    libs+=("$work/in/$group.lib")
done
libs+=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib_dir/fakeram7_2048x39.lib" "$lib_dir/fakeram7_256x256.lib")

# Reference without the scan outputs, which the RTL ties low
echo "writing the reference of the RTL"
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
(cd "$root" && gatesyn ref --top "$top" "${define_args[@]}" "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}")

# Netlist without the scan outputs, and the stages of synthesis as hints
echo "copying the netlist without scan_out"
python3 "$root/tools/remove_output.py" "$netlist" "$top" scan_out "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Job
lib_list=$(printf "'in/%s', " $(cd "$work/in" && ls *.lib))
lib_list="$lib_list'$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib', '$lib_dir/fakeram7_2048x39.lib', '$lib_dir/fakeram7_256x256.lib'"
sed -e "s#LIBERTY_FILES#$lib_list#" -e "s#THREADS#$threads#" -e "s#TOP_MODULE#$top#" "$root/tools/equivalence.yaml" > "$work/job.yaml"

echo "proving the placed netlist equal to the RTL, scan_en held low"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
tail -5 log.txt || true
if [ $status -ne 0 ]; then
    echo "equivalence not proved (exit $status)"
    exit 1
fi
echo "equivalence proved"
