#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Tracker entry freed under the rebuilder, review run
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."
: "${FOLLOW_CASE_BUILD:?give the bench build command on the mutant copy, as the Makefile does}"

work=${FOLLOW_CASE_DIR:-build/tests/entry_follow_removed}
bench=$work/obj/u3ta_tb
run_seconds=${FOLLOW_CASE_SECONDS:-120}

fail() {
  echo "CASE FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# The tracker frees a written entry even when the rebuilder follows it. The
# rebuilder's own release goes too, or it would free the entry a second time.
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl" || fail "cannot copy the RTL to $work"

replace() {
  python3 - "$work/rtl/$1" "$2" "$3" <<'EOF' || fail "mutant not applied to $1"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
}

replace u3ta_reorder.sv "entry_valid & entry_written & ~entry_owned & ~entry_cleared" \
                        "entry_valid & entry_written & ~entry_cleared"
replace u3ta_reorder.sv "finish_valid && !entry_owned[finish_entry] && !entry_cleared" \
                        "finish_valid && !entry_cleared"
replace u3ta_rebuilder.sv "assign release_entry = packet_tracked &&" \
                          "assign release_entry = 1'b0 && packet_tracked &&"

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

bash -c "$FOLLOW_CASE_BUILD" > "$work/build.log" 2>&1 || fail "bench build failed, $work/build.log"
[ -x "$bench" ] || fail "no bench $bench after the build, $work/build.log"

# ----------------------------------------------------------------------------
# Review run
# ----------------------------------------------------------------------------

# Arguments as sign-off gives them
plusargs=$(python3 -c "import json; print(next(p for p in json.load(open('design.json'))['bench']['plusargs']
                                               if p.split()[0] == '+test=review'))") ||
  fail "design.json lists no review run"
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") ||
  fail "design.json gives no clock period"

verdict() {
  grep -v '^- ' "$1" | tail -1
}

# With assertions on, as in the sign-off bench, an RTL assertion must stop it.
# shellcheck disable=SC2086
timeout "$run_seconds" "$bench" +verilator+seed+1 $plusargs "+period_ns=$period_ns" > "$work/review.log" 2>&1
[ -s "$work/review.log" ] || fail "no log from the review run, $work/review.log"
[ "$(verdict "$work/review.log")" != "BENCH PASS" ] || fail "the review run passed with assertions on"
fired=$(grep -m1 -o '%Error: [A-Za-z0-9_]*\.sv:[0-9]*: Assertion failed in [A-Za-z0-9_.]*' "$work/review.log")
file=$(sed -n 's/^%Error: \([^:]*\):.*/\1/p' <<< "$fired")
line=$(sed -n 's/^%Error: [^:]*:\([0-9]*\):.*/\1/p' <<< "$fired")
[ -n "$file" ] && [ -f "$work/rtl/$file" ] ||
  fail "the review run did not stop on an RTL assertion: ${fired:-$(verdict "$work/review.log")}"
source_line=$(sed -n "${line}p" "$work/rtl/$file" | sed 's/^ *//')
echo "assertions on:  $file:$line in ${fired##* in }, $source_line"

# With assertions off, a check of review case T1 must fail.
# shellcheck disable=SC2086
timeout "$run_seconds" "$bench" +verilator+seed+1 $plusargs "+period_ns=$period_ns" +verilator+noassert \
  > "$work/review_noassert.log" 2>&1
[ -s "$work/review_noassert.log" ] || fail "no log from the review run, $work/review_noassert.log"
last=$(verdict "$work/review_noassert.log")
grep -q '^BENCH FAIL [0-9]* checks failed' <<< "$last" ||
  fail "the review run with assertions off did not end in BENCH FAIL: $last"
t1=$(grep '^BENCH FAIL T1_' "$work/review_noassert.log" | sed 's/ (at [0-9.]* ns)$//')
[ -n "$t1" ] || fail "no T1 check failed with assertions off, first failure: $(grep -m1 '^BENCH FAIL' "$work/review_noassert.log")"
sed 's/^BENCH FAIL /assertions off: /' <<< "$t1"

echo "CASE PASS"
