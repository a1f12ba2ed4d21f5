#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Clear at the write FIFO tail, RTL and mutant
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD

work=$(realpath -m "${FIFO_CLEAR_DIR:-build/fifo_clear_case}")
run_seconds=${FIFO_CLEAR_SECONDS:-120}
top=fifo_clear_tail_tb
bench_source=tests/cases/fifo_clear_tail/$top.sv
monitor_source=tb/u3ta_fifo_clear_monitor.sv
gate_model=macros/ICGx1_ASAP7_75t_R.sv
queue_source=rtl/u3ta_rx_queue.sv
sources=(rtl/u3ta_pkg.sv rtl/u3ta_sram_256x128.sv rtl/u3ta_rf_128x64.sv
         macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv)

fail() {
  echo "CASE FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${FIFO_CLEAR_VERILATE:-}" ] || fail "no bench build command in FIFO_CLEAR_VERILATE"
[ -n "${FIFO_CLEAR_BENCH_VERILATE:-}" ] || fail "no system bench build command in FIFO_CLEAR_BENCH_VERILATE"

# Each build runs in its own folder, so the object folder must be relative.
object_folder=$(grep -o -- '-Mdir [^ ]*' <<< "$FIFO_CLEAR_VERILATE" | tail -1 | cut -d' ' -f2)
[ -n "$object_folder" ] && [ "${object_folder#/}" = "$object_folder" ] ||
  fail "the bench build command needs a relative -Mdir, not '${object_folder}'"
[ "$(grep -o -- '-Mdir [^ ]*' <<< "$FIFO_CLEAR_BENCH_VERILATE" | tail -1 | cut -d' ' -f2)" = "$object_folder" ] ||
  fail "the system bench build command needs -Mdir $object_folder"

for file in "${sources[@]}" "$queue_source" "$bench_source" "$monitor_source" "$gate_model"; do
  [ -f "$file" ] || fail "no source $file"
done

# System bench files as sign-off takes them, with the receive queue last so
# that each copy can put its own in
read -r -a design_files < <(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files']
                                                                    if f != '$queue_source'))") ||
  fail "cannot read the design files from design.json"
read -r -a system_bench_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") ||
  fail "cannot read the bench files from design.json"
review_plusargs=$(python3 -c "import json; print(next(p for p in json.load(open('design.json'))['bench']['plusargs']
                                                      if p.split()[0] == '+test=review'))") ||
  fail "design.json lists no review run"
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") ||
  fail "design.json gives no clock period"

fifo_words=$(sed -n 's/^ *localparam int FIFO_WORDS *= *\([0-9]*\);.*/\1/p' "$queue_source")
[ -n "$fifo_words" ] || fail "no FIFO_WORDS in $queue_source"

rm -rf "$work"
mkdir -p "$work/rtl" "$work/mutant" || fail "cannot make $work"
cp "$queue_source" "$work/rtl/" || fail "cannot copy $queue_source"

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# The clear of an adapter no longer spares the tail word that a beat writes
# in the same cycle.
python3 - "$queue_source" "$work/mutant/u3ta_rx_queue.sv" <<'EOF' || fail "mutant not applied"
import sys
source, target = sys.argv[1:]
old = "!(beat_in && FIFO_BITS'(word) == fifo_tail)"
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source}: '{old}' found {text.count(old)} times")
line = next(line for line in text.splitlines() if old in line)
if "rx_clear[fifo_adapter[word]]" not in line:
    sys.exit(f"{source}: '{old}' is not in the clear of the write FIFO")
