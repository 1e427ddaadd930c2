#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile
import textwrap

from programs import all_cases, FIR_TAPS, FIR_SAMPLES
from spitfire import cache_misses, estimate_cycles, start_meet

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, 'tests', 'cases')
HEADER = '// written by model/gen_cases.py from the reference model, do not edit\n'
END_ADDRESS = 0xFFFF
HEX_LINES = 4096
MODEL_ENTRIES = range(8, 17)

# BIST start edge minus the RUN packet's accepting edge
START_MEET = [('pin', offset) for offset in range(-4, 5)] + [('packet', offset) for offset in (-1, 1, -2, 2)]
START_SOURCE = {'pin': 1, 'packet': 2}
START_ACTING = {'run': 1, 'bist': 2}
END_WORD = 0xFFFFFFFF

README = """\
Test cases
==========

Every file in this folder is written by ``model/gen_cases.py`` from the
reference model in ``model/``. Change the programs or the model, then run
``python3 model/gen_cases.py``. ``python3 model/gen_cases.py --check``
regenerates the cases in a temporary folder and fails if any file differs.

Each case is a folder with these files:

============ ===================================================================
File         Contents
============ ===================================================================
load.hex     ``{address[15:0], data[63:0]}`` per line, written over the fabric
             port in file order while the core is halted
expect.hex   the same format, read back after the core has halted and compared
             exactly
meta.hex     eleven 32-bit words, listed below
program.asm  the program with its PM addresses
============ ===================================================================

Addresses are fabric word addresses (DM at 0x0000, PM at 0x1000), and both
lists end with an entry at address FFFF. Comment lines start with ``//``.

===== ==========================================================================
Word  Meaning
===== ==========================================================================
0     PM start address for the RUN packet
1     cycle limit from RUN to the rise of ``evt_halted``
2     clock cycles from the rise of ``evt_event[0]`` to the rise of
      ``evt_event[1]``, or 0 when not checked
3     mask of ``evt_irq`` lines to raise, 0 for none
4     cycle after RUN at which they rise, held high for 4 cycles
5     1 for the FIR workload, which prints ``FIGURE fir_macs_per_cycle``
6     REG_ENTRIES the case was written for, 0 when it holds for 8 to 16
7     ERROR expected after the run, in which only PCSTACK and LOOPSTACK can
      be set
8     CORE_STATUS expected after the run, bits 31:0
9     CORE_STATUS expected after the run, bits 63:32
10    mask of ``evt_irq`` lines to raise, held high for 4 cycles, each time
      CORE_STATUS shows the core idle, 0 for none
===== ==========================================================================

Word 1 is twice the model's cycle estimate plus 500, and at least 2,000. The
estimate adds one stall for each instruction-cache miss to the issue slots.
Word 2 is set only for code that cannot stall. Words 3 and 10 are never both
set. For word 10 the model raises the lines as soon as the core waits, because
the results do not depend on how long an IDLE waits.

The model refuses a program that reads a register, flag, generator register or
memory word that the program has not set, so no case depends on what an earlier
case left behind. The generator runs each case with every REG_ENTRIES from 8 to
16 unless the case names one, and the interrupt case with the line raised in
every slot from 0 to 160, and fails if any expected word or CORE_STATUS
changes. The bench runs one case alone with ``+test=case +case=NAME``.

The folder ``start_meet`` holds ``outcomes.hex`` for the bench run
``+test=start_meet``, in which a RUN packet meets a BIST start. It has one
32-bit word per case and ends with the word FFFFFFFF.

===== ==========================================================================
Bits  Meaning
===== ==========================================================================
31:24 BIST start by the ``bist_start`` pin (1) or by a BIST_START packet (2)
23:16 BIST start edge minus the edge that accepts the RUN packet, in two's
      complement
15:8  request that acts, RUN (1) or BIST (2)
7:0   ERROR expected after the case
===== ==========================================================================

The BIST start edge is the first rising edge that samples ``bist_start`` high,
or the edge that accepts the BIST_START packet. Every case starts with the core
halted, BIST idle after a passing run, ERROR clear and ``JUMP 0x000`` at PM
address 0x000.

{table}

{fir}
"""


def hex_lines(entries):
    lines = [HEADER]
    for address, data in entries:
        lines.append(f'{address:04x}{data:016x}\n')
    lines.append(f'{END_ADDRESS:04x}{0:016x}\n')
    if len(lines) > HEX_LINES:
        raise ValueError('more entries than the bench memory holds')
    return ''.join(lines)


def expected_entries(case, tile, run):
    addresses = set(run.dm_writes) | {0x1000 + address for address in run.pm_writes}
    for address in case.keep:
        if address in addresses:
            raise ValueError(f'{case.name}: sentinel 0x{address:04x} was written')
        addresses.add(address)
    return [(address, tile.read_fabric(address)) for address in sorted(addresses)]


def outcome(case, tile, run):
    return expected_entries(case, tile, run), tile.status()


def check_independence(case, expected):
    if case.reg_entries == 0:
        for entries in MODEL_ENTRIES:
            tile, run = case.model(reg_entries=entries)
            if outcome(case, tile, run) != expected:
                raise ValueError(f'{case.name}: results change with REG_ENTRIES = {entries}')
    for slot in case.irq_slots:
        tile, run = case.model(irq_slot=slot)
        if not run.interrupts:
            raise ValueError(f'{case.name}: no interrupt taken with the line raised at slot {slot}')
        if outcome(case, tile, run) != expected:
            raise ValueError(f'{case.name}: results change with the interrupt at slot {slot}')


