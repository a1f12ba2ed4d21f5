#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Adapter clock gates against a copy held open
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."
repository=$PWD

work=${GATE_LOCKSTEP_DIR:-build/gate_lockstep}
root=${GATE_LOCKSTEP_ROOT:-$repository}
jobs=${GATE_LOCKSTEP_JOBS:-4}
run_seconds=${GATE_LOCKSTEP_SECONDS:-300}
checker=tests/cases/gate_lockstep/gate_lockstep_checker.sv
gate_model=macros/ICGx1_ASAP7_75t_R.sv

fail() {
  echo "GATE LOCKSTEP FAIL  $*"
  exit 1
}

[ -n "${GATE_LOCKSTEP_VERILATE:-}" ] || fail "no bench build command in GATE_LOCKSTEP_VERILATE"
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "GATE_LOCKSTEP_JOBS '$jobs' is not a count"
root=$(cd "$root" 2>/dev/null && pwd) || fail "no checkout at ${GATE_LOCKSTEP_ROOT:-}"
[ -f "$root/design.json" ] || fail "no design.json in $root"
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/reference" "$work/runs" "$work/case"
mkdir -p "$work/reference" "$work/runs" "$work/case"

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

# The design is taken from the checkout under test, the testbench and the
# checker from this repository.
mapfile -t design_files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
                              "$root/design.json") || fail "design.json of $root unreadable"
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))") ||
  fail "design.json unreadable"
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") ||
  fail "design.json unreadable"
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") ||
  fail "design.json gives no clock period"
[ "${#runs[@]}" -gt 0 ] && [ -n "${runs[0]}" ] || fail "design.json lists no bench runs"

