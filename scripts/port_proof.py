#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_proof.py
# Proof of tun_out_error against release 1.3.2's port
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutant_proof import race, status_of

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RTL_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_tx_queue.sv', 'rtl/u3ta_ig_stream.sv',
             'rtl/u3ta_ig_block_pool.sv', 'rtl/u3ta_sram_256x128.sv', 'rtl/u3ta_rf_128x64.sv']
MACROS = 'scripts/mutant_proof_macros.sv'
CHECKER = 'scripts/port_proof_1.3.2.sv'
CLAIMS = 2

# The macros are cut to free read data, and every clock, reset_n and input
# is free in every step. The bind takes a queue signal that is gone as a new
# undriven net without a word, so an undriven net in the queue stops the
# job. The RTL's own assertions are removed, because they need facts of the
# queue that this proof does not carry, and the counts stop a job whose
# claims did not survive reading.
SBY = """[options]
mode {mode}
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal -sv {macros}
read_slang --top u3ta_tx_queue {sources}
check -assert u3ta_tx_queue
select -assert-count {claims} t:$check n:u_port_proof.* %i
chformal -remove t:$check n:u_port_proof.* %d
select -assert-count {claims} t:$check t:$assert
prep -top u3ta_tx_queue

[files]
{files}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sources', default=ROOT, help='folder that holds the rtl/ to prove')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'port_proof'))
    parser.add_argument('--depth', type=int, default=4, help='steps of the k-induction')
    parser.add_argument('--search', type=int, default=12, help='steps of the search for a trace')
    parser.add_argument('--timeout', type=int, default=600, help='seconds for both jobs')
    args = parser.parse_args()

    paths = [os.path.join(ROOT, MACROS)]
    paths += [os.path.join(os.path.abspath(args.sources), name) for name in RTL_FILES]
    paths.append(os.path.join(ROOT, CHECKER))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f'port-proof: missing {", ".join(missing)}')
        print('PORT PROOF FAIL (error)')
        return 1

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for job, mode, depth in (('prove', 'prove', args.depth), ('bmc', 'bmc', args.search)):
        with open(os.path.join(work, f'{job}.sby'), 'w') as out:
            out.write(SBY.format(mode=mode, depth=depth, claims=CLAIMS,
                                 macros=os.path.basename(paths[0]),
                                 sources=' '.join(os.path.basename(path) for path in paths[1:]),
                                 files='\n'.join(paths)))

    # The k-induction base case looks only as deep as the induction, but a
    # wrong reload can take longer to show, so a deeper search runs beside it.
    for job in ('prove', 'bmc'):
        shutil.rmtree(os.path.join(work, job), ignore_errors=True)
    started = time.time()
    timed_out = race(work, args.timeout, stop_on_fail=True)
    seconds = round(time.time() - started)

    # Only a finished proof passes. A trace from reset refutes the claims,
    # and an induction that does not close within its depth leaves them
    # undecided.
    proved = status_of(work, 'prove')
    found = status_of(work, 'bmc')
    if proved == 'PASS':
        verdict = 'proven'
    elif proved == 'FAIL' or found == 'FAIL':
        verdict = 'refuted'
    elif timed_out:
        verdict = 'timeout'
    elif proved == 'UNKNOWN':
        verdict = 'undecided'
    else:
        verdict = 'error'

    print(f'{"claim":<28}{"verdict":<11}{"prove":<9}{"bmc":<8}{"depth":>6}{"search":>7}{"seconds":>9}')
    print(f'{"tun_out_error, out_verdict":<28}{verdict:<11}{proved:<9}{found:<8}'
          f'{args.depth:>6}{args.search:>7}{seconds:>9}')
    for job in ('prove', 'bmc'):
        trace = os.path.join(work, job, 'engine_0', 'trace.vcd')
        if status_of(work, job) == 'FAIL' and os.path.exists(trace):
            print(f'trace {trace}')
    if verdict != 'proven':
        print(f'see {work}/prove.out and {work}/bmc.out')
    print('PORT PROOF ' + ('PASS' if verdict == 'proven' else f'FAIL ({verdict})'))
    return 0 if verdict == 'proven' else 1


if __name__ == '__main__':
    sys.exit(main())
