#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_keep.sh
# Resynthesis for equivalence that keeps the base structure
# ----------------------------------------------------------------------------

set -euo pipefail

# Arguments: base netlist, fresh synthesis of the changed RTL, output folder.
# The result is folder/TOP.synth.v.
base=$(realpath "$1")
fresh=$(realpath "$2")
mkdir -p "$3"
folder=$(realpath "$3")
here=$(cd "$(dirname "$0")" && pwd)
top=${ECO_EQUIV_TOP:?}
budget=${ECO_EQUIV_BUDGET:-1800}
export TMPDIR=/tmp ECO_TOP=$top

ECO_LOGIC_LIBS=""
ECO_MACRO_LIBS=""
for lib in ${ECO_EQUIV_LIBS:?}; do
    case $(basename "$lib") in
        fake*)    ECO_MACRO_LIBS+=" $lib" ;;
        *_SEQ_*)  ;;
        *)        ECO_LOGIC_LIBS+=" $lib" ;;
    esac
done
export ECO_LOGIC_LIBS ECO_MACRO_LIBS

# Register-level miter of two netlists, each point sorted into equal,
# different or not proved
compare() {
    local golden=$1 revised=$2 work=$3 mode=${4:-}
    rm -rf "$work" && mkdir -p "$work"
    (
        cd "$work"
        ECO_NETLIST=$golden ECO_SIDE=golden ECO_OUT=golden.il \
            yosys -q -l golden.log -c "$here/eco_equiv_prep.tcl" > /dev/null &
        golden_job=$!
        ECO_NETLIST=$revised ECO_SIDE=revised ECO_OUT=revised.il \
            yosys -q -l revised.log -c "$here/eco_equiv_prep.tcl" > /dev/null &
        revised_job=$!
        wait $golden_job || { echo "FAIL: $golden not read ($work/golden.log)"; exit 1; }
        wait $revised_job || { echo "FAIL: $revised not read ($work/revised.log)"; exit 1; }
        python3 "$here/eco_equiv_miter.py" golden.il revised.il -o miter.v > miter.txt || true
        ECO_GOLDEN=golden.il ECO_REVISED=revised.il ECO_MITER=miter.v ECO_MAP=miter.map ECO_AIG=miter.aig \
            yosys -q -l aig.log -c "$here/eco_equiv_aig.tcl" > /dev/null
        rm -f golden.il revised.il
        python3 "$here/eco_keep_points.py" miter.aig miter.map --work . --budget "$budget" $mode > points.txt || true
        grep -q '^points .* solver calls' points.txt || { echo "FAIL: no verdict in $work/points.txt"; exit 1; }
    )
}

# The registers of the changed modules are taken from the fresh netlist, with
# the points that read them and differ in structure, and ports and macro pins
# that differ in structure. The solver is not asked which points changed,
# because it stops at each difference it finds. Random inputs must show no
# difference outside that set.
compare "$base" "$fresh" "$folder/changes" --simulate-only
head -n 1 "$folder/changes/points.txt"
python3 "$here/eco_keep.py" --base "$base" --fresh "$fresh" --scope "${ECO_KEEP_SCOPE:?}" \
    --differ "$folder/changes/points.txt" --libs "$ECO_EQUIV_LIBS" -o "$folder/$top.synth.v" \
    > "$folder/splice.txt" || { grep -E '^(differs|FAIL)' "$folder/splice.txt"; exit 1; }
grep -E '^(changed|added register|cells added)' "$folder/splice.txt"

# The result must equal the fresh netlist at every point. Registers that
# only the base has are kept, and are named in miter.txt.
compare "$folder/$top.synth.v" "$fresh" "$folder/proof"
tail -n 1 "$folder/proof/points.txt"
grep '^unmatched ' "$folder/proof/miter.txt" || true
status=0
grep -qE '^points [0-9]+, equal [0-9]+, different 0, not proved 0,' "$folder/proof/points.txt" || status=1
for register in $(sed -n 's/^unmatched \(.*\)\$.*/\1/p' "$folder/proof/miter.txt" | sort -u); do
    if grep -qF "\\$register\$" "$fresh"; then
        echo "FAIL: register $register of the fresh netlist has no match"
        status=1
    fi
done
[ "$status" -eq 0 ] && echo "PASS: $folder/$top.synth.v equals $fresh at every point" || echo "FAIL: see $folder/proof/points.txt"
exit $status
