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
SOURCES = ROOT
ADAPTERS = 4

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
INGRESS_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_ingress.sv', 'rtl/u3ta_crc16.sv', 'rtl/u3ta_ig_crc32.sv']
SEGMENTER_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_segmenter.sv']
COUNTERS_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_counters.sv']
CREDIT_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_credit_mgr.sv']
REORDER_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_reorder.sv']
RX_QUEUE_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_rx_queue.sv', 'rtl/u3ta_sram_256x128.sv',
                  'rtl/u3ta_rf_128x64.sv']
EGRESS_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_egress.sv']
REBUILDER_FILES = ['rtl/u3ta_pkg.sv', 'rtl/u3ta_rebuilder.sv', 'rtl/u3ta_eg_crc32.sv',
                   'rtl/u3ta_eg_crc32_unzero.sv', 'rtl/u3ta_crc16.sv']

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
    'ingress': dict(top='u3ta_ingress', files=INGRESS_FILES, kind='steps', cut=False,
                    clocks=['clock_free', 'clock', 'adapter_clock'], reset='reset_n',
                    free_running=['clock_free']),
    'segmenter': dict(top='u3ta_segmenter', files=SEGMENTER_FILES, kind='steps', cut=False,
                      clocks=['clock_free', 'clock', 'adapter_clock'], reset='reset_n',
                      free_running=['clock_free']),
    'counters': dict(top='u3ta_counters', files=COUNTERS_FILES, kind='steps', cut=False,
                     clocks=['clock', 'ingress_adapter_clock', 'egress_adapter_clock'],
                     reset='reset_n', free_running=['clock']),
    'credit_mgr': dict(top='u3ta_credit_mgr', files=CREDIT_FILES, kind='steps', cut=False,
                       clocks=['clock'], reset='reset_n', free_running=['clock']),
    'reorder': dict(top='u3ta_reorder', files=REORDER_FILES, kind='steps', cut=False,
                    clocks=['clock'], reset='reset_n', free_running=[],
                    parameters={'REORDER_ENTRIES': 32}),
    'rx_queue': dict(top='u3ta_rx_queue', files=RX_QUEUE_FILES, kind='steps', cut=True,
                     clocks=['clock_free', 'clock', 'adapter_clock'], reset='reset_n',
                     free_running=['clock_free'], parameters={'REORDER_ENTRIES': 32}),
    'egress': dict(top='u3ta_egress', files=EGRESS_FILES, kind='steps', cut=False,
                   clocks=['clock_free', 'clock', 'adapter_clock'], reset='reset_n',
                   free_running=['clock_free']),
    'rebuilder': dict(top='u3ta_rebuilder', files=REBUILDER_FILES, kind='steps', cut=False,
                      clocks=['clock'], reset='reset_n', free_running=[],
                      parameters={'REORDER_ENTRIES': 32}),
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Facts of the transmit queue that the induction needs. The descriptor ring
# has three slots, so its 2-bit indices never reach 3 and the counts follow
# from them. The read engine is never behind the output stage, because every
# payload beat that the output has taken, and every beat in the buffer or in
# flight, belongs to a segment that the engine has read or is reading.
def descriptor_beats(slot):
    return (f"(\\queue[{slot}] [31] ? ((\\queue[{slot}] [8:0] + 32'd15) >> 4) : 32'd0)")


def beats_at(index):
    return (f"(({index}) == 0 ? {descriptor_beats(0)} : ({index}) == 1 ? {descriptor_beats(1)} : "
            f"{descriptor_beats(2)})")


def segment_at(index):
    return f"(({index}) == 0 ? \\queue[0] [31] : ({index}) == 1 ? \\queue[1] [31] : \\queue[2] [31])"


def length_at(index):
    return (f"(({index}) == 0 ? \\queue[0] [8:0] : ({index}) == 1 ? \\queue[1] [8:0] : "
            f"\\queue[2] [8:0])")


