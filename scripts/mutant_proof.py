#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py
# Unit-level equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, 'scripts')

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

TX_QUEUE_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_tx_queue.sv', 'rtl/u3ta_ig_stream.sv',
                  'rtl/u3ta_ig_block_pool.sv', 'rtl/u3ta_sram_256x128.sv',
                  'rtl/u3ta_rf_128x64.sv']
LINK_FILES = TX_QUEUE_FILES + ['rtl/u3ta_credit_mgr.sv', 'scripts/mutant_proof_link.sv']
FRONT_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_ingress.sv', 'rtl/u3ta_crc16.sv',
               'rtl/u3ta_ig_crc32.sv', 'rtl/u3ta_segmenter.sv',
               'scripts/mutant_proof_front.sv']
REGFILE_FILES = ['macros/fakeregfile_128x64.sv', 'rtl/u3ta_rf_128x64.sv',
                 'scripts/mutant_proof_regfile.sv']
GATE_FILES = ['rtl/u3ta_clock_gate.sv', 'macros/ICGx1_ASAP7_75t_R.sv']

# cut: macros replaced by the read-data abstraction of mutant_proof_macros.sv
UNITS = {
    'tx_queue': dict(top='u3ta_tx_queue', files=TX_QUEUE_FILES, kind='steps', cut=True,
                     clocks=['clock', 'adapter_clock'], reset='reset_n', free_running=[]),
    'link': dict(top='u3ta_link', files=LINK_FILES, kind='steps', cut=True,
                 clocks=['clock_free', 'clock', 'adapter_clock'], reset='reset_n',
                 free_running=['clock_free']),
    'front': dict(top='u3ta_front', files=FRONT_FILES, kind='steps', cut=True,
                  clocks=['clock_free', 'clock', 'adapter_clock'], reset='reset_n',
                  free_running=['clock_free']),
    'regfile': dict(top='u3ta_rf_read', files=REGFILE_FILES, kind='steps', cut=False,
                    clocks=['clock'], reset=None, free_running=[]),
    'clock_gate': dict(top='u3ta_clock_gate', files=GATE_FILES, kind='latch',
                       clocks=['clock'], reset=None, free_running=[]),
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# mutation: (file, line, text, replacement), applied to the gate copy only.
# parts: proofs of one mutant on several units, each of which must hold.
# idle: macro instances whose read data is free in cycles without a read.
# apart: registers that may differ between the copies, with the condition
# under which they may.
# invariants: facts of one copy that the induction needs, proved with the rest.
PROOFS = {
    '0': dict(unit='link', apart={'u_credit_mgr.ctrl_confirm': r'!\gate.u_credit_mgr.ctrl_confirm '},
              mutation=('rtl/u3ta_credit_mgr.sv', 516, 'if (output_load) begin',
                        "ctrl_confirm <= 1'b0; if (output_load) begin")),
    '19': dict(unit='tx_queue', idle=['u_data_low.u_ram'],
               invariants=[r"\gold.fetch_first_beats  == 2'd0 || (\gold.sram_enable  == 2'b11 && !\gold.sram_write )",
                           r"\gold.fetch_second_beats  == 2'd0 || \gold.u_data_low.u_ram.read_last "]),
    # The mutant lies inside the register file model. The model part shows
    # that it changes the read data only after a cycle without a read, and
    # the queue part that the queue drives the same pins from the same read
    # data, with the model cut out.
    '23': dict(parts=[dict(unit='regfile',
                           apart={'u_rf.u_regfile.rdata_out': r'!\gold.read_valid '}),
                      dict(unit='tx_queue')],
               mutation=('macros/fakeregfile_128x64.sv', 28, 'rdata_out <= memory[raddr_in];',
                         "rdata_out <= memory[raddr_in]; else rdata_out[20] <= 1'b1;")),
    '20': dict(unit='clock_gate', constants={'test_enable': 0},
               mutation=('rtl/u3ta_clock_gate.sv', 18, '.SE   (test_enable)', ".SE   (1'b0)")),
    '11': dict(unit='front', apart={'u_ingress.hub_item_last': r'\gold.u_ingress.hub_item_header '},
               mutation=('rtl/u3ta_ingress.sv', 494, "hub_item_last    <= 1'b1;",
                         "hub_item_last    <= 1'b0;")),
}

DEFAULT = ['0', '19', '23', '20', '11']


def run(command, log, cwd, timeout=None):
    with open(os.path.join(cwd, log), 'w') as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return 'timeout'


def esc(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else '\\' + name + ' '


# ----------------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------------

def copy_sources(proof, unit, side, folder):
    mutation = proof.get('mutation')
    paths = []
    for name in unit['files']:
        target = os.path.join(folder, side, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(os.path.join(ROOT, name)) as source:
            lines = source.readlines()
        if side == 'gate' and mutation and mutation[0] == name:
            _, number, text, replacement = mutation
            if lines[number - 1].count(text) != 1:
                raise SystemExit(f'{name}:{number} does not hold "{text}" exactly once')
            lines[number - 1] = lines[number - 1].replace(text, replacement)
        with open(target, 'w') as copy:
            copy.writelines(lines)
        paths.append(target)
    return paths


# ----------------------------------------------------------------------------
# Netlist of one copy
# ----------------------------------------------------------------------------

def build_side(proof, unit, side, folder):
    files = copy_sources(proof, unit, side, folder)
    define = '-DGATE' if side == 'gate' else ''
    flops = os.path.join(SCRIPTS, 'mutant_proof_flops.v')
    macros = os.path.join(SCRIPTS, 'mutant_proof_macros.sv')
    top = unit['top']

    if unit['kind'] == 'steps':
        cut = f'read_verilog -formal -sv {define} {macros}\n' if unit['cut'] else ''
        pins = ('expose -input w:*.read_shared w:*.idle_gold w:*.idle_gate\n'
                'expose w:*.pins_write w:*.pins_read\n') if unit['cut'] else ''
        script = f"""
{cut}read_slang --top {top} --ignore-assertions {' '.join(files)}
hierarchy -check -top {top}
proc
flatten
memory_map
opt_clean
{pins}tee -q -o {side}.outputs.txt select -list o:*
dffunmap
expose -dff w:*
rename -wire t:$dff
techmap -map {flops}
opt_clean
select -assert-none t:$dff t:$adff t:$aldff t:$dffsr t:$dlatch t:$mem* t:$memrd* t:$memwr*
rename {top} {side}
write_rtlil {side}.raw.il
"""
    else:
        script = f"""
read_slang --top {top} --ignore-assertions {' '.join(files)}
hierarchy -check -top {top}
proc
flatten
opt_clean
rename {top} {side}
write_rtlil {side}.raw.il
"""
    with open(os.path.join(folder, f'{side}.ys'), 'w') as out:
        out.write(script)
    if run(['yosys', '-q', '-l', f'{side}.log', f'{side}.ys'], f'{side}.out', folder) != 0:
        raise SystemExit(f'netlist of the {side} copy failed, see {folder}/{side}.log')

    # The start inputs take the name of the register, so both copies share them.
    with open(os.path.join(folder, f'{side}.raw.il')) as raw:
        text = re.sub(r'\$techmap[0-9]+\\(\S*)\$dff\.start', r'\\start.\1', raw.read())
    with open(os.path.join(folder, f'{side}.named.il'), 'w') as named:
        named.write(text)
    script = f'read_rtlil {side}.named.il\n'
    if unit['kind'] == 'steps':
        script += 'expose -input w:start.*\n'
    script += f'write_rtlil {side}.il\nwrite_json -compat-int {side}.json\n'
    with open(os.path.join(folder, f'{side}.ports.ys'), 'w') as out:
        out.write(script)
    if run(['yosys', '-q', f'{side}.ports.ys'], f'{side}.ports.out', folder) != 0:
        raise SystemExit(f'ports of the {side} copy failed, see {folder}/{side}.ports.out')
    with open(os.path.join(folder, f'{side}.json')) as ports:
        return json.load(ports)['modules'][side]['ports']


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def write_miter(proof, unit, ports, folder):
    listed = os.path.join(folder, 'gold.outputs.txt')
    unit_outputs = set()
    if os.path.exists(listed):
        with open(listed) as names:
            unit_outputs = {line.strip().split('/', 1)[1] for line in names if '/' in line}
    inputs = {}
    for side in ports.values():
        for name, port in side.items():
            if port['direction'] == 'input':
                inputs[name] = len(port['bits'])
    outputs = {n: len(p['bits']) for n, p in ports['gold'].items() if p['direction'] == 'output'}
    if outputs != {n: len(p['bits']) for n, p in ports['gate'].items() if p['direction'] == 'output'}:
        raise SystemExit('the two copies have different outputs')

    # Macros outside the idle list see one shared word in every cycle.
    idle = proof.get('idle', [])
    def source(name):
        match = re.fullmatch(r'(.*)\.idle_(gold|gate)', name)
        if match and match.group(1) not in idle:
            return esc(match.group(1) + '.read_shared')
        return esc(name)

    lines = ['module proof_top (',
             ',\n'.join(f'  input wire [{w - 1}:0] {esc(n)}' for n, w in inputs.items()),
             ');', '']
    for side in ('gold', 'gate'):
        for name, width in outputs.items():
            lines.append(f'  wire [{width - 1}:0] {esc(side + "." + name)};')
        connections = []
        for name, port in ports[side].items():
            signal = source(name) if port['direction'] == 'input' else esc(side + '.' + name)
            connections.append(f'    .{esc(name)}({signal})')
        lines += [f'  {side} u_{side} (', ',\n'.join(connections), '  );', '']

    # Reset and every clock enable in the first step
    first = [f'!{unit["reset"]}'] if unit['reset'] else []
    if unit['kind'] == 'steps':
        first += [f'&{clock}' for clock in unit['clocks']]
    else:
        first += [f'!{clock}' for clock in unit['clocks']]
    lines.append(f'  always @* if ($initstate) assume ({" && ".join(first)});')
    for clock in unit['free_running']:
        lines.append(f'  always @* assume ({clock});')
    for name, value in proof.get('constants', {}).items():
        lines.append(f'  always @* assume ({name} == {value});')
    lines.append('')

    guard = 'if (!$initstate) ' if unit['kind'] == 'steps' else ''
    state = []
    for name in outputs:
        same = f'{esc("gold." + name)} == {esc("gate." + name)}'
        if unit['kind'] == 'steps' and name not in unit_outputs:
            condition = proof.get('apart', {}).get(name)
            state.append(f'  always @* {guard}assert ({same}' + (f' || {condition});' if condition else ');'))
        else:
            lines.append(f'  always @* {guard}assert ({same});')
    registers = len(state)
    state += [f'  always @* {guard}assert ({fact});' for fact in proof.get('invariants', [])]
    if state:
        lines += ['', '`ifdef STATE_EQUAL'] + state + ['`endif']
    lines.append('endmodule')
    with open(os.path.join(folder, 'proof_top.sv'), 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return len(outputs) - registers, registers


# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

def write_job(unit, folder, job, mode, engine, depth=None):
    options = [f'mode {mode}']
    if depth:
        options.append(f'depth {depth}')
    if unit['kind'] == 'latch':
        options.append('multiclock on')
    with open(os.path.join(folder, f'{job}.sby'), 'w') as out:
        out.write('[options]\n' + '\n'.join(options) + '\n\n'
                  f'[engines]\n{engine}\n\n'
                  '[script]\nread_rtlil gold.il\nread_rtlil gate.il\n'
                  'read_verilog -formal proof_top.sv\nprep -top proof_top\n\n'
                  '[files]\ngold.il\ngate.il\nproof_top.sv\n')


AIGER_SCRIPT = """read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal -DSTATE_EQUAL proof_top.sv
prep -top proof_top
flatten
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -zinit proof.aig
"""


# The clocked units go to ABC as one AIGER miter. Its sequential sweep pairs
# the registers, which the SMT induction did not finish in 15 minutes. ABC's
# own bounded search is turned off (-b), because on the large units it spent
# the whole time limit before the sweep began, and the SMT search beside it
# looks for a difference anyway. The closing PDR step gets 600 s (-T) instead
# of 60, because proof 18 needed 48 s to 69 s of it and ran out under load.
def write_aiger_job(folder):
    with open(os.path.join(folder, 'aiger.ys'), 'w') as out:
        out.write(AIGER_SCRIPT)
    with open(os.path.join(folder, 'prove.sh'), 'w') as out:
        out.write('yosys -q -l aiger.log aiger.ys > /dev/null 2>&1 || { echo ERROR > prove.status; exit 1; }\n'
                  'yosys-abc -c "read_aiger proof.aig; fold; strash; print_stats; dprove -b -T 600 -v" > dprove.log 2>&1\n'
                  'if grep -q "Networks are equivalent" dprove.log; then echo PASS > prove.status\n'
                  'elif grep -qi "networks are not equivalent" dprove.log; then echo FAIL > prove.status\n'
                  'else echo UNKNOWN > prove.status; fi\n')


def status_of(folder, job):
    path = os.path.join(folder, job, 'status')
    if job == 'prove' and os.path.exists(os.path.join(folder, 'prove.sh')):
        path = os.path.join(folder, 'prove.status')
    if not os.path.exists(path):
        return 'NONE'
    with open(path) as status:
        words = status.read().split()
    return words[0] if words else 'NONE'


# A search for a difference runs beside the proof, because the proof engine
# can report a failure without a trace. A pass of the proof or a trace of the
# search stops the other engine, and a failed proof waits for the trace.
def race(folder, timeout):
    engines = {}
    for job in ('prove', 'bmc'):
        if job == 'prove' and os.path.exists(os.path.join(folder, 'prove.sh')):
            command = ['bash', 'prove.sh']
        else:
            command = ['sby', '-f', f'{job}.sby']
        log = open(os.path.join(folder, f'{job}.out'), 'w')
        engines[job] = subprocess.Popen(command, cwd=folder, stdout=log,
                                        stderr=subprocess.STDOUT, start_new_session=True)
    deadline = time.time() + timeout
    while any(engine.poll() is None for engine in engines.values()):
        decided = status_of(folder, 'prove') == 'PASS' or status_of(folder, 'bmc') == 'FAIL'
        if decided or time.time() > deadline:
            for engine in engines.values():
                if engine.poll() is None:
                    os.killpg(engine.pid, 15)
                    engine.wait()
            break
        time.sleep(2)


def prove_part(proof, folder, timeout, depth):
    unit = UNITS[proof['unit']]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()

    ports = {side: build_side(proof, unit, side, folder) for side in ('gold', 'gate')}

    # Each pair of registers is claimed equal (or apart only as listed), which
    # makes the claim inductive. The search compares outputs and macro pins
    # alone, so only it can show that a mutant changes the unit.
    compared, registers = write_miter(proof, unit, ports, folder)
    if unit['kind'] == 'steps':
        write_aiger_job(folder)
    else:
        write_job(unit, folder, 'prove', 'prove', 'abc pdr')
    write_job(unit, folder, 'bmc', 'bmc', 'smtbmc yices', depth)
    race(folder, timeout)

    proved = status_of(folder, 'prove')
    found = status_of(folder, 'bmc')
    if proved == 'PASS':
        verdict = 'proven'
    elif found == 'FAIL' or (proved == 'FAIL' and unit['kind'] != 'steps'):
        verdict = 'differ'
    elif proved == 'FAIL':
        verdict = 'refuted'
    else:
        verdict = 'undecided'
    result = dict(unit=proof['unit'], verdict=verdict, prove=proved, bmc=found,
                  seconds=round(time.time() - started), outputs=compared, registers=registers)
    trace = os.path.join(folder, 'bmc', 'engine_0', 'trace.vcd')
    if found == 'FAIL' and os.path.exists(trace):
        result['trace'] = trace
    return result


# A part whose files do not hold the mutation compares two equal copies.
def prove(name, proof, work, timeout, depth):
    parts = proof.get('parts', [proof])
    mutation = proof.get('mutation')
    if mutation and not any(mutation[0] in UNITS[part['unit']]['files'] for part in parts):
        raise SystemExit(f'{mutation[0]} is not a file of the proof')

    results = []
    for part in parts:
        folder = os.path.join(work, name)
        if len(parts) > 1:
            folder = os.path.join(folder, part['unit'])
        held = mutation and mutation[0] in UNITS[part['unit']]['files']
        results.append(prove_part(dict(part, mutation=mutation if held else None),
                                  folder, timeout, depth))

    verdicts = [result['verdict'] for result in results]
    verdict = next((word for word in ('differ', 'refuted', 'undecided') if word in verdicts), 'proven')
    total = dict(name=name, verdict=verdict, seconds=sum(result['seconds'] for result in results))
    if len(parts) > 1:
        total.update(prove='-', bmc='-', parts=results,
                     outputs=sum(result['outputs'] for result in results),
                     registers=sum(result['registers'] for result in results))
    else:
        total.update({key: value for key, value in results[0].items() if key != 'unit'})
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('proofs', nargs='*', default=DEFAULT)
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'mutant_proofs'))
    parser.add_argument('--jobs', type=int, default=2, help='proofs side by side, two threads each')
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for each engine')
    parser.add_argument('--depth', type=int, default=6, help='steps of the search for a difference')
    parser.add_argument('--mutation', nargs=4, metavar=('FILE', 'LINE', 'TEXT', 'REPLACEMENT'),
                        help='another mutant in place of the survivor')
    args = parser.parse_args()

    unknown = [name for name in args.proofs if name not in PROOFS]
    if unknown:
        raise SystemExit(f'no proof named {", ".join(unknown)}')
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = []
        for name in args.proofs:
            proof = dict(PROOFS[name])
            if args.mutation:
                file, line, text, replacement = args.mutation
                proof['mutation'] = (file, int(line), text, replacement)
            futures.append(pool.submit(prove, name, proof, args.work, args.timeout, args.depth))
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except SystemExit as error:
                results.append(dict(name=args.proofs[futures.index(future)], verdict='error',
                                    prove='-', bmc='-', seconds=0, outputs=0,
                                    registers=0, note=str(error)))

    failed = 0
    print(f'{"proof":<16}{"verdict":<11}{"prove":<9}{"bmc":<8}{"outputs":>8}{"registers":>10}{"seconds":>9}')
    for result in results:
        good = result['verdict'] == 'proven'
        failed += not good
        rows = [(result['name'], result, not good)]
        rows += [(f'{result["name"]}:{part["unit"]}', part, False) for part in result.get('parts', [])]
        for label, row, flagged in rows:
            print(f'{label:<16}{row["verdict"]:<11}{row["prove"]:<9}'
                  f'{row["bmc"]:<8}{row["outputs"]:>8}{row["registers"]:>10}{row["seconds"]:>9}'
                  + ('  FAIL' if flagged else '') + (f'  {row["note"]}' if 'note' in row else '')
                  + (f'  trace {row["trace"]}' if 'trace' in row else ''))
    with open(os.path.join(args.work, 'results.json'), 'w') as out:
        json.dump(results, out, indent=2)
    print('MUTANT PROOFS ' + ('PASS' if not failed else f'FAIL ({failed} of {len(results)})'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