open(target, "w").write(text.replace(old, "1'b1"))
EOF
changed=$(diff "$queue_source" "$work/mutant/u3ta_rx_queue.sv" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the mutant changes $changed lines, not one"

# ----------------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------------

# simulate VARIANT writes VARIANT/build.log and VARIANT/run.log and returns
# the run's exit code, or 125 when the build fails.
simulate() {
  local folder=$work/$1
  local files=("${sources[@]/#/$root/}" "$folder/u3ta_rx_queue.sv" "$root/$bench_source")
  (cd "$folder" && bash -c "$FIFO_CLEAR_VERILATE $(printf '%q ' "${files[@]}")") > "$folder/build.log" 2>&1 ||
    return 125
  [ -x "$folder/$object_folder/$top" ] || return 125
  timeout "$run_seconds" "$folder/$object_folder/$top" > "$folder/run.log" 2>&1
}

verdict() {
  grep -E '^CASE (PASS [0-9]+ trials|FAIL [0-9]+ of [0-9]+ trials|FAIL time-out.*)$' "$1" | tail -1
}

# Slots of the trial lines, one a line
slots() {
  sed -n "s/^CASE slot \([0-9]*\), .*: $2.*/\1/p" "$1" | sort -un
}

all_slots=$(seq 0 $((fifo_words - 1)))

# RTL
simulate rtl
status=$?
[ "$status" -ne 125 ] || fail "bench build on the RTL failed, $work/rtl/build.log"
rtl_verdict=$(verdict "$work/rtl/run.log")
[ "$status" -eq 0 ] && [[ "$rtl_verdict" == "CASE PASS "* ]] ||
  fail "the RTL did not pass (exit $status): ${rtl_verdict:-no verdict}, $(grep -m1 ': FAIL' "$work/rtl/run.log")"
[ "$(slots "$work/rtl/run.log" PASS)" = "$all_slots" ] ||
  fail "the RTL run does not try every one of the $fifo_words slots, $work/rtl/run.log"
echo "RTL:    $rtl_verdict"

# Mutant
simulate mutant
status=$?
[ "$status" -ne 125 ] || fail "bench build on the mutant failed, $work/mutant/build.log"
mutant_verdict=$(verdict "$work/mutant/run.log")
[ "$status" -ne 0 ] && [[ "$mutant_verdict" == "CASE FAIL "*" of "* ]] ||
  fail "the mutant was not caught (exit $status): ${mutant_verdict:-no verdict}, $work/mutant/run.log"
! grep -q 'hazard not set up' "$work/mutant/run.log" ||
  fail "a trial on the mutant missed its hazard, $work/mutant/run.log"
failed_slots=$(slots "$work/mutant/run.log" FAIL)
[ "$failed_slots" = "$all_slots" ] ||
  fail "the mutant was caught at slots $(tr '\n' ' ' <<< "$failed_slots")only, $work/mutant/run.log"
echo "mutant: $mutant_verdict, at every slot"
grep -m1 ': FAIL' "$work/mutant/run.log" | sed 's/^CASE /mutant: first, /; s/: FAIL, /: /'

# ----------------------------------------------------------------------------
# System testbench
# ----------------------------------------------------------------------------

# The review run of the sign-off bench, with a monitor bound into the receive
# queue that counts the clears met at the tail. Sign-off builds the bench
# without it, because its bench may not reach inside the design.
simulate_review() {
  local folder=$work/$1
  local files=("${design_files[@]/#/$root/}" "$folder/u3ta_rx_queue.sv" "$root/$gate_model"
               "${system_bench_files[@]/#/$root/}" "$root/$monitor_source")
  mkdir -p "$folder/review"
  (cd "$folder/review" && bash -c "$FIFO_CLEAR_BENCH_VERILATE $(printf '%q ' "${files[@]}")") \
    > "$folder/review/build.log" 2>&1 || return 125
  [ -x "$folder/review/$object_folder/u3ta_tb" ] || return 125
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$folder/review/$object_folder/u3ta_tb" +verilator+seed+1 $review_plusargs \
    "+period_ns=$period_ns" > "$folder/review/run.log" 2>&1
}

# The monitor prints its count after the verdict, at the end of simulation.
bench_verdict() {
  grep -v -e '^- ' -e '^FIGURE fifo_tail_clears ' "$1" | tail -1
}

tail_clears() {
  sed -n 's/^FIGURE fifo_tail_clears \([0-9]*\)$/\1/p' "$1" | tail -1
}

# RTL
simulate_review rtl
status=$?
[ "$status" -ne 125 ] || fail "system bench build on the RTL failed, $work/rtl/review/build.log"
log=$work/rtl/review/run.log
[ "$status" -eq 0 ] && [ "$(bench_verdict "$log")" = "BENCH PASS" ] ||
  fail "the review run failed on the RTL (exit $status): $(grep -m1 'BENCH FAIL' "$log"), $log"
rtl_clears=$(tail_clears "$log")
[ -n "$rtl_clears" ] || fail "no count of tail clears in the review run, $log"
[ "$rtl_clears" -gt 0 ] || fail "the review run met no clear at the write FIFO tail, $log"
echo "RTL review run:    BENCH PASS, $rtl_clears clears at the tail"

# Mutant
simulate_review mutant
status=$?
[ "$status" -ne 125 ] || fail "system bench build on the mutant failed, $work/mutant/review/build.log"
log=$work/mutant/review/run.log
mutant_clears=$(tail_clears "$log")
# The bench ends a failed run with a verdict line and exit 0, as sign-off reads it.
[[ "$(bench_verdict "$log")" == "BENCH FAIL "* ]] ||
  fail "the review run did not fail on the mutant (exit $status): $(bench_verdict "$log"), $log"
grep -q '^BENCH FAIL hub_out_payload: .*adapter 2 ' "$log" ||
  fail "the review run failed on the mutant, but not on an adapter-2 payload at hub_out: $(bench_verdict "$log"), $log"
echo "mutant review run: $(bench_verdict "$log"), ${mutant_clears:-no count of} clears at the tail"
grep -m1 '^BENCH FAIL hub_out_payload' "$log" | sed 's/^BENCH FAIL /mutant review run: first, /'

echo "CASE PASS"
