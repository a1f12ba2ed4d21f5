#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_equiv.sh
# Register-level equivalence of two netlists of one block
# ----------------------------------------------------------------------------

set -euo pipefail

# Arguments: golden netlist, revised netlist, work folder. ECO_EQUIV_POINTS
# lists the registers to compare, all of them when it is unset.

golden=$(realpath "$1")
revised=$(realpath "$2")
folder=$3
points=${ECO_EQUIV_POINTS:+$(realpath "$ECO_EQUIV_POINTS")}
renames=${ECO_EQUIV_RENAMES:+$(realpath "$ECO_EQUIV_RENAMES")}
here=$(cd "$(dirname "$0")" && pwd)
budget=${ECO_EQUIV_BUDGET:-1800}

rm -rf "$folder" && mkdir -p "$folder"
cd "$folder"
export TMPDIR=/tmp ECO_TOP=${ECO_EQUIV_TOP:?}

# Liberty, split by what the miter needs from it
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

# Both netlists flattened, registers cut open
ECO_NETLIST=$golden ECO_SIDE=golden ECO_OUT=golden.il \
    yosys -q -l golden.log -c "$here/eco_equiv_prep.tcl" > /dev/null &
golden_job=$!
ECO_NETLIST=$revised ECO_SIDE=revised ECO_OUT=revised.il \
    yosys -q -l revised.log -c "$here/eco_equiv_prep.tcl" > /dev/null &
revised_job=$!
wait $golden_job || { echo "FAIL: golden netlist not read (golden.log)"; exit 1; }
wait $revised_job || { echo "FAIL: revised netlist not read (revised.log)"; exit 1; }

# Miter, one output a compared bit
miter_status=0
python3 "$here/eco_equiv_miter.py" golden.il revised.il -o miter.v \
    ${points:+--points "$points"} ${renames:+--rename "$renames"} | tee miter.txt \
    || miter_status=$?
ECO_GOLDEN=golden.il ECO_REVISED=revised.il ECO_MITER=miter.v ECO_MAP=miter.map ECO_AIG=miter.aig \
    yosys -q -l aig.log -c "$here/eco_equiv_aig.tcl" > /dev/null

# Proof
abc_status=0
timeout "$budget" yosys-abc -c "read_aiger miter.aig; strash; print_stats; iprove; write_aiger proved.aig" \
    > abc.log 2>&1 || abc_status=$?
grep -E 'i/o =|SATISFIABLE|UNDECIDED|Time' abc.log | tail -n 3
if [ "$abc_status" -ne 0 ] || [ ! -s proved.aig ]; then
    echo "FAIL: the solver stopped with status $abc_status (abc.log)"
    exit 1
fi

verdict_status=0
python3 "$here/eco_equiv_verdict.py" proved.aig miter.map > verdict.txt || verdict_status=$?
grep -vE '^(different|not proved) ' verdict.txt | head -n 5
grep -cE '^(different|not proved) ' verdict.txt > /dev/null && head -n 20 verdict.txt | grep -E '^(different|not proved) ' || true

if [ "$miter_status" -ne 0 ]; then
    echo "FAIL: registers without a match (miter.txt)"
    exit 1
fi
exit $verdict_status
