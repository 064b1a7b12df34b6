#!/bin/bash
# usage: scripts/reset_xcheck.sh WORK_DIR [-n TOP_NETLIST] [-p PART_NETLIST] [-r RTL_FILE=REPLACEMENT]...
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
top_netlist=""
part_netlist=""
declare -A replace=()
while getopts "n:p:r:" option; do
  case $option in
    n) top_netlist=$OPTARG ;;
    p) part_netlist=$OPTARG ;;
    r) replace[${OPTARG%%=*}]=${OPTARG#*=} ;;
    *) echo "reset_xcheck: unknown option"; exit 2 ;;
  esac
done

mkdir -p "$work"
cd "$root"

# a level without a netlist is simulated from its RTL, and the top's RTL is its
# design's files less the partition's own units, as in the top's flow
sources=rtl/hpxl_pkg.sv
if [ -z "$part_netlist" ]; then
  sources+=" $(jq -r '.files[]' designs/hpxl_part.json)"
fi
if [ -z "$top_netlist" ]; then
  sources+=" $(jq -r '.files[]' designs/hpxl_top.json | grep -v '^rtl/\(part_.*\|hpxl_part\|hpxl_rf_.*\)\.sv$')"
fi
sources=$(echo $sources | tr ' ' '\n' | awk '!seen[$0]++')

if [ -n "$top_netlist$part_netlist" ]; then
  for file in $top_netlist $part_netlist; do
    test -f "$file" || { echo "reset_xcheck: no netlist $file"; exit 1; }
  done
  scripts/cell_models.sh "$work/asap7_cells.v"
  sources+=" $top_netlist $part_netlist $work/asap7_cells.v"
fi

files=()
for file in $sources; do
  if [ -n "${replace[$file]+set}" ]; then
    cmp -s "$file" "${replace[$file]}" && { echo "reset_xcheck: ${replace[$file]} does not differ from $file"; exit 1; }
    files+=("${replace[$file]}")
    unset "replace[$file]"
  else
    files+=("$file")
  fi
done
if [ ${#replace[@]} -gt 0 ]; then
  echo "reset_xcheck: ${!replace[*]} not among the sources of this run"
  exit 1
fi

iverilog -g2012 -s hpxl_reset_tb -o "$work/reset_tb.vvp" \
  "${files[@]}" sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v \
  sim/ICGx1_ASAP7_75t_L.v sim/ICGx8DC_ASAP7_75t_L.v tb/hpxl_reset_tb.sv > "$work/compile.log" 2>&1 || {
  grep -v "sorry: constant selects\|cannot be synthesized" "$work/compile.log"
  echo "XCHECK FAIL: the simulation did not compile"
  exit 1
}

start=$SECONDS
vvp -n "$work/reset_tb.vvp" > "$work/sim.log" 2>&1 || true
grep "^XCHECK" "$work/sim.log" || true
echo "reset_xcheck: $((SECONDS - start)) s of simulation, log in $work/sim.log"

verdict=$(grep "^XCHECK \(PASS\|FAIL\)" "$work/sim.log" | tail -n 1)
case $verdict in
  "XCHECK PASS"*) grep -q "^XCHECK FAIL" "$work/sim.log" || exit 0 ;;
  "") tail -n 5 "$work/sim.log"; echo "XCHECK FAIL: the simulation ended without a verdict" ;;
esac
exit 1
