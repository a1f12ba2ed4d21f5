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

# Each build runs in its own folder, so the object folder must be relative.
object_folder=$(grep -o -- '-Mdir [^ ]*' <<< "$FIFO_CLEAR_VERILATE" | tail -1 | cut -d' ' -f2)
[ -n "$object_folder" ] && [ "${object_folder#/}" = "$object_folder" ] ||
  fail "the bench build command needs a relative -Mdir, not '${object_folder}'"

for file in "${sources[@]}" "$queue_source" "$bench_source"; do
  [ -f "$file" ] || fail "no source $file"
done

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

echo "CASE PASS"
