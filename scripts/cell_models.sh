#!/bin/bash
# usage: scripts/cell_models.sh OUTPUT
#
# The clock gates have a state table, which read_liberty does not take, so they
# are left out here and modelled in sim/ICGx1_ASAP7_75t_L.v and
# sim/ICGx8DC_ASAP7_75t_L.v.
set -euo pipefail

out=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
  for group in SIMPLE AO OA INVBUF SEQ; do
    file=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* | head -1)
    test -f "$file" || { echo "cell_models: no $group $vt Liberty in $lib_dir"; exit 1; }
    libs+=("$file")
  done
done

script=""
for file in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done

mkdir -p "$(dirname "$out")"
yosys -q -l "$out.log" -p "$script write_verilog -noattr $out.tmp"
mv "$out.tmp" "$out"
echo "cell_models: $(grep -c '^module' "$out") cells from ${#libs[@]} Liberty files in $out"