def queue_facts():
    ahead = ' + '.join(f"((queue_count - engine_count) > {offset} ? "
                       f"{beats_at(f'(queue_out + {offset}) % 3')} : 32'd0)" for offset in range(3))
    out_beats = beats_at('queue_out')
    taken = f"(out_beat < {out_beats} ? out_beat : {out_beats})"
    engine_beats = beats_at('queue_engine')
    return [
        "queue_write != 2'd3 && queue_engine != 2'd3 && queue_out != 2'd3",
        "queue_write == ((queue_out + queue_count) % 3)",
        "queue_write == ((queue_engine + engine_count) % 3)",
        "engine_count <= queue_count",
        "!engine_active || engine_count != 2'd0",
        f"!engine_active || (engine_word <= engine_last_word"
        f" && engine_last_word == ({engine_beats} - 1) >> 1 && engine_odd == {engine_beats} % 2)",
        f"buffer_count + fetch_first_beats + fetch_second_beats + {taken}"
        f" == {ahead} + (engine_active ? 2 * engine_word : 0)",
        "queue_count != 2'd0 || out_beat == 5'd0",
        "buffer_count + fetch_first_beats + fetch_second_beats <= 8",
        f"queue_count == 2'd0 || ({segment_at('queue_out')} ? out_beat < ({length_at('queue_out')} + 19) >> 4"
        f" : out_beat == 5'd0)",
    ] + [f"((({slot} + 3 - queue_out) % 3) >= queue_count) || !\\queue[{slot}] [31]"
         f" || \\queue[{slot}] [8:0] <= 9'd256" for slot in range(3)
    ] + [f"ready_length[{9 * stream + 8}:{9 * stream}] <= 9'd256" for stream in range(8)]


QUEUE_EXPOSE = ['queue_write', 'queue_engine', 'queue_out', 'queue_count', 'engine_count',
                'engine_active', 'engine_word', 'engine_last_word', 'engine_odd', 'out_beat',
                'buffer_count', 'fetch_first_beats', 'fetch_second_beats', 'ready_length',
                'queue?0?', 'queue?1?', 'queue?2?']

INGRESS_BUSY = 'busy || (|adapter_busy)'
ITEM = "hub_item_valid && hub_item_adapter == 2'd{a}"
ITEM_HEADER = "hub_item_valid && hub_item_header && hub_item_adapter == 2'd{a}"
QUEUE_WRITES = ["entry_write_enable && entry_write_address[6:5] == 2'd{a}",
                "close_valid && close_entry[6:5] == 2'd{a}",
                "block_allocate_valid && block_allocate_block[6:5] == 2'd{a}",
                "block_allocate_valid && block_allocate_link && block_allocate_previous[6:5] == 2'd{a}"]

