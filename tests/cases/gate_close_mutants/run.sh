#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Gate check of quiet adapters, RTL and mutants
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."

source_tree=${GATE_CASE_SRC:-.}
work=$(realpath -m "${GATE_CASE_DIR:-build/tests/gate_close_mutants}")
jobs=${GATE_CASE_JOBS:-2}
case_dir=tests/cases/gate_close_mutants
monitor=tb/u3ta_gate_check.sv
copies=(rtl mutant_3 mutant_17 enable_high)

fail() {
  echo "CASE FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${GATE_CASE_VERILATE:-}" ] || fail "no bench build command in GATE_CASE_VERILATE"
[ -f "$source_tree/$monitor" ] || fail "no gate check $source_tree/$monitor"
for copy in "${copies[@]:1}"; do
  [ -f "$case_dir/$copy.patch" ] || fail "no change $case_dir/$copy.patch"
done

read -r -a design_files < <(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files']
                                                                    if '/macros/' not in f))") ||
  fail "cannot read the design files from design.json"
read -r -a bench_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") ||
  fail "cannot read the bench files from design.json"
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") ||
  fail "design.json gives no clock period"

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

rm -rf "$work"
for copy in "${copies[@]}"; do
  mkdir -p "$work/$copy" || fail "cannot make $work/$copy"
  cp -r "$source_tree"/{rtl,tb,model,macros} "$work/$copy/" || fail "cannot copy $source_tree"
  if [ "$copy" != rtl ]; then
    patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work/$copy" < "$case_dir/$copy.patch" > "$work/$copy/patch.log" ||
      fail "$copy.patch does not apply to $source_tree"
  fi
done

# ----------------------------------------------------------------------------
# Builds and idle runs
# ----------------------------------------------------------------------------

build_and_run() {
  local copy=$1
  (
    cd "$work/$copy" || exit 1
    files=("${design_files[@]}" macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv
           macros/ICGx1_ASAP7_75t_R.sv "${bench_files[@]}" "$monitor")
    # shellcheck disable=SC2086
    $GATE_CASE_VERILATE "${files[@]}" > build.log 2>&1 || { echo "build failed" > run.log; exit 1; }
    timeout 120 obj/u3ta_tb +test=idle +period_ns="$period_ns" > run.log 2>&1
    true
  )
}

running=0
for copy in "${copies[@]}"; do
  build_and_run "$copy" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict() {
  grep -v '^- ' "$work/$1/run.log" | tail -1
}

for copy in "${copies[@]}"; do
  echo "$copy: $(verdict "$copy")"
  grep -E '^CHECK gate_' "$work/$copy/run.log" | sed 's/^/  /'
done

[ "$(verdict rtl)" = "BENCH PASS" ] || fail "the idle run fails on the unchanged RTL, see $work/rtl/run.log"
for name in gate_idle_closed gate_adapter_done_closed; do
  grep -Eq "^CHECK $name +passed [1-9]" "$work/rtl/run.log" || fail "the unchanged RTL has no passed $name"
done
for copy in "${copies[@]:1}"; do
  verdict "$copy" | grep -q '^BENCH FAIL' || fail "the idle run passes with $copy"
  grep -Eq '^CHECK gate_[a-z_]+ +FAILED' "$work/$copy/run.log" || fail "no gate check fails with $copy"
done

echo "CASE PASS: the gate checks pass on the RTL and fail with ${copies[*]:1}"
