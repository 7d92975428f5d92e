#!/bin/sh
# Testbench runs in Poppy

cd "$(dirname "$0")/.." || exit 1
build=${BENCH_SIM_BUILD:-build/bench/poppy}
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
sed -n 's/^file //p' "$build/sources.txt" > "$build/files.f"

# Put copies in place of named sources (BENCH_SIM_SWAP="rtl/a.v=build/copy/a.v ...")
for swap in ${BENCH_SIM_SWAP:-}; do
  original=${swap%%=*}
  copy=${swap#*=}
  if ! grep -qx "$original" "$build/files.f" || [ ! -f "$copy" ]; then
    echo "cannot put $copy in place of $original"
    exit 1
  fi
  sed -i "s#^$original\$#$copy#" "$build/files.f"
  echo "$original replaced by $copy"
done
sed -n 's/^inc /-I /p' "$build/sources.txt" >> "$build/files.f"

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
while IFS= read -r entry; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  echo "run $name"
  begin=$(date +%s)
  # shellcheck disable=SC2086
  timeout 1800 poppy sim -f "$build/files.f" --top dmt_tb --timescale 1ns/1ps --threads 4 \
    --cache "$build/cache" ${BENCH_SIM_OPTIONS:-} $entry +period_ns=0.943 > "$log" 2>&1 < /dev/null
  status=$?
  grep '^FIGURE' "$log"
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$(( passed + 1 ))
    echo "  passed in $(( $(date +%s) - begin )) s"
  else
    failed=$(( failed + 1 ))
    grep 'BENCH FAIL\|rror' "$log" | head -5
    echo "  FAILED (exit $status), see $log"
  fi
done < "$build/runs.txt"

echo "$passed passed, $failed failed"
if [ $(( passed + failed )) -eq 0 ]; then
  echo "no run was made"
  exit 1
fi
[ $failed -eq 0 ]