# mutation: (file, line, text, replacement), applied to the gate copy only.
# kind hold: the proof shows that the registers behind the gates of the
# listed adapters keep their value while the gate enable is low, see
# write_hold_top for the conditions of its parts.
# parts: proofs of one mutant on several units, each of which must hold.
# idle: macro instances whose read data is free in cycles without a read.
# apart: registers that may differ between the copies, with the condition
# under which they may.
# invariants: facts of one copy that the induction needs, proved with the rest.
# assume: conditions on the inputs and the original copy in every step.
# induction: prove by SMT k-induction over this many steps in place of ABC.
# premise: what the proof takes on trust, printed with its verdict.
PROOFS = {
    '0': dict(unit='link', apart={'u_credit_mgr.ctrl_confirm': r'!\gate.u_credit_mgr.ctrl_confirm '},
              mutation=('rtl/u3ta_credit_mgr.sv', 518, 'if (output_load) begin',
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
    # Survivor 3 sets the work of transmit stream 6, and with it the enable
    # of the ingress gate of adapter 3, in every cycle. That work feeds the
    # gate enable and nothing else, apart from the gate checks. The parts
    # prove on the unmodified units that no register behind that gate is due
    # to change in a cycle outside reset whose enable is low. An extra edge
    # then loads every such register with its own value, so the mutant can
    # change no output. Each part assumes only what an earlier part proved.
    '3': dict(kind='hold', adapters=[3], parts=[
        dict(label='credit_mgr', unit='credit_mgr', gated=None, work='clear_next',
             guarantee_last=['tx_clear[{a}]']),
        dict(label='queue_release', unit='tx_queue', gated='adapter_clock', work='adapter_work',
             common={'clock': INGRESS_BUSY}, holds=False,
             guarantee=["queue_release_valid && queue_release_stream[2:1] == 2'd{a}"]),
        dict(label='ingress', unit='ingress', gated='adapter_clock', work='adapter_work', engine='pdr',
             common={'clock': 'front_busy || (|front_adapter_busy)'},
             assume_last=['tx_clear[{a}]'],
             assume=["queue_release_valid && queue_release_stream[2:1] == 2'd{a}"],
             guarantee=[ITEM_HEADER],
             guarantee_work=[ITEM]),
        dict(label='segmenter', unit='segmenter', gated='adapter_clock', work='adapter_work', engine='pdr',
             common={'clock': 'segment_busy || (|segment_adapter_busy)'},
             assume_last=['tx_clear[{a}]'],
             assume=[ITEM_HEADER],
             assume_work=[ITEM],
             guarantee=QUEUE_WRITES),
        dict(label='counters', unit='counters', gated='ingress_adapter_clock',
             work='ingress_count_activity'),
        dict(label='tx_queue', unit='tx_queue', gated='adapter_clock', work='adapter_work',
             common={'clock': INGRESS_BUSY},
             expose=QUEUE_EXPOSE,
             invariants=queue_facts(),
             assume_last=['tx_clear[{a}]'],
             assume=QUEUE_WRITES),
    ]),
}

# Survivor 17 sets the transfer term of adapter 0 in the egress work, so
# the egress gate of adapter 0 opens in every cycle. The parts follow proof
# 3 for the registers behind that gate, in the egress unit, the receive
# queue and the counters. The receive queue takes the adapter of a freed
# block from its number, so the rebuilder part proves that the blocks of its
# open packet belong to the packet's adapter. It takes the adapter of links
# and of the tracker's head blocks on trust.
REBUILDER_LAST = ["block_free_valid && block_free_block[6:5] == 2'd{a}",
                  "abort_valid && abort_adapter == 2'd{a}",
                  "local_free_valid && local_free_adapter == 2'd{a}"]
PACKET_BLOCK = "packet_block[6:5] == packet_stream[2:1]"
STORE_DEPTH = 7


# Facts of the rebuilder's output path. A launched slot counts one beat, or
# two for a two-beat word, until it leaves hub_out, and so does the
# outstanding count. The release queue holds one record for each beat in
# flight that carries a release, so a pop never finds it empty. The bit
# positions are those of the packed slot_t (36 bits) and beat_t (17 bits),
# with valid at the top and releases at bit 0, and the part stops if the
# widths change.
def one(condition):
    return f"(({condition}) ? 32'd1 : 32'd0)"


def rebuilder_facts():
    slots = {name: dict(valid=f'{name}[35]', kind=f'{name}[34:33]', two=f'{name}[31]',
                        releases=f'{name}[0]') for name in ('slot_wait', 'slot_arrive')}
    stored = [f"((({slot} + {STORE_DEPTH} - store_read) % {STORE_DEPTH}) < store_count)"
              for slot in range(STORE_DEPTH)]
    beats = ' + '.join([one(slot['valid']) + ' + ' + one(f"{slot['valid']} && {slot['two']}")
                        for slot in slots.values()]
                       + [one('high_valid'), one('align_beat[16]'), one('crc_beat[16]'),
                          'store_count', one('hub_out_valid')])
    releases = ' + '.join([one(f"{slot['valid']} && {slot['releases']}") for slot in slots.values()]
                          + [one('high_valid && high_beat[0]'), one('align_beat[16] && align_beat[0]'),
                             one('crc_beat[16] && crc_beat[0]')]
                          + [one(f"{window} && \\store[{slot}] [0]") for slot, window in enumerate(stored)]
                          + [one('hub_out_valid && port_releases')])
    wait, arrive = slots['slot_wait'], slots['slot_arrive']
    return [f"store_read < {STORE_DEPTH} && store_write < {STORE_DEPTH} && store_count <= {STORE_DEPTH}",
            f"store_write == (store_read + store_count) % {STORE_DEPTH}",
            f"!{wait['two']} || {wait['kind']} == 2'd1",
            f"!{arrive['two']} || {arrive['kind']} == 2'd1",
            f"launch_hold == ({wait['valid']} && {wait['two']})",
            f"!({arrive['valid']} && {arrive['two']}) || !{wait['valid']}",
            f"!high_valid || !{arrive['valid']}",
            "outstanding <= 4'd8",
            f"outstanding == {beats}",
            f"release_count == {releases}"]


REBUILDER_EXPOSE = (['packet_open', 'packet_stream', 'packet_block', 'packet_head',
                     'packet_started', 'packet_beat', 'final_free', 'slot_wait', 'slot_arrive',
                     'high_valid', 'high_beat', 'align_beat', 'crc_beat', 'launch_hold',
                     'store_read', 'store_write', 'store_count', 'outstanding', 'port_releases',
                     'release_count']
                    + [f'store?{slot}?' for slot in range(STORE_DEPTH)])
REBUILDER_WIDTHS = {'slot_wait': 36, 'slot_arrive': 36, 'high_beat': 17, 'align_beat': 17,
                    'crc_beat': 17, 'store[0]': 138}


# A term of the unit's inputs for each adapter, as the clock control's
# vectors are ordered
def per_adapter(term):
    return '{' + ', '.join(term.format(a=adapter) for adapter in reversed(range(ADAPTERS))) + '}'


EGRESS_BUSY = 'busy || (|adapter_busy)'
HEADER_WRITE = "header_write_valid && header_write_stream[2:1] == 2'd{a}"
SEGMENT = "segment_valid && segment_stream[2:1] == 2'd{a}"
HEADER_POP = "header_pop_valid && header_pop_stream[2:1] == 2'd{a}"
ALLOCATE = "allocate_valid && allocate_adapter == 2'd{a}"
RECORD_WRITE = "record_write_valid && record_write_index[6:5] == 2'd{a}"
TRANSFER = per_adapter("tun_in_valid && tun_in_ready && tun_in_adapter == 2'd{a}")

# A part may count a term of another unit as its own work where that unit's
# part shows the term to be in its work: a ready header entry is work of the
# receive queue, and a segment is egress work.
READY = "|head_ready[2 * {a} +: 2]"
SEGMENT_WORK = per_adapter(f'({SEGMENT})')

PROOFS['17'] = dict(kind='hold', adapters=[0],
                    premise='assumes same-adapter links and progress head blocks', parts=[
    dict(label='credit_mgr', unit='credit_mgr', gated=None, work='clear_next',
         guarantee_last=['rx_clear[{a}]']),
    dict(label='rx_ready', unit='rx_queue', gated='adapter_clock', work='adapter_work',
         common={'clock': EGRESS_BUSY}, holds=False,
         invariants=['record_head[6:5] == record_stream[2:1]'],
         guarantee_work=[READY]),
    dict(label='rebuilder', unit='rebuilder', gated=None, work=f'adapter_work | {per_adapter(READY)}',
         common={'clock': EGRESS_BUSY},
         expose=REBUILDER_EXPOSE, widths=REBUILDER_WIDTHS,
         given=["link_read_next[6:5] == link_read_block[6:5]",
                "!progress_valid || progress_head_block[6:5] == packet_stream[2:1]",
                "record_head[6:5] == lookup_adapter"],
         invariants=[f"!packet_open || !packet_started || {PACKET_BLOCK}",
                     "!packet_open || packet_head[6:5] == packet_stream[2:1]",
                     f"!final_free || {PACKET_BLOCK}",
                     "packet_started || packet_beat == 7'd0"] + rebuilder_facts(),
         guarantee_last=REBUILDER_LAST,
         guarantee=[HEADER_POP]),
    dict(label='egress', unit='egress', gated='adapter_clock', work=f'adapter_work | {TRANSFER}',
         common={'clock': EGRESS_BUSY},
         assume_last=['rx_clear[{a}]'],
         guarantee=[HEADER_WRITE, SEGMENT],
         guarantee_work=[HEADER_WRITE, SEGMENT]),
    dict(label='reorder', unit='reorder', gated=None, work='adapter_busy',
         common={'clock': EGRESS_BUSY},
         guarantee_last=[RECORD_WRITE]),
    dict(label='allocate', unit='reorder', gated=None, work=f'adapter_busy | {SEGMENT_WORK}',
         common={'clock': EGRESS_BUSY},
         guarantee=[ALLOCATE]),
    dict(label='counters', unit='counters', gated='egress_adapter_clock',
         work='egress_count_activity'),
    dict(label='rx_queue', unit='rx_queue', gated='adapter_clock', work='adapter_work',
         common={'clock': EGRESS_BUSY},
         assume_last=['rx_clear[{a}]', RECORD_WRITE] + REBUILDER_LAST,
         assume_work=[HEADER_WRITE],
         assume=[HEADER_POP, ALLOCATE, SEGMENT, HEADER_WRITE]),
])

# Survivor 6 loads the fields of tracker entry 18 at the allocation of entry
# 2 and leaves them at the allocation of entry 18. The tracker takes the
# lowest free entry, so entry 18 is taken only with 18 entries live. The
# proof assumes the bound of the specification, section 3.6, which is argued
# there over the egress path and not proved here. A DPH is assumed to be
# accepted only while at most 17 entries are live, one more than the 16 that
# the specification allows beside the arriving DPH. It also assumes the
# rebuilder's rule that it follows only a live entry.
# The progress outputs may differ while progress_valid is low, because the
# rebuilder reads them only behind that flag.
ENTRY_LIMIT = 17
ENTRY_HIGH = 18


def live_entries():
    return ' + '.join(f"{{5'd0, \\gold.entry_valid [{entry}]}}" for entry in range(32))


def entry_apart(name):
    return (f"!\\gold.entry_valid [{ENTRY_HIGH}] && ((\\gold.{name}  ^ \\gate.{name} )"
            f" & ~(32'd1 << {ENTRY_HIGH})) == 32'd0")


PROOFS['6'] = dict(
    unit='reorder',
    mutation=('rtl/u3ta_reorder.sv', 337, "free_index == ENTRY_BITS'(entry)",
              "free_index == (entry == 18 ? ENTRY_BITS'(2) : ENTRY_BITS'(entry))"),
    assume=[f"!(header_write_valid && header_write_dph && !rx_clear[header_write_stream[2:1]])"
            f" || ({live_entries()}) <= 6'd{ENTRY_LIMIT}",
            r"!progress_valid || \gold.entry_valid [progress_entry]"],
    apart=dict({f'progress_{name}': '!progress_valid'
                for name in ('head_block', 'beats', 'written', 'error')},
               **{f'entry_{name}[{ENTRY_HIGH}]': f'!\\gold.entry_valid [{ENTRY_HIGH}]'
                  for name in ('stream', 'tag', 'header', 'head', 'committed')},
               **{f'entry_{name}': entry_apart(f'entry_{name}')
                  for name in ('written', 'error', 'owned')}),
    induction=2,
    premise='assumes at most 17 live entries at a DPH',
    invariants=[f"\\gold.entry_valid [31:{ENTRY_HIGH}] == {32 - ENTRY_HIGH}'d0",
                f"!\\gold.finish_valid  || \\gold.finish_entry  < 5'd{ENTRY_HIGH}"])

DEFAULT = ['0', '19', '23', '20', '11', '3', '6', '17']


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

# A patched copy of the sources can move a line a few places, so the
# mutated text is looked for near its line when it is not on it.
def mutation_line(name, lines, number, text, reach=10):
    if number <= len(lines) and lines[number - 1].count(text) == 1:
        return number
    near = [index + 1 for index in range(max(0, number - 1 - reach), min(len(lines), number + reach))
            if lines[index].count(text) == 1]
    if len(near) != 1:
        raise SystemExit(f'{name}:{number} does not hold "{text}" exactly once, nor one line within {reach}')
    return near[0]


def copy_sources(proof, unit, side, folder):
    mutation = proof.get('mutation')
    paths = []
    for name in unit['files']:
        target = os.path.join(folder, side, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        base = SOURCES if name.startswith(('rtl/', 'macros/')) else ROOT
        with open(os.path.join(base, name)) as source:
            lines = source.readlines()
        if name == 'scripts/mutant_proof_link.sv':
            with open(os.path.join(SOURCES, 'rtl/u3ta_tx_queue.sv')) as queue:
                if 'tun_out_mark' not in queue.read():
                    lines = [line for line in lines if 'tun_out_mark' not in line]
        if side == 'gate' and mutation and mutation[0] == name:
            _, number, text, replacement = mutation
            number = mutation_line(name, lines, number, text)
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
    parameters = ''.join(f' -G {name}={value}' for name, value in unit.get('parameters', {}).items())

    if unit['kind'] == 'steps':
        cut = f'read_verilog -formal -sv {define} {macros}\n' if unit['cut'] else ''
        pins = ('expose -input w:*.read_shared w:*.idle_gold w:*.idle_gate\n'
                'expose w:*.pins_write w:*.pins_read\n') if unit['cut'] else ''
        script = f"""
{cut}read_slang --top {top}{parameters} --ignore-assertions {' '.join(files)}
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
    guard = 'if (!$initstate) ' if unit['kind'] == 'steps' else ''
    for fact in proof.get('assume', []):
        lines.append(f'  always @* {guard}assume ({fact});')
    lines.append('')

    apart = proof.get('apart', {})
    unknown = sorted(set(apart) - set(outputs))
    if unknown:
        raise SystemExit(f'apart names no register or output of the unit: {", ".join(unknown)}')
    state = []
    for name in outputs:
        same = f'{esc("gold." + name)} == {esc("gate." + name)}'
        claim = f'  always @* {guard}assert ({same}' + (f' || {apart[name]});' if name in apart else ');')
        if unit['kind'] == 'steps' and name not in unit_outputs:
            state.append(claim)
        else:
            lines.append(claim)
    registers = len(state)
    state += [f'  always @* {guard}assert ({fact});' for fact in proof.get('invariants', [])]
    if state:
        lines += ['', '`ifdef STATE_EQUAL'] + state + ['`endif']
    lines.append('endmodule')
    with open(os.path.join(folder, 'proof_top.sv'), 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return len(outputs) - registers, registers


# ----------------------------------------------------------------------------
# Registers behind a closed adapter gate
# ----------------------------------------------------------------------------

# Every flop clocked by bit N of the gate's clock input is retyped
# hold_flop_N, so that the map gives it a moved_N flag. The netlist stops
# if a flop takes its clock from anything but an input, which would hide it
# from the selection.
def build_hold_side(proof, part, unit, folder):
    files = copy_sources(proof, unit, 'gate', folder)
    macros = os.path.join(SCRIPTS, 'mutant_proof_macros.sv')
    maps = ' '.join('-map ' + os.path.join(SCRIPTS, name)
                    for name in ('mutant_proof_hold_flops.v', 'mutant_proof_flops.v'))
    top = unit['top']
    gated = part['gated']
    parameters = ''.join(f' -G {name}={value}' for name, value in unit.get('parameters', {}).items())
    cut = f'read_verilog -formal -sv {macros}\n' if unit['cut'] else ''
    pins = 'expose -input w:*.read_shared w:*.idle_gold\n' if unit['cut'] else ''
    retype = ''.join(f'chtype -set hold_flop_{adapter} w:{gated}?{adapter}? %co:+[CLK] t:$dff %i\n'
                     for adapter in range(ADAPTERS)) if gated else ''
    split = f'splitnets -ports w:{gated}\nopt_clean\n' if gated else ''
    script = f"""
{cut}read_slang --top {top}{parameters} --ignore-assertions {' '.join(files)}
hierarchy -check -top {top}
proc
flatten
memory_map
opt_clean
{pins}dffunmap
{split}select -assert-none t:$dff %ci1:+[CLK] t:$dff %d i:* %d
rename -wire t:$dff
{retype}techmap {maps}
opt_clean
select -assert-none t:$dff t:$adff t:$aldff t:$dffsr t:$dlatch t:$mem* t:$memrd* t:$memwr* t:hold_flop_*
rename {top} unit
write_rtlil unit.raw.il
"""
    with open(os.path.join(folder, 'unit.ys'), 'w') as out:
        out.write(script)
    if run(['yosys', '-q', '-l', 'unit.log', 'unit.ys'], 'unit.out', folder) != 0:
        raise SystemExit(f'netlist of {top} failed, see {folder}/unit.log')

    with open(os.path.join(folder, 'unit.raw.il')) as raw:
        text = raw.read()
    text = re.sub(r'\$techmap[0-9]+\\(\S*)\$dff\.start', r'\\start.\1', text)
    text = re.sub(r'\$techmap[0-9]+\\(\S*)\$dff\.moved_([0-9])', r'\\moved_\2.\1', text)
    with open(os.path.join(folder, 'unit.named.il'), 'w') as named:
        named.write(text)
    shown = ''.join(f'expose w:{name}\n' for name in part.get('expose', []))
    script = ('read_rtlil unit.named.il\nexpose -input w:start.*\nexpose w:moved_*\n' + shown +
              'write_rtlil unit.il\nwrite_json -compat-int unit.json\n')
    with open(os.path.join(folder, 'unit.ports.ys'), 'w') as out:
        out.write(script)
    if run(['yosys', '-q', 'unit.ports.ys'], 'unit.ports.out', folder) != 0:
        raise SystemExit(f'ports of {top} failed, see {folder}/unit.ports.out')
    with open(os.path.join(folder, 'unit.json')) as ports:
        return json.load(ports)['modules']['unit']['ports']


# The gate enables are modelled as u3ta_clock_ctrl registers them, from the
# unit's own work and a free input for the work of every other unit. The
# gates under proof are held open, so a flop behind them takes its next
# value in every step, and every other gate is a free input. The claim then
# holds for the design with those gates open, which the mutant and the
# design both match. Conditions name the adapter as {a}.
def write_hold_top(proof, part, unit, ports, folder):
    gated = part['gated']
    adapters = proof['adapters']
    inputs, moved = {}, {}
    for name, port in ports.items():
        if port['direction'] == 'input':
            inputs[name] = len(port['bits'])
        elif re.fullmatch(r'moved_[0-9]\..*', name):
            moved.setdefault(int(name[6]), []).append(name)
    for name, width in part.get('widths', {}).items():
        if name not in ports or len(ports[name]['bits']) != width:
            raise SystemExit(f'{part["unit"]}: {name} is not {width} bits wide')
    tied = set(unit['free_running'])
    if gated:
        tied |= {f'{gated}[{adapter}]' for adapter in adapters}
    free = {name: width for name, width in inputs.items() if name not in tied}

    lines = ['module proof_top (',
             ',\n'.join([f'  input wire [{w - 1}:0] {esc(n)}' for n, w in free.items()]
                        + [f'  input wire [{ADAPTERS - 1}:0] other_work']),
             ');', '']
    for name, port in ports.items():
        if port['direction'] == 'output':
            lines.append(f'  wire [{len(port["bits"]) - 1}:0] {esc(name)};')
    connections = []
    for name, port in ports.items():
        signal = "1'b1" if name in tied else esc(name)
        connections.append(f'    .{esc(name)}({signal})')
    lines += ['  unit u_unit (', ',\n'.join(connections), '  );', '']

    lines += [f'  wire [{ADAPTERS - 1}:0] own  = {part["work"]};',
              f'  wire [{ADAPTERS - 1}:0] work = own | other_work;',
              f'  reg  [{ADAPTERS - 1}:0] work_last;',
              f'  reg  [{ADAPTERS - 1}:0] own_last;',
              f'  reg  [{ADAPTERS - 1}:0] enable;',
              '',
              '  always @($global_clock) begin',
              '    own_last  <= own;',
              f"    work_last <= !reset_n ? {ADAPTERS}'hf : work;",
              f"    enable    <= !reset_n ? {ADAPTERS}'hf : work | work_last;",
              '  end',
              '',
              '  always @* if ($initstate) assume (!reset_n);',
              '']

    # Every other gate opens in the step after a reset step, as its enable
    # register is reset to 1. A common gate also opens for the unit's own
    # activity of the two steps before, as the clock control registers it.
    others = [name for name in unit['clocks'] if name in free]
    if others:
        opened = ' && '.join(f'&{esc(name)}' for name in others)
        lines += ['  reg reset_last;',
                  '  always @($global_clock) reset_last <= !reset_n;',
                  f'  always @* if ($initstate || reset_last) assume ({opened});',
                  '']
    for number, (clock, activity) in enumerate(part.get('common', {}).items()):
        lines += [f'  wire active_{number} = {activity};',
                  f'  reg  active_last_{number};',
                  f'  reg  opened_{number};',
                  '',
                  '  always @($global_clock) begin',
                  f'    active_last_{number} <= !reset_n || active_{number};',
                  f'    opened_{number}      <= !reset_n || active_{number} || active_last_{number};',
                  '  end',
                  '',
                  f'  always @* if (!$initstate && opened_{number}) assume ({esc(clock)});',
                  '']

    # given: conditions on the unit's inputs that no part proves, printed
    # with the verdict as the premise of the proof.
    for fact in part.get('given', []):
        lines.append(f'  always @* if (!$initstate && reset_n) assume ({fact});')
    checked = 0
    for fact in part.get('invariants', []):
        lines.append(f'  always @* if (!$initstate) assert ({fact});')
        checked += 1
    # assume and guarantee: the gate is open in a step where the condition
    # holds. The _work forms claim that the work of the step covers the
    # condition, and the _last forms the work of the step before. The
    # guarantees claim this of the unit's own work.
    claims = [('assume', 'assume', 'enable'), ('assume_work', 'assume', 'work'),
              ('assume_last', 'assume', 'work_last'),
              ('guarantee', 'assert', 'enable'), ('guarantee_work', 'assert', 'own'),
              ('guarantee_last', 'assert', 'own_last')]
    # No claim is made in a reset step, as the registers take their reset
    # values there whatever their inputs.
    for adapter in adapters:
        for key, kind, cover in claims:
            for condition in part.get(key, []):
                lines.append(f'  always @* if (!$initstate && reset_n) {kind} ({cover}[{adapter}] || '
                             f'!({condition.format(a=adapter)}));')
                checked += kind == 'assert'
        if part.get('holds', True):
            for name in moved.get(adapter, []):
                lines.append(f'  always @* if (!$initstate && reset_n) assert (enable[{adapter}] || '
                             f'!{esc(name)});')
            checked += len(moved.get(adapter, []))
    lines.append('endmodule')
    with open(os.path.join(folder, 'proof_top.sv'), 'w') as out:
        out.write('\n'.join(lines) + '\n')
    held = sum(len(moved.get(adapter, [])) for adapter in adapters) if part.get('holds', True) else 0
    return checked, held


# k-induction over three steps covers the two work cycles that a gate
# enable looks back on. Parts that need facts of their own state beyond
# that go to ABC's PDR, which finds them itself.
HOLD_DEPTH = 3


def write_hold_job(folder, job, mode, engine, depth=None):
    options = [f'mode {mode}'] + ([f'depth {depth}'] if depth else [])
    with open(os.path.join(folder, f'{job}.sby'), 'w') as out:
        out.write('[options]\n' + '\n'.join(options) + '\n\n'
                  f'[engines]\n{engine}\n\n'
                  '[script]\nread_rtlil unit.il\n'
                  'read_verilog -formal proof_top.sv\nprep -top proof_top\n\n'
                  '[files]\nunit.il\nproof_top.sv\n')


def prove_hold_part(proof, part, folder, timeout, depth):
    unit = UNITS[part['unit']]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    ports = build_hold_side(proof, part, unit, folder)
    checked, flops = write_hold_top(proof, part, unit, ports, folder)
    if checked == 0:
        raise SystemExit(f'{part["unit"]}: nothing to check behind the gate')
    if part.get('engine') == 'pdr':
        write_hold_job(folder, 'prove', 'prove', 'abc pdr')
    else:
        write_hold_job(folder, 'prove', 'prove', 'smtbmc yices', HOLD_DEPTH)
    write_hold_job(folder, 'bmc', 'bmc', 'smtbmc yices', depth)
    race(folder, timeout)

    proved = status_of(folder, 'prove')
    found = status_of(folder, 'bmc')
    if proved == 'PASS':
        verdict = 'proven'
    elif found == 'FAIL' or proved == 'FAIL':
        verdict = 'differ'
    else:
        verdict = 'undecided'
    result = dict(unit=part['label'], verdict=verdict, prove=proved, bmc=found,
                  seconds=round(time.time() - started), outputs=checked, registers=flops)
    for job in ('bmc', 'prove'):
        trace = os.path.join(folder, job, 'engine_0', 'trace.vcd')
        if status_of(folder, job) == 'FAIL' and os.path.exists(trace):
            result['trace'] = trace
    return result


# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

def write_job(unit, folder, job, mode, engine, depth=None, define=''):
    options = [f'mode {mode}']
    if depth:
        options.append(f'depth {depth}')
    if unit['kind'] == 'latch':
        options.append('multiclock on')
    with open(os.path.join(folder, f'{job}.sby'), 'w') as out:
        out.write('[options]\n' + '\n'.join(options) + '\n\n'
                  f'[engines]\n{engine}\n\n'
                  '[script]\nread_rtlil gold.il\nread_rtlil gate.il\n'
                  f'read_verilog -formal {define}proof_top.sv\nprep -top proof_top\n\n'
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
# search stops the other engine, and a failed proof waits for the trace
# unless stop_on_fail is set. Returns whether the time ran out.
def race(folder, timeout, stop_on_fail=False):
    engines = {}
    for job in ('prove', 'bmc'):
        if job == 'prove' and os.path.exists(os.path.join(folder, 'prove.sh')):
            command = ['bash', 'prove.sh']
        else:
            command = ['sby', '-f', f'{job}.sby']
        log = open(os.path.join(folder, f'{job}.out'), 'w')
        try:
            engines[job] = subprocess.Popen(command, cwd=folder, stdout=log,
                                            stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            log.write(f'{error}\n')
    deadline = time.time() + timeout
    while any(engine.poll() is None for engine in engines.values()):
        proved = status_of(folder, 'prove')
        decided = proved == 'PASS' or (stop_on_fail and proved == 'FAIL') or status_of(folder, 'bmc') == 'FAIL'
        if decided or time.time() > deadline:
            for engine in engines.values():
                if engine.poll() is None:
                    os.killpg(engine.pid, 15)
                    engine.wait()
            break
        time.sleep(2)
    return time.time() > deadline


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
    if proof.get('induction'):
        write_job(unit, folder, 'prove', 'prove', 'smtbmc yices', proof['induction'], '-DSTATE_EQUAL ')
    elif unit['kind'] == 'steps':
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
    if 'premise' in proof:
        result['note'] = proof['premise']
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
            folder = os.path.join(folder, part.get('label', part['unit']))
        held = mutation and mutation[0] in UNITS[part['unit']]['files']
        if proof.get('kind') == 'hold':
            results.append(prove_hold_part(dict(proof, mutation=mutation if held else None),
                                           part, folder, timeout, depth))
        else:
            results.append(prove_part(dict(part, mutation=mutation if held else None),
                                      folder, timeout, depth))

    verdicts = [result['verdict'] for result in results]
    verdict = next((word for word in ('differ', 'refuted', 'undecided') if word in verdicts), 'proven')
    total = dict(name=name, verdict=verdict, seconds=sum(result['seconds'] for result in results))
    if 'premise' in proof:
        total['note'] = proof['premise']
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
    parser.add_argument('--sources', default=ROOT,
                        help='folder that holds the rtl/ and macros/ to prove, such as a patched copy')
    args = parser.parse_args()

    global SOURCES
    SOURCES = os.path.abspath(args.sources)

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