def event_window(run):
    starts = run.event_slots(1)
    ends = run.event_slots(2)
    if len(starts) != 1 or len(ends) != 1 or ends[0] <= starts[0]:
        raise ValueError('expected one EVENT 1 followed by one EVENT 2')
    return starts[0], ends[0]


def generate(case):
    if case.wake and case.irq_mask:
        raise ValueError(f'{case.name}: lines raised at a cycle and on IDLE in one case')
    tile, run = case.model()
    expected, status = outcome(case, tile, run)
    check_independence(case, (expected, status))

    cycles = estimate_cycles(run)
    checked_cycles = 0
    summary = {'case': case, 'slots': len(run.slots), 'cycles': cycles, 'fir': None}
    if case.cycle_check:
        first, last = event_window(run)
        if any(first < slot <= last for slot in cache_misses(run)):
            raise ValueError(f'{case.name}: a fetch can stall between the events')
        checked_cycles = last - first
    if case.fir:
        first, last = event_window(run)
        window = estimate_cycles(run, first, last)
        misses = sum(1 for slot in cache_misses(run) if first < slot <= last)
        summary['fir'] = (last - first, misses, window, FIR_TAPS * FIR_SAMPLES / window)

    meta = [
        case.start,
        max(2000, 2 * cycles + 500),
        checked_cycles,
        case.irq_mask,
        case.irq_cycle,
        int(case.fir),
        case.reg_entries,
        tile.error,
        status & 0xFFFFFFFF,
        status >> 32,
        case.wake,
    ]
    files = {
        'load.hex': hex_lines(case.load_entries()),
        'expect.hex': hex_lines(expected),
        'meta.hex': HEADER + ''.join(f'{word:08x}\n' for word in meta),
        'program.asm': HEADER + '\n'.join(case.program.listing()) + '\n',
    }
    return files, summary


def case_table(summaries):
    rows = [('Case', 'Checks', 'Slots', 'Cycles')]
    for summary in summaries:
        rows.append((summary['case'].name, summary['case'].purpose,
                     str(summary['slots']), str(summary['cycles'])))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def fir_text(summaries):
    for summary in summaries:
        if summary['fir']:
            slots, misses, window, figure = summary['fir']
            return textwrap.fill(f'Between its two events the FIR kernel takes {slots} slots and '
                                 f'{misses} cache misses, about {window} cycles, so the model '
                                 f'expects {figure:.2f} MACs per cycle.', 79)
    return ''


def start_meet_text():
    lines = [HEADER]
    for source, offset in START_MEET:
        acting, error = start_meet(0, offset, source == 'pin')
        refused = 'BIST start' if acting == 'run' else 'RUN'
        lines.append(f'// {source} at {offset:+d}: {acting.upper()} acts, {refused} refused\n')
        lines.append(f'{START_SOURCE[source]:02x}{offset & 0xFF:02x}{START_ACTING[acting]:02x}{error:02x}\n')
    lines.append(f'{END_WORD:08x}\n')
    return ''.join(lines)


def write_cases(folder, verbose):
    summaries = []
    for case in all_cases():
        files, summary = generate(case)
        summaries.append(summary)
        if verbose:
            print(f'{case.name}: {summary["slots"]} slots, about {summary["cycles"]} cycles')
        os.makedirs(os.path.join(folder, case.name), exist_ok=True)
        for name, text in files.items():
            with open(os.path.join(folder, case.name, name), 'w', newline='\n') as handle:
                handle.write(text)
    os.makedirs(os.path.join(folder, 'start_meet'), exist_ok=True)
    with open(os.path.join(folder, 'start_meet', 'outcomes.hex'), 'w', newline='\n') as handle:
        handle.write(start_meet_text())
    if verbose:
        print(f'start_meet: {len(START_MEET)} cases')
        print(fir_text(summaries))
    text = README.replace('{table}', case_table(summaries)).replace('{fir}', fir_text(summaries))
    with open(os.path.join(folder, 'README.rst'), 'w', newline='\n') as handle:
        handle.write(text)


def differences(expected, actual):
    found = []
    comparison = filecmp.dircmp(expected, actual)
    found += [os.path.join(actual, name) for name in comparison.left_only + comparison.right_only]
    _, mismatch, errors = filecmp.cmpfiles(expected, actual, comparison.common_files, shallow=False)
    found += [os.path.join(actual, name) for name in mismatch + errors]
    for name in comparison.common_dirs:
        found += differences(os.path.join(expected, name), os.path.join(actual, name))
    return found


def main():
    parser = argparse.ArgumentParser(description='Write the test cases of tests/cases from the reference model.')
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a temporary folder and fail if any file differs')
    parser.add_argument('--out', default=CASES, help='folder to write (default tests/cases)')
    arguments = parser.parse_args()

    if not arguments.check:
        write_cases(arguments.out, verbose=True)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        write_cases(folder, verbose=False)
        if not os.path.isdir(arguments.out):
            print(f'missing folder {arguments.out}')
            return 1
        found = differences(folder, arguments.out)
        # case folders of other checks (no meta.hex) share tests/cases
        found = [path for path in found
                 if not (os.path.dirname(path) == os.path.normpath(arguments.out)
                         and os.path.isdir(path)
                         and not os.path.exists(os.path.join(path, 'meta.hex')))]
        for path in found:
            print(f'differs from the generator: {os.path.relpath(path, REPOSITORY)}')
        if found:
            return 1
    print('tests/cases matches the generator')
    return 0


if __name__ == '__main__':
    sys.exit(main())
