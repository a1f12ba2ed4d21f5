#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Placed check against a core one row short
# ----------------------------------------------------------------------------
CASE=outline_row_removed
source "$(dirname "$0")/../placed_case.sh"

# Every segment of the top row is left out, so the core is one row lower
# than the frozen outline.
top=$(awk '/^ROW / { if ($5 > top) top = $5 } END { print top }' "$placed")
awk -v top="$top" '!(/^ROW / && $5 == top) { print }' "$placed" > "$work/placed.def"

expect_fail frozen_outline "the short core"
