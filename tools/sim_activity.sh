#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_activity.sh
# Netlist run that writes SAIF activity
# ----------------------------------------------------------------------------
set -euo pipefail

# Arguments: top, scope (u3ta_tb.dut), start in ps, SAIF file, then the
# sources and plusargs of the run
top=$1
scope=$2
from_ps=$3
saif=$4
shift 4

exec "${SIM:-poppy}" sim -nospecify --timescale 1ns/1ps --top "$top" --seed 1 \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" "$@"
