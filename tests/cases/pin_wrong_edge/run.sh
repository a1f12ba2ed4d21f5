#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Placed check against a hub pin moved east
# ----------------------------------------------------------------------------
CASE=pin_wrong_edge
source "$(dirname "$0")/../placed_case.sh"

# hub_in_valid keeps its height and moves to the east edge of the die. Pins
# placed from a list are fixed, and those of place_pins only placed.
east=$(awk '/^DIEAREA/ { print $7 }' "$placed")
awk -v east="$east" '
  /^ *- hub_in_valid / { pin = 1 }
  pin && /(PLACED|FIXED) \(/ {
    sub(/PLACED \( [0-9-]+ /, "PLACED ( " east " ")
    sub(/FIXED \( [0-9-]+ /, "FIXED ( " east " ")
    sub(/ [NSEW] ;/, " W ;")
    pin = 0
  }
  { print }' "$placed" > "$work/placed.def"

expect_fail pin_sides "the moved pin"
