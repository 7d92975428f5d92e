#!/bin/bash
# Proofs of unreached branches

set -u
cd "$(dirname "$0")/.."
out=${PROOF_BUILD:-build/formal}
rtl=${PROOF_RTL:-rtl}
cpus=${PROOF_CPUS:-0-14}
mkdir -p "$out"
status=0

# build the flat model of a source folder
model() {
  local folder=$1 target=$2
  echo "proofs: reading $folder into $target"
  taskset -c "$cpus" yosys -q -l "$target.log" -p "read_slang formal/cells.v $(ls "$folder"/*.v | tr '\n' ' ') --top dmt --ignore-assertions; script formal/prep.ys; write_rtlil $target" < /dev/null > /dev/null || {
    echo "proofs: FAIL reading $folder"
    exit 1
  }
}

# run one proof on a model and print its verdict
prove() {
  local name=$1 flat=$2 run=$3 label=$4
  local start=$(date +%s)
  python3 formal/ungate.py "$flat" "$run.il" "formal/$name.sv" > "$run.ungate.log" || return 2
  sed "s|build/formal/$name.il|$run.il|" "formal/$name.sby" > "$run.sby"
  timeout 3600 taskset -c "$cpus" sby -f "$run.sby" prove -d "$run" < /dev/null > "$run.log" 2>&1
  local verdict=$(grep -o "DONE ([A-Z]*" "$run.log" | tail -1 | cut -c7-)
  echo "proofs: $name on $label: ${verdict:-NO ANSWER} in $(( $(date +%s) - start )) s"
  [ "$verdict" = "PASS" ] && return 0
  [ "$verdict" = "FAIL" ] && return 1
  return 2
}

model "$rtl" "$out/dmt_flat.il"

# each proof on the design, then on a copy with its guard weakened
while IFS=$'\t' read -r name file pattern change; do
  prove "$name" "$out/dmt_flat.il" "$out/${name}_design" "the design" || status=1

  # reach the covers, so that the assumptions leave the property something to judge
  if grep -q "^cover$" "formal/$name.sby"; then
    start=$(date +%s)
    timeout 3600 taskset -c "$cpus" sby -f "$out/${name}_design.sby" cover -d "$out/${name}_cover" < /dev/null > "$out/${name}_cover.log" 2>&1
    verdict=$(grep -o "DONE ([A-Z]*" "$out/${name}_cover.log" | tail -1 | cut -c7-)
    echo "proofs: $name covers: ${verdict:-NO ANSWER} in $(( $(date +%s) - start )) s"
    [ "$verdict" = "PASS" ] || status=1
  fi

  changed="$out/${name}_changed"
  rm -rf "$changed" && mkdir -p "$changed/rtl"
  cp "$rtl"/*.v "$changed/rtl/"
  if ! grep -qF "$pattern" "$changed/rtl/$file"; then
    echo "proofs: FAIL the change for $name matches nothing in $file"
    status=1
    continue
  fi
  python3 -c "import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, 'w').write(s.replace(a, b))" \
    "$changed/rtl/$file" "$pattern" "$change"
  model "$changed/rtl" "$changed/dmt_flat.il"
  prove "$name" "$changed/dmt_flat.il" "$changed/run" "the changed design"
  case $? in
    1) echo "proofs: $name fails on the changed design, as it must" ;;
    *) echo "proofs: FAIL $name does not fail on the changed design"; status=1 ;;
  esac
done < formal/proofs.txt

if [ $status -eq 0 ]; then
  echo "proofs: PASS"
else
  echo "proofs: FAIL"
fi
exit $status
