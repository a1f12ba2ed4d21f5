#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Mutant proofs on mutants that the testbench catches
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=${MUTANT_CASE_DIR:-build/tests/mutant_proof_caught}
mkdir -p "$work"

# Proof, then file, line, text and replacement of the mutant. Two mutants
# that the testbench catches stand for the credit manager and the transmit
# queue.
# No mutant of the register file model is caught, so its case sets bit 20 of
# the data of every read, which fails the latency and workload runs.
cases=(
  "0|rtl/u3ta_credit_mgr.sv|692|grant_adapter  <= far_grant_adapter;|grant_adapter  <= grant_adapter;"
  "19|rtl/u3ta_tx_queue.sv|972|engine_active && engine_hop|!engine_active && engine_hop"
  "23|rtl/u3ta_tx_queue.sv|972|engine_active && engine_hop|!engine_active && engine_hop"
  "23|macros/fakeregfile_128x64.sv|28|rdata_out <= memory[raddr_in];|rdata_out <= memory[raddr_in] | 64'h100000;"
  "11|rtl/u3ta_ingress.sv|339|!clearing && head_present|!clearing && !head_present"
  "20|rtl/u3ta_clock_gate.sv|17|.ENA  (enable)|.ENA  (1'b0)"
)

# The search looks ten steps deep, because a far grant first moves an output
# of the credit manager and transmit queue in the eighth step from reset.
missed=0
for number in "${!cases[@]}"; do
  IFS='|' read -r proof file line text replacement <<< "${cases[$number]}"
  log="$work/case_$number.log"
  python3 scripts/mutant_proof.py --work "$work/case_$number" --jobs 1 --timeout 900 --depth 10 \
    --mutation "$file" "$line" "$text" "$replacement" "$proof" > "$log" 2>&1
  status=$?
  verdict=$(awk -v name="$proof" '$1 == name { print $2 }' "$log")
  echo "$proof with $file:$line changed: exit $status, $verdict"
  grep -o 'trace .*' "$log" | sed 's/^/  /'
  # A refuted proof names no output, so only a trace of a difference counts.
  if [ "$status" -ne 1 ] || [ "$verdict" != "differ" ]; then
    missed=1
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "CASE FAIL: a caught mutant showed no difference"
  exit 1
fi
echo "CASE PASS"
