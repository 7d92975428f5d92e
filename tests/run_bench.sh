#!/bin/sh
# Testbench runs in Verilator

cd "$(dirname "$0")/.." || exit 1
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Read sources and runs from design.json, or fall back to the folders
if [ -f design.json ]; then
  python3 - > "$build/sources.txt" <<'EOF' || exit 1
import json
design = json.load(open("design.json"))
bench = design["bench"]
for path in design["files"] + bench["files"]:
    print("file " + path)
for path in (design.get("inc") or []) + (bench.get("inc") or []):
    print("inc " + path)
for entry in bench["plusargs"]:
    print("run " + entry)
EOF
else
  {
    for path in rtl/*.v tests/models/*.v tests/tb_pkg.sv tests/tb_prim_setup.sv tests/tb_ring_agent.sv tests/dmt_tb.sv; do
      echo "file $path"
    done
    for entry in workload mixed stitch errors stress "stress +seed=2" core_reset ring_reset ring_traffic reset_races special \
        credits; do
      echo "run +test=$entry"
    done
  } > "$build/sources.txt"
fi
files=$(sed -n 's/^file //p' "$build/sources.txt")
includes=$(sed -n 's/^inc /-I/p' "$build/sources.txt")

echo "building the testbench in $build"
start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module dmt_tb \
    -Mdir "$build/obj" -o sim $includes $files > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Pick the runs
if [ $# -gt 0 ]; then
  : > "$build/runs.txt"
  for entry in "$@"; do
    case "$entry" in
      +*) echo "$entry" >> "$build/runs.txt" ;;
      *) echo "+test=$entry" >> "$build/runs.txt" ;;
    esac
  done
else
  sed -n 's/^run //p' "$build/sources.txt" > "$build/runs.txt"
fi

passed=0
failed=0
total_ms=0
while IFS= read -r entry; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  echo "run $name"
  begin=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/sim" $entry +period_ns=0.943 > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  grep '^FIGURE' "$log"
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$(( passed + 1 ))
    echo "  passed in $ms ms"
  else
    failed=$(( failed + 1 ))
    grep 'BENCH FAIL\|%Error\|Assertion failed' "$log" | head -5
    echo "  FAILED in $ms ms (exit $status), see $log"
  fi
done < "$build/runs.txt"

echo "$passed passed, $failed failed, $total_ms ms of simulation"
if [ $(( passed + failed )) -eq 0 ]; then
  echo "no run was made"
  exit 1
fi
[ $failed -eq 0 ]
