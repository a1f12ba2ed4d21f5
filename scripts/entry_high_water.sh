#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# entry_high_water.sh
# Highest tracker entry and live count over the bench runs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

work=${HIGH_WATER_DIR:-build/highwater}
bench=${HIGH_WATER_BENCH:-}
entry_limit=${ENTRY_LIMIT:-16}
live_limit=${LIVE_LIMIT:-17}
run_seconds=${HIGH_WATER_SECONDS:-120}

fail() {
  echo "FAIL  entry_high_water  $*"
  exit 1
}

[ -n "${HIGH_WATER_BUILD:-}" ] || fail "no bench build command in HIGH_WATER_BUILD"
[ -n "$bench" ]                || fail "no bench path in HIGH_WATER_BENCH"
[[ "$entry_limit" =~ ^[0-9]+$ ]] || fail "ENTRY_LIMIT '$entry_limit' is not an entry index"
[[ "$live_limit" =~ ^[0-9]+$ ]]  || fail "LIVE_LIMIT '$live_limit' is not a count"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Bench build with the monitor bound in
# ----------------------------------------------------------------------------

bash -c "$HIGH_WATER_BUILD" > "$work/build.log" 2>&1 || fail "bench build failed, $work/build.log"
[ -x "$bench" ] || fail "no bench $bench after the build, $work/build.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Runs and the period as sign-off takes them, one run per line
plusargs_list=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") ||
  fail "design.json unreadable"
[ -n "$plusargs_list" ] || fail "design.json lists no bench runs"
mapfile -t runs <<< "$plusargs_list"
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") ||
  fail "design.json gives no clock period"

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3; count++ }
                    END { if (count != 1 || value !~ /^-?[0-9]+$/) exit 1; print value }' "$1"
}

table=$(printf '%-64s %8s %6s\n' "Run" "Highest" "Live")
highest_entry=-1
highest_run=""
live_entries=0
live_run=""
failed=()

for plusargs in "${runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log="$work/${name//[^A-Za-z0-9_=,.+-]/_}.log"

  # shellcheck disable=SC2086
  timeout "$run_seconds" "$bench" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?

  # The monitor prints its figures after the verdict, from its final block,
  # and the simulator's closing lines start with "- ".
  verdict=$(grep -v -e '^- ' -e '^FIGURE tracker_' "$log" | tail -1)
  entry=$(figure "$log" tracker_highest_entry) || entry=""
  live=$(figure "$log" tracker_live_entries) || live=""
  table+=$(printf '\n%-64s %8s %6s' "$name" "${entry:-none}" "${live:-none}")

  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e '^BENCH FAIL' -e '^%Error' "$log"; then
    failed+=("$name did not pass (exit $status, last line '$verdict'), $log")
    continue
  fi
  if [ -z "$entry" ] || [ -z "$live" ]; then
    failed+=("$name printed no tracker figures, $log")
    continue
  fi
  if [ "$entry" -gt "$highest_entry" ]; then highest_entry=$entry; highest_run=$name; fi
  if [ "$live" -gt "$live_entries" ]; then live_entries=$live; live_run=$name; fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "$table"
[ "${#failed[@]}" -eq 0 ] || fail "${#failed[@]} of ${#runs[@]} runs failed: $(printf '%s; ' "${failed[@]}")"

figures="highest entry $highest_entry in $highest_run, limit $entry_limit, live entries $live_entries in $live_run, limit $live_limit"
[ "$highest_entry" -le "$entry_limit" ] && [ "$live_entries" -le "$live_limit" ] || fail "$figures"
echo "PASS  entry_high_water  $figures"
