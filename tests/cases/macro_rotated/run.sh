#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Placed check against one macro turned R180
# ----------------------------------------------------------------------------
CASE=macro_rotated
source "$(dirname "$0")/../placed_case.sh"

# The first R0 data macro of the placed DEF is turned to R180 (DEF S).
awk '!done && /^ *- [^ ]+ fakeram_256x128 .* N ;$/ { sub(/ N ;$/, " S ;"); done = 1 } { print }' \
  "$placed" > "$work/placed.def"

expect_fail macro_orientation "the rotated macro"
