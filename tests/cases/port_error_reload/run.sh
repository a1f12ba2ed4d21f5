#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Port proof on copies with a wrong tun_out_error reload
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=${PORT_CASE_DIR:-build/tests/port_error_reload}
case_dir=tests/cases/port_error_reload
mkdir -p "$work"

# Each copy must be refuted by a trace from reset. An undecided or broken
# proof does not count as caught.
missed=0
for name in reload_one reload_stalled reload_held; do
  copy="$work/$name"
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy/rtl"
  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$case_dir/$name.patch" > "$copy/patch.log"; then
    cat "$copy/patch.log"
    missed=1
    continue
  fi
  python3 scripts/port_proof.py --sources "$copy" --work "$copy/proof" > "$copy/proof.log" 2>&1
  status=$?
  verdict=$(awk '$1 == "tun_out_error," { print $3 }' "$copy/proof.log")
  echo "$name: exit $status, ${verdict:-no verdict}"
  grep -o '^trace .*' "$copy/proof.log" | sed 's/^/  /'
  if [ "$status" -ne 1 ] || [ "$verdict" != "refuted" ]; then
    missed=1
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "CASE FAIL: a wrong reload of tun_out_error was not refuted"
  exit 1
fi
echo "CASE PASS"
