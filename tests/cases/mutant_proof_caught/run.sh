#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Mutant proofs on mutants that the testbench catches
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=${MUTANT_CASE_DIR:-build/tests/mutant_proof_caught}
mkdir -p "$work"

# proof, then file, line, text and replacement of the mutant
cases=(
  "18|rtl/u3ta_tx_queue.sv|872|engine_active && engine_hop|!engine_active && engine_hop"
  "23|rtl/u3ta_tx_queue.sv|872|engine_active && engine_hop|!engine_active && engine_hop"
  "10|rtl/u3ta_ingress.sv|322|!clearing && head_present|!clearing && !head_present"
  "20|rtl/u3ta_clock_gate.sv|17|.ENA  (enable)|.ENA  (1'b0)"
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r proof file line text replacement <<< "$entry"
  log="$work/$proof.log"
  python3 scripts/mutant_proof.py --work "$work" --jobs 1 --timeout 900 \
    --mutation "$file" "$line" "$text" "$replacement" "$proof" > "$log" 2>&1
  status=$?
  verdict=$(awk -v name="$proof" '$1 == name { print $2 }' "$log")
  echo "$proof with $file:$line changed: exit $status, $verdict"
  # refuted: a register pair of the unit parts, with no output trace found
  if [ "$status" -ne 1 ] || { [ "$verdict" != "differ" ] && [ "$verdict" != "refuted" ]; }; then
    missed=1
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "CASE FAIL: a caught mutant was not refuted"
  exit 1
fi
echo "CASE PASS"
