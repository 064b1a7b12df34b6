#!/bin/bash
# usage: scripts/activity.sh WORK_DIR [-C CHECKOUT] [-p PLUSARGS]
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/activity.sh WORK_DIR [-C CHECKOUT] [-p PLUSARGS]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
work=$1
shift
plusargs="+test=workload"
while getopts "C:p:" option; do
  case $option in
    C) root=$(cd "$OPTARG" && pwd) ;;
    p) plusargs=$OPTARG ;;
    *) echo "activity: unknown option"; exit 2 ;;
  esac
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

design=designs/hpxl_top.json
counters=$here/activity_counters.sv
for file in "$design" "$counters"; do
  test -f "$file" || { echo "activity: no $file"; exit 1; }
done

# sources as sign-off builds the bench, with the project's cell and register
# file models
bench_top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")
design_files=$(jq -r '.files[]' "$design")
bench_files=$(jq -r '.bench.files[]' "$design")
models=$(ls sim/*.v)
for file in $design_files $bench_files $models; do
  test -f "$file" || { echo "activity: no $file"; exit 1; }
done

# Clock gate wrappers that not every revision has are bound only where the
# sources define them.
binds=$work/activity_binds.sv
: > "$binds"
for wrapper in hpxl_rf_cg; do
  if grep -q "^module $wrapper\b" $design_files; then
    echo "bind $wrapper activity_gate_counter #(.WRAPPER(\"$wrapper\")) u_activity (.clk(clk), .en(en), .test_en(test_en));" >> "$binds"
  fi
done
bound=$(cat "$counters" "$binds" | awk '$1 == "bind" {print $2}' | sort -u)

echo "activity: checkout $root"
echo "activity: design $design, bench top $bench_top, models $(echo $models)"
echo "activity: counters bound into $(echo $bound)"

verilator --binary --timing -j 2 --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module "$bench_top" -o bench -Irtl -Itb -Imodel \
  $design_files $models $bench_files "$counters" "$binds" > "$work/build.log" 2>&1 || {
  tail -n 30 "$work/build.log"
  echo "activity: the bench did not build, log in $work/build.log"
  exit 1
}

run_log=$work/run.log
status=0
"$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$run_log" 2>&1 || status=$?
echo "activity: ran $plusargs +period_ns=$period from $root, exit status $status, log in $run_log"

python3 - "$run_log" "$status" $bound <<'EOF'
import re
import sys

log, status, bound = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
lines = open(log).read().splitlines()
faults = []

# bench verdict: the last line of the bench's own output
own = [line for line in lines if not line.startswith(("ACTIVITY ", "- "))]
if status != 0:
    faults.append(f"the bench exited with status {status}")
if any("BENCH FAIL" in line or "%Error" in line for line in lines):
    faults.append("the bench reported a failure")
if not own or own[-1].strip() != "BENCH PASS":
    faults.append("the bench did not end with BENCH PASS")

# counter lines
start_re = re.compile(r"^ACTIVITY start (\w+) (\S+)\.u_activity$")
count_re = re.compile(r"^ACTIVITY count (\w+) (\S+)\.u_activity (write|read|gate) (\d+) (\d+)$")
started = {}
rows = {}
for line in lines:
    if not line.startswith("ACTIVITY"):
        continue
    match = start_re.match(line)
    if match:
        started[match.group(2)] = match.group(1)
        continue
    match = count_re.match(line)
    if not match:
        faults.append(f"unparsed line: {line}")
        continue
    wrapper, path, port, active, total = match.groups()
    if (path, port) in rows:
        faults.append(f"{path} {port} printed twice")
    rows[(path, port)] = (wrapper, int(active), int(total))

for path, wrapper in started.items():
    ports = ["gate"] if wrapper.endswith("_cg") else ["write", "read"]
    for port in ports:
        if (path, port) not in rows:
            faults.append(f"{wrapper} {path} printed no {port} count")
for (path, port), (wrapper, active, total) in rows.items():
    if path not in started:
        faults.append(f"{wrapper} {path} {port} has no start line")
    if total == 0:
        faults.append(f"{path} saw no clock edge")
for wrapper in bound:
    if wrapper not in started.values():
        faults.append(f"bound module {wrapper} printed nothing")

# table relative to the bench top
def name(path):
    return path.split(".", 1)[1] if "." in path else path

def share(active, total):
    return 100.0 * active / total if total else 0.0

print(f"activity: {log}")
print(f"{'instance':<52} {'port':<6} {'active':>8} {'edges':>8} {'share %':>8}")
order = {"write": 0, "read": 1, "gate": 2}
for (path, port) in sorted(rows, key=lambda key: (rows[key][0], key[0], order[key[1]])):
    wrapper, active, total = rows[(path, port)]
    print(f"{name(path):<52} {port:<6} {active:>8} {total:>8} {share(active, total):>8.1f}")

print()
print(f"{'wrapper':<16} {'port':<6} {'count':>5} {'active':>9} {'edges':>9} {'share %':>8}")
groups = {}
for (path, port), (wrapper, active, total) in rows.items():
    group = groups.setdefault((wrapper, port), [0, 0, 0])
    group[0] += 1
    group[1] += active
    group[2] += total
for (wrapper, port) in sorted(groups, key=lambda key: (key[0], order[key[1]])):
    count, active, total = groups[(wrapper, port)]
    print(f"{wrapper:<16} {port:<6} {count:>5} {active:>9} {total:>9} {share(active, total):>8.1f}")

for fault in faults:
    print(f"activity: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"activity: {len(rows)} counts from {len(started)} counters, bench passed")
EOF