design_paths=()
rtl_paths=()
for file in "${design_files[@]}"; do
  [ -f "$root/$file" ] || fail "design file $root/$file is missing"
  design_paths+=("$root/$file")
  case $file in macros/*) ;; *) rtl_paths+=("$root/$file") ;; esac
done
[ -f "$root/$gate_model" ] || fail "gate model $root/$gate_model is missing"
[ "${#rtl_paths[@]}" -gt 0 ] || fail "design.json of $root lists no RTL"

# ----------------------------------------------------------------------------
# Reference copy
# ----------------------------------------------------------------------------

# Every module and package of the RTL gets the prefix reference_. The macro
# and gate models are shared, since they hold no state outside an instance.
names=$(grep -hoE '^\s*(module|package|interface)\s+[A-Za-z_][A-Za-z0-9_]*' "${rtl_paths[@]}" |
        awk '{ print $2 }' | sort -u | paste -sd '|')
[ -n "$names" ] || fail "no module found in the RTL of $root"
grep -qxE "$names" <<< "u3ta" || fail "the RTL of $root has no module u3ta"

reference_paths=()
for path in "${rtl_paths[@]}"; do
  copy="$work/reference/reference_$(basename "$path")"
  sed -E "s/\b($names)\b/reference_\1/g" "$path" > "$copy" || fail "copy of $path failed"
  reference_paths+=("$copy")
done
grep -qE '^\s*module\s+reference_u3ta\b' "${reference_paths[@]}" || fail "the reference copy has no module reference_u3ta"
if left=$(grep -nwE "$names" "${reference_paths[@]}"); then
  fail "names left unchanged in the reference copy: $(head -3 <<< "$left")"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$SECONDS
echo "Building the testbench with the checker, design from $root"
bash -c "$GATE_LOCKSTEP_VERILATE $(printf '%q ' "${design_paths[@]}" "$root/$gate_model" "${reference_paths[@]}" \
                                                "${bench_files[@]}" "$checker")" > "$work/build.log" 2>&1
status=$?
build_seconds=$((SECONDS - start))
bench=$(grep -o -- '-Mdir [^ ]*' <<< "$GATE_LOCKSTEP_VERILATE" | tail -1 | cut -d' ' -f2)/u3ta_tb
if [ "$status" -ne 0 ] || [ ! -x "$bench" ]; then
  grep -E '^%Error' "$work/build.log" | grep -E 'adapter_gates|u_gate_(ig|eg)_adapter|u_icg' | head -8
  for plusargs in "${runs[@]}"; do printf 'FAIL  %-52s %s\n' "$plusargs" "not built"; done
  echo "CASE not run, no testbench"
  fail "testbench build failed after ${build_seconds} s, $work/build.log"
fi
echo "Build took ${build_seconds} s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

log_name() {
  sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.+-]/_/g' <<< "$1"
}

# $1 log, $2 plusargs; the bench runs from the repository for its data files.
run_bench() {
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$bench" $2 "+period_ns=$period_ns" > "$1" 2>&1
  echo "$?" > "$1.status"
}

# $1 log; prints the figures and returns 0 when the run passes
judge() {
  local log=$1 status summary verdict core_cycles ring_cycles closed reference_closed mismatches first
  status=$(cat "$log.status" 2>/dev/null || echo none)
  summary=$(grep '^GATE_LOCKSTEP core_cycles ' "$log" | tail -1)
  verdict=$(grep -v -e '^- ' -e '^GATE_LOCKSTEP ' "$log" | tail -1)
  read -r _ _ core_cycles _ ring_cycles _ closed _ reference_closed _ mismatches <<< "$summary"
  first=$(grep -m1 '^GATE_LOCKSTEP first mismatch' "$log" | sed 's/^GATE_LOCKSTEP //')

  if [ -z "$summary" ]; then
    echo "stopped before the comparison summary (exit $status, last line '$verdict')${first:+, $first}"
    return 1
  fi
  echo "core cycles $core_cycles, ring cycles $ring_cycles, closed gate edges $closed, mismatches $mismatches${first:+, $first}"
  [ "$mismatches" = 0 ] || return 1
  [ "$reference_closed" = 0 ] || { echo "  the reference closed an adapter gate $reference_closed times"; return 1; }
  [ "$core_cycles" -gt 0 ] && [ "$ring_cycles" -gt 0 ] || { echo "  nothing compared"; return 1; }
  if [ "$status" != 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e '^BENCH FAIL' -e '^%Error' "$log"; then
    echo "  the bench did not pass (exit $status, last line '$verdict')"
    return 1
  fi
  return 0
}

# $1 folder, $2 extra plusarg, then the runs; at most $jobs side by side
run_all() {
  local folder=$1 extra=$2 plusargs
  shift 2
  for plusargs in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    run_bench "$folder/$(log_name "$plusargs").log" "$plusargs${extra:+ $extra}" &
  done
  wait
}

start=$SECONDS
run_all "$work/runs" "" "${runs[@]}"
run_seconds_total=$((SECONDS - start))

failed=0
for plusargs in "${runs[@]}"; do
  log="$work/runs/$(log_name "$plusargs").log"
  if figures=$(judge "$log"); then
    printf 'PASS  %-52s %s\n' "$plusargs" "$figures"
  else
    printf 'FAIL  %-52s %s\n' "$plusargs" "$figures"
    failed=$((failed + 1))
  fi
done
echo "Runs took ${run_seconds_total} s, ${jobs} side by side"

if [ "$failed" -eq 0 ]; then
  echo "GATE LOCKSTEP PASS  ${#runs[@]} of ${#runs[@]} runs equal at the ports"
else
  echo "GATE LOCKSTEP FAIL  $failed of ${#runs[@]} runs failed, logs in $work/runs"
fi

# ----------------------------------------------------------------------------
# Case: one adapter gate of the design shut
# ----------------------------------------------------------------------------

# The egress gate of adapter 1 is held shut after reset in two runs that carry
# its traffic. Each must fail on a port mismatch, not only in the bench. The
# RTL assertions are turned off, because one of them stops these runs before
# the comparison can give its count.
case_runs=("+test=workload" "+test=latency")
case_failed=0
start=$SECONDS
run_all "$work/case" "+gate_lockstep_shut +verilator+noassert" "${case_runs[@]}"
for plusargs in "${case_runs[@]}"; do
  log="$work/case/$(log_name "$plusargs").log"
  figures=$(judge "$log")
  status=$?
  if [ "$status" -ne 0 ] && grep -q '^GATE_LOCKSTEP first mismatch' "$log" &&
     grep -q '^GATE_LOCKSTEP shut adapter_gates\[1\]' "$log"; then
    printf 'FAIL  %-52s %s (expected)\n' "$plusargs, gate shut" "$figures"
  else
    printf 'PASS  %-52s %s\n' "$plusargs, gate shut" "$figures"
    case_failed=1
  fi
done
echo "Case runs took $((SECONDS - start)) s"

if [ "$case_failed" -eq 0 ]; then
  echo "CASE PASS  the shut egress gate of adapter 1 was caught"
else
  echo "CASE FAIL  the shut egress gate of adapter 1 was not caught, logs in $work/case"
fi

[ "$failed" -eq 0 ] && [ "$case_failed" -eq 0 ]
