import os
import shutil
import subprocess
import sys

import numpy
import pytest

import fp32
import gen_cases
import programs
from asm import Program, disassemble
from spitfire import (Tile, UndefinedState, ModelError, AddressGenerator, alu, multiply,
                      cache_misses, estimate_cycles, signed, start_meet, ERROR_LOOPSTACK, ERROR_PCSTACK,
                      ERROR_RUNBUSY, ERROR_BISTBUSY)

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
GENERATOR = os.path.join(HERE, 'gen_cases.py')


def as_float(bits):
    return numpy.array([bits], dtype=numpy.uint32).view(numpy.float32)[0]


def as_bits(value):
    return int(numpy.array([value], dtype=numpy.float32).view(numpy.uint32)[0])


def normal(bits):
    return 0 < bits & 0x7F800000 < 0x7F800000


def ieee_agrees(a, b, result):
    # skip where IEEE gradual underflow and the flush rule part ways
    if not (normal(a) and normal(b)):
        return False
    magnitude = result & 0x7FFFFFFF
    return magnitude == 0 or magnitude > 0x00800000


def operand_pairs(seed, count):
    rng = programs.Rng(seed)
    pairs = []
    for _ in range(count):
        a = programs.random_float(rng, 1, 254)
        kind = rng.below(4)
        if kind == 0:
            b = programs.random_float(rng, 1, 254)
        elif kind == 1:
            b = a & 0xFF800000 | rng.below(1 << 23)
        elif kind == 2:
            b = (a ^ 0x80000000) + rng.between(-3, 3)
        else:
            # 20 to 26 binades apart, around the rounding position
            distance = rng.between(20, 26) << 23
            b = a
            if a & 0x7F800000 > distance:
                b = (a - distance) & 0x7FFFFFFF | rng.below(2) << 31
        pairs.append((a, b & 0xFFFFFFFF))
    return pairs


# fp32 against numpy where the rules agree

@pytest.mark.parametrize('seed', [1, 2, 3])
def test_add_sub_mul_match_numpy(seed):
    checked = 0
    with numpy.errstate(all='ignore'):
        for a, b in operand_pairs(seed, 4000):
            fa, fb = as_float(a), as_float(b)
            for ours, theirs in ((fp32.add(a, b)[0], fa + fb), (fp32.sub(a, b)[0], fa - fb),
                                 (fp32.mul(a, b), fa * fb)):
                expected = as_bits(theirs)
                if fp32.is_nan(expected):
                    expected = fp32.QNAN
                if not ieee_agrees(a, b, expected):
                    continue
                assert ours == expected, (hex(a), hex(b), hex(ours), hex(expected))
                checked += 1
    assert checked > 10000


def test_rounding_ties_to_even():
    one = 0x3F800000
    half_ulp = 0x33800000
    assert fp32.add(one, half_ulp)[0] == one
    assert fp32.add(one + 1, half_ulp)[0] == one + 2
    assert fp32.add(one, half_ulp + 1)[0] == one + 1
    assert fp32.mul(0x3F800001, 0x3F800001) == as_bits(as_float(0x3F800001) * as_float(0x3F800001))


def test_dsp_exceptions_to_ieee():
    # subnormal inputs read as signed zero
    assert fp32.add(0x00000001, 0x00000000)[0] == 0
    assert fp32.mul(0x807FFFFF, 0x40000000) == 0x80000000
    assert fp32.add(0x3F800000, 0x007FFFFF)[0] == 0x3F800000
    # results below the normal range flush to signed zero
    assert fp32.add(0x00800001, 0x80800000)[0] == 0x00000000
    assert fp32.add(0x80800001, 0x00800000)[0] == 0x80000000
    assert fp32.mul(0x00800000, 0x3F000000) == 0
    assert fp32.mul(0x80800000, 0x3F000000) == 0x80000000
    # the flush decision is taken after rounding
    a, b = programs.underflow_boundary_pair()
    assert fp32.mul(a, b) == 0x00800000
    assert fp32.mul(0x3F7FFFFF, 0x00800000) == 0
    # every NaN result is the canonical one
    assert fp32.add(0x7F800001, 0x3F800000)[0] == fp32.QNAN
    assert fp32.add(0xFFC00001, 0x3F800000)[0] == fp32.QNAN
    assert fp32.add(0x7F800000, 0xFF800000)[0] == fp32.QNAN
    assert fp32.mul(0x7F800000, 0x00000001) == fp32.QNAN
    assert fp32.absolute(0xFFC00001) == fp32.QNAN
    assert fp32.negate(0x7F800001) == fp32.QNAN
    # overflow gives infinity and V
    assert fp32.add(0x7F7FFFFF, 0x7F7FFFFF) == (0x7F800000, True)
    assert fp32.add(0x7F7FFFFF, 0x73000000) == (0x7F800000, True)
    assert fp32.add(0x7F7FFFFF, 0x72FFFFFF) == (0x7F7FFFFF, False)
    assert fp32.add(0x7F800000, 0x3F800000) == (0x7F800000, False)
    assert fp32.mul(0x7F7FFFFF, 0x40000000) == 0x7F800000
    # signs of exact zeros
    assert fp32.add(0x80000000, 0x80000000)[0] == 0x80000000
    assert fp32.add(0x80000000, 0x00000000)[0] == 0
    assert fp32.add(0x3F800000, 0xBF800000)[0] == 0


def test_fix_and_float():
    rng = programs.Rng(7)
    for _ in range(3000):
        value = programs.random_float(rng, 100, 157)
        expected = int(numpy.trunc(numpy.float64(as_float(value))))
        assert fp32.to_int(value) == (expected & 0xFFFFFFFF, False)
    assert fp32.to_int(0x4F000000) == (0x7FFFFFFF, True)
    assert fp32.to_int(0xCF000000) == (0x80000000, False)
    assert fp32.to_int(0xCF000001) == (0x80000000, True)
    assert fp32.to_int(0x7FC00000) == (0x7FFFFFFF, True)
    assert fp32.to_int(0xFF800000) == (0x80000000, True)
    assert fp32.to_int(0xBFC00000) == (0xFFFFFFFF, False)
    assert fp32.to_int(0x807FFFFF) == (0, False)
    for _ in range(3000):
        value = rng.next() & 0xFFFFFFFF
        signed = value - (1 << 32) if value >> 31 else value
        assert fp32.from_int(value) == as_bits(numpy.float32(signed))
    assert fp32.from_int(0x01000001) == 0x4B800000
    assert fp32.from_int(0x01000003) == 0x4B800002


def test_compare_min_max():
    assert fp32.compare(0x00000001, 0x80000000) == (True, False, False)
    assert fp32.compare(0xBF800000, 0x3F800000) == (False, True, False)
    assert fp32.compare(0x7FC00000, 0x7FC00000) == (False, False, True)
    assert fp32.compare(0xFF800000, 0xFF7FFFFF) == (False, True, False)
    assert fp32.minimum(0x80000000, 0x00000000) == (0x80000000, False)
    assert fp32.minimum(0x00000000, 0x80000000) == (0x00000000, False)
    assert fp32.maximum(0x00000001, 0x3F800000) == (0x3F800000, False)
    assert fp32.minimum(0x807FFFFF, 0x3F800000) == (0x80000000, False)
    assert fp32.maximum(0x7F800001, 0x3F800000) == (fp32.QNAN, True)
    rng = programs.Rng(9)
    for _ in range(2000):
        a = programs.random_float(rng, 1, 254)
        b = programs.random_float(rng, 1, 254)
        assert fp32.minimum(a, b)[0] == as_bits(min(as_float(a), as_float(b)))
        assert fp32.maximum(a, b)[0] == as_bits(max(as_float(a), as_float(b)))


def test_alu_flags():
    assert alu(1, 0x7F7FFFFF, 0x7F7FFFFF)[1] == (False, False, True)
    assert alu(1, 0x3F800000, 0xBF800000) == (0, (True, False, False))
    assert alu(2, 0x3F800000, 0x40000000) == (0xBF800000, (False, True, False))
    assert alu(1, 0x7FC00000, 0) == (fp32.QNAN, (False, False, True))
    assert alu(3, 0x7FC00000, 0) == (None, (False, False, True))
    assert alu(4, 0xFFC00001, 0) == (fp32.QNAN, (False, False, False))
    assert alu(5, 0x00000000, 0) == (0x80000000, (True, False, False))
    assert alu(8, 0x7FC00000, 0)[1] == (False, False, True)


# integer operations

INTEGER_CASES = [
    (16, 0x7FFFFFFF, 1, 0x80000000, (False, True, True)),
    (16, 0xFFFFFFFF, 1, 0, (True, False, False)),
    (16, 0x80000000, 0x80000000, 0, (True, False, True)),
    (17, 0x80000000, 1, 0x7FFFFFFF, (False, False, True)),
    (17, 0, 1, 0xFFFFFFFF, (False, True, False)),
    (18, 0x80000000, 0x7FFFFFFF, None, (False, True, False)),
    (18, 5, 5, None, (True, False, False)),
    (19, 0xF0F0F0F0, 0xFF00FF00, 0xF000F000, (False, True, False)),
    (20, 0x0F0F0F0F, 0, 0x0F0F0F0F, (False, False, False)),
    (21, 0xFFFFFFFF, 0xFFFFFFFF, 0, (True, False, False)),
    (22, 0xFFFFFFFF, 1, 0xFFFFFFFF, (False, True, False)),
    (23, 0x80000000, 0x7FFFFFFF, 0x7FFFFFFF, (False, False, False)),
    (24, 0xFFFFFFFB, 0, 5, (False, False, False)),
    (24, 0x80000000, 0, 0x80000000, (False, True, True)),
    (25, 0x80000000, 7, 0x80000000, (False, True, False)),
    (26, 0x80000001, 1, 0x00000002, (False, False, False)),
    (26, 0x80000001, 0xFF, 0x40000000, (False, False, False)),
    (26, 0x80000001, 32, 0, (True, False, False)),
    (26, 0x80000001, 0xE0, 0, (True, False, False)),
    (26, 0x80000001, 0x105, 0x00000020, (False, False, False)),
    (27, 0x80000001, 0xFF, 0xC0000000, (False, True, False)),
    (27, 0x80000001, 0xE0, 0xFFFFFFFF, (False, True, False)),
    (27, 0x80000001, 0x80, 0xFFFFFFFF, (False, True, False)),
    (27, 0x7F000001, 0xE1, 0, (True, False, False)),
    (27, 0x80000001, 33, 0, (True, False, False)),
    (27, 0x7F000001, 40, 0, (True, False, False)),
    (27, 0x40000001, 1, 0x80000002, (False, True, False)),
    (28, 0x80000001, 1, 0x00000003, (False, False, False)),
    (28, 0x80000001, 32, 0x80000001, (False, True, False)),
    (28, 0x80000001, 0xFFFFFFFF, 0xC0000000, (False, True, False)),
    (29, 0xDEADBEEF, 0x0804, 0xEE, (False, False, False)),
    (29, 0xDEADBEEF, 0x0000, 0xDEADBEEF, (False, True, False)),
    (29, 0xDEADBEEF, 0x001F, 1, (False, False, False)),
    (30, 0xDEADBEEF, 0x0804, 0xEF0, (False, False, False)),
    (30, 0x00000001, 0x001F, 0x80000000, (False, True, False)),
    (30, 0xDEADBEEF, 0x1010, 0xBEEF0000, (False, True, False)),
]


@pytest.mark.parametrize('op, a, b, result, flags', INTEGER_CASES)
def test_integer_alu(op, a, b, result, flags):
    assert alu(op, a, b) == (result, flags)


def test_reserved_alu_codes_do_nothing():
    for op in (10, 11, 12, 13, 14, 15, 31):
        assert alu(op, 1, 2) == (None, None)


def test_multiplier():
    assert multiply(2, 0xFFFFFFFF, 0xFFFFFFFF) == 1
    assert multiply(2, 0x12345678, 0x9ABCDEF0) == (0x12345678 * 0x9ABCDEF0) & 0xFFFFFFFF
    assert multiply(3, 0xFFFFFFFF, 0xFFFFFFFF) == 0
    assert multiply(3, 0x80000000, 0x80000000) == 0x40000000
    assert multiply(3, 0xFFFFFFFE, 3) == 0xFFFFFFFF
    assert multiply(4, 0xFFFFFFFF, 0xFFFFFFFF) == 0xFFFFFFFE
    assert multiply(5, 0x80000000, 0x80000000) == 0x7FFFFFFF
    assert multiply(5, 0x40000000, 0x40000000) == 0x20000000
    assert multiply(5, 0x40000000, 1) == 1
    assert multiply(5, 0x3FFFFFFF, 1) == 0
    assert multiply(5, 0xFFFFFFFF, 0x40000001) == 0xFFFFFFFF
    assert multiply(1, 0x40400000, 0xC0000000) == 0xC0C00000


# address generators, worked by hand

def sequence(generator, number, modifier, count):
    return [generator.transfer(number, modifier) for _ in range(count)]


def generator_with(i, m, l=0, b=0, reverse=0):
    generator = AddressGenerator(known=True)
    generator.write(0, 0, i)
    generator.write(1, 0, m)
    generator.write(2, 0, l)
    generator.write(3, 0, b)
    generator.reverse = reverse
    return generator


def test_linear_addressing():
    assert sequence(generator_with(0x10, 3), 0, 0, 4) == [0x10, 0x13, 0x16, 0x19]
    assert sequence(generator_with(0x0004, 0xFFFD), 0, 0, 4) == [0x0004, 0x0001, 0xFFFE, 0xFFFB]
    assert sequence(generator_with(0xFFFE, 1), 0, 0, 3) == [0xFFFE, 0xFFFF, 0x0000]


def test_circular_addressing():
    forward = generator_with(0x105, 4, l=11, b=0x100)
    assert sequence(forward, 0, 0, 6) == [0x105, 0x109, 0x102, 0x106, 0x10A, 0x103]
    backward = generator_with(0x101, 0xFFFB, l=11, b=0x100)
    assert sequence(backward, 0, 0, 4) == [0x101, 0x107, 0x102, 0x108]


def test_circular_compare_before_the_wrap():
    # I + M is signed and compared with the buffer before it is taken modulo 2^16
    down = generator_with(0x0003, 0xFFFF, l=16, b=0x0000)
    assert sequence(down, 0, 0, 6) == [0x0003, 0x0002, 0x0001, 0x0000, 0x000F, 0x000E]
    up = generator_with(0xFFFD, 7, l=16, b=0xFFEE)
    assert sequence(up, 0, 0, 3) == [0xFFFD, 0xFFF4, 0xFFFB]
    ending = generator_with(0xFFF9, 4, l=8, b=0xFFF8)
    assert sequence(ending, 0, 0, 4) == [0xFFF9, 0xFFFD, 0xFFF9, 0xFFFD]


@pytest.mark.parametrize('seed', [1, 2])
def test_circular_index_stays_in_the_buffer(seed):
    rng = programs.Rng(seed)
    for _ in range(400):
        length = rng.between(1, 300)
        base = rng.below(0x10000 - length + 1) if rng.percent(50) else rng.choice([0, 0x10000 - length])
        modify = rng.between(-length, length)
        generator = generator_with(base + rng.below(length), modify & 0xFFFF, l=length, b=base)
        for address in sequence(generator, 0, 0, 12):
            assert base <= address < base + length, (base, length, modify, address)


def test_bit_reversed_addressing():
    step_one = generator_with(0, 1, l=8, b=0x40, reverse=1)
    assert sequence(step_one, 0, 0, 8) == [0x40, 0x44, 0x42, 0x46, 0x41, 0x45, 0x43, 0x47]
    step_three = generator_with(0x1235, 3, l=16, b=0x80, reverse=1)
    assert sequence(step_three, 0, 0, 3) == [0x8A, 0x81, 0x8D]
    # with the enable bit of another set, the same registers give a circular buffer
    other_set = generator_with(0x46, 1, l=8, b=0x40, reverse=2)
    assert sequence(other_set, 0, 0, 3) == [0x46, 0x47, 0x40]


def test_bit_reverse_needs_power_of_two():
    with pytest.raises(ModelError):
        generator_with(0, 1, l=6, b=0x40, reverse=1).transfer(0, 0)


# slot timing on small programs

def run_program(build, reg_entries=16, dm=None, irq=(), strict=False, wake=0):
    program = Program(0x040)
    program.label('start')
    build(program)
    tile = Tile(reg_entries, strict=strict)
    for address, word in program.assemble().items():
        tile.pm[address] = word
    for address, word in (dm or {}).items():
        tile.dm[address] = word
    return tile, tile.run(0x040, irq, wake=wake)


def recorded(tile, first, count):
    return [tile.dm[address] for address in range(first, first + count)]


def set_up_buses(program):
    programs.linear(program, 'dm', 0, 0x100, 1)
    programs.linear(program, 'dm', 1, 0x010, 0)
    programs.linear(program, 'pm', 0, 0x300, 0)
    program.ldi_brev('dm', 0)
    program.ldi_brev('pm', 0)
    program.ldi('both', 2, 3)
    program.ldi('both', 3, 5)
    program.nop(2)


def probe(produce, reg, slots):
    def build(program):
        set_up_buses(program)
        produce(program)
        for _ in range(slots):
            program.compute(dm=('store', reg, 0, 0))
        program.halt()
    return build


@pytest.mark.parametrize('produce, delay, value', [
    (lambda program: program.compute(dm=('load', 1, 1, 0)), 4, 0x0000000B0000000A),
    (lambda program: program.compute(pm=('load', 1, 0, 0)), 4, 0x0000000D0000000C),
    (lambda program: program.compute(mul=('mul', 1, 2, 3)), 3, 0x0000000F0000000F),
    (lambda program: program.compute(alu=('add', 1, 2, 3)), 2, 0x0000000800000008),
    (lambda program: program.ldi('both', 1, 0x77), 2, 0x0000007700000077),
])
def test_result_delays(produce, delay, value):
    def with_pm_word(program):
        program.word(0x300, 0x0000000D0000000C)
        probe(produce, 1, 6)(program)
    tile, _ = run_program(with_pm_word, dm={0x010: 0x0000000B0000000A})
    # the first store sits in the slot after the producer
    assert recorded(tile, 0x100, 6) == [0] * (delay - 1) + [value] * (7 - delay)


def test_flags_and_conditions_two_slots_late():
    def build(program):
        set_up_buses(program)
        program.compute(alu=('cmp', 2, 3))
        program.compute('lt', mul=('mul', 4, 3, 3))
        program.compute('lt', mul=('mul', 5, 3, 3))
        program.nop(3)
        program.compute(dm=('store', 4, 0, 0))
        program.compute(dm=('store', 5, 0, 0))
        program.halt()
    tile, _ = run_program(build)
    assert recorded(tile, 0x100, 2) == [0, 25 | 25 << 32]


def test_condition_per_pe_and_branch_on_pe_x():
    def build(program):
        set_up_buses(program)
        program.ldi('x', 4, 1)
        program.ldi('y', 4, 7)
        program.nop(2)
        program.compute(alu=('cmp', 4, 4))
        program.compute(alu=('cmp', 4, 2))
        program.compute('eq', mul=('mul', 5, 3, 2))
        program.compute('lt', mul=('mul', 6, 3, 2))
        program.jump('taken', 'lt')
        program.compute(dm=('store', 2, 0, 0))
        program.label('taken')
        program.compute(dm=('store', 5, 0, 0))
        program.compute(dm=('store', 6, 0, 0))
        program.halt()
    tile, _ = run_program(build)
    assert recorded(tile, 0x100, 2) == [15 | 15 << 32, 15]


@pytest.mark.parametrize('first, second, gap, winner', [
    ({'dm': ('load', 1, 1, 0), 'pm': ('load', 1, 0, 0)}, None, 0, 0x0000000B0000000A),
    ({'dm': ('load', 1, 1, 0)}, {'mul': ('mul', 1, 2, 3)}, 1, 0x0000000B0000000A),
    ({'pm': ('load', 1, 0, 0)}, {'mul': ('mul', 1, 2, 3)}, 1, 0x0000000D0000000C),
    ({'mul': ('mul', 1, 2, 3)}, {'alu': ('add', 1, 2, 3)}, 1, 0x0000000F0000000F),
    ({'dm': ('load', 1, 1, 0)}, {'alu': ('add', 1, 2, 3)}, 2, 0x0000000B0000000A),
])
def test_same_slot_priority(first, second, gap, winner):
    def build(program):
        program.word(0x300, 0x0000000D0000000C)
        set_up_buses(program)
        program.compute(**first)
        if gap > 1:
            program.nop(gap - 1)
        if second:
            program.compute(**second)
        program.nop(4)
        program.compute(dm=('store', 1, 0, 0))
        program.halt()
    tile, run = run_program(build, dm={0x010: 0x0000000B0000000A})
    assert tile.dm[0x100] == winner
    assert run.collisions == 2


def test_ldi_loses_to_multiplier():
    def build(program):
        set_up_buses(program)
        program.compute(mul=('mul', 1, 2, 3))
        program.ldi('both', 1, 0x99)
        program.nop(3)
        program.compute(dm=('store', 1, 0, 0))
        program.halt()
    tile, _ = run_program(build)
    assert tile.dm[0x100] == 15 | 15 << 32


def test_four_results_in_one_slot_on_four_registers():
    def build(program):
        program.word(0x300, 0x0000000D0000000C)
        set_up_buses(program)
        program.ldi('y', 2, 4)
        program.nop()
        program.compute(dm=('load', 1, 1, 0), pm=('load', 2, 0, 0))
        program.compute(mul=('mul', 3, 2, 3))
        program.compute(alu=('add', 4, 2, 3))
        program.compute(dm=('store', 1, 0, 0))
        for reg in range(1, 5):
            program.compute(dm=('store', reg, 0, 0))
        program.halt()
    tile, run = run_program(build, dm={0x010: 0x0000000B0000000A})
    assert recorded(tile, 0x100, 5) == [0, 0x0000000B0000000A, 0x0000000D0000000C,
                                        20 << 32 | 15, 9 << 32 | 8]
    assert run.collisions == 0


@pytest.mark.parametrize('targets, last, mul_cond, winner', [
    ((1, 1, 1, 1), 'alu', 'always', 0x0000000B0000000A),
    ((2, 1, 1, 1), 'alu', 'always', 0x0000000D0000000C),
    ((2, 3, 1, 1), 'ldi', 'always', 15 << 32 | 15),
    ((2, 3, 4, 1), 'ldi', 'always', 0x77 << 32 | 0x77),
    ((2, 3, 1, 1), 'alu', 'eq', 8 << 32 | 15),
    ((2, 3, 1, 1), 'ldi', 'ne', 15 << 32 | 0x77),
])
def test_priority_of_results_in_one_slot(targets, last, mul_cond, winner):
    # PE X sees Z set and PE Y sees it clear
    dm_reg, pm_reg, mul_reg, last_reg = targets

    def build(program):
        program.word(0x300, 0x0000000D0000000C)
        set_up_buses(program)
        program.ldi('x', 6, 3)
        program.ldi('y', 6, 4)
        program.nop(2)
        program.compute(alu=('cmp', 6, 2))
        program.nop()
        program.compute(dm=('load', dm_reg, 1, 0), pm=('load', pm_reg, 0, 0))
        program.compute(mul_cond, mul=('mul', mul_reg, 2, 3))
        if last == 'alu':
            program.compute(alu=('add', last_reg, 2, 3))
        else:
            program.ldi('both', last_reg, 0x77)
        program.nop()
        program.compute(dm=('store', 1, 0, 0))
        program.halt()
    tile, _ = run_program(build, dm={0x010: 0x0000000B0000000A})
    assert tile.dm[0x100] == winner


def probe_after_branch(taken):
    def build(program):
        set_up_buses(program)
        program.ldi('both', 1, 0x11)
        program.nop(2)
        program.compute(mul=('mul', 1, 2, 3))
        program.jump('target', 'always' if taken else 'never')
        program.label('target')
        for _ in range(3):
            program.compute(dm=('store', 1, 0, 0))
        program.halt()
    return build


def test_target_of_a_taken_branch_sees_the_product():
    tile, run = run_program(probe_after_branch(True))
    assert recorded(tile, 0x100, 3) == [15 << 32 | 15] * 3
    assert run.slots.count(None) == 2


def test_branch_not_taken_leaves_the_product_three_slots_late():
    tile, run = run_program(probe_after_branch(False))
    assert recorded(tile, 0x100, 3) == [0x11 << 32 | 0x11] + [15 << 32 | 15] * 2
    assert run.slots.count(None) == 0


@pytest.mark.parametrize('body, expected', [
    (1, [15, 15]),
    (2, [15, 15, 15, 15]),
    (3, [0x11, 15, 15, 15, 15, 15]),
])
def test_short_loop_entry_counts_its_empty_slots(body, expected):
    def build(program):
        set_up_buses(program)
        program.ldi('both', 1, 0x11)
        program.nop(2)
        program.compute(mul=('mul', 1, 2, 3))
        program.do('end', 2)
        for step in range(body):
            if step == body - 1:
                program.label('end')
            program.compute(dm=('store', 1, 0, 0))
        program.halt()
    tile, _ = run_program(build)
    assert recorded(tile, 0x100, len(expected)) == [value << 32 | value for value in expected]


def test_older_load_lands_after_younger_alu():
    def build(program):
        set_up_buses(program)
        program.compute(dm=('load', 1, 1, 0))
        program.compute(alu=('add', 1, 2, 3))
        for _ in range(4):
            program.compute(dm=('store', 1, 0, 0))
        program.halt()
    tile, _ = run_program(build, dm={0x010: 0x0000000B0000000A})
    assert recorded(tile, 0x100, 4) == [0, 8 | 8 << 32, 0x0000000B0000000A, 0x0000000B0000000A]


def test_address_generator_write_seen_next_slot():
    def build(program):
        set_up_buses(program)
        program.ldi_dag('dm', 'i', 0, 0x180)
        program.compute('never', dm=('store', 3, 0, 0))
        program.compute(dm=('store', 2, 0, 0))
        program.halt()
    tile, _ = run_program(build)
    assert tile.dm[0x180] == 5 | 5 << 32
    assert tile.dm[0x181] == 3 | 3 << 32


def slots_between_events(run):
    return run.event_slots(2)[0] - run.event_slots(1)[0]


def test_taken_branch_leaves_two_empty_slots():
    def build(program):
        program.event(1)
        program.jump('next')
        program.label('next')
        program.jump('skip', 'never')
        program.label('skip')
        program.event(2)
        program.halt()
    _, run = run_program(build)
    assert slots_between_events(run) == 5


@pytest.mark.parametrize('body, count, slots', [(1, 5, 9), (2, 5, 14), (3, 5, 17), (3, 0, 5)])
def test_loop_entry_cost(body, count, slots):
    def build(program):
        program.event(1)
        program.do('end', count)
        for step in range(body):
            if step == body - 1:
                program.label('end')
            program.nop()
        program.event(2)
        program.halt()
    _, run = run_program(build)
    assert slots_between_events(run) == slots


def test_jump_with_abort_in_the_last_pass_pops_only_its_own_loop():
    case = programs.loop_abort()
    tile, run = case.model()
    assert recorded(tile, 0x100, 6) == [3 | 3 << 32, 6 | 6 << 32] * 3
    assert tile.error == 0 and tile.loops == []


def test_jump_with_abort_pops_the_loop():
    def build(program):
        set_up_buses(program)
        program.do('end', 10)
        program.compute(dm=('store', 2, 0, 0))
        program.jump('out', abort=True)
        program.nop(2)
        program.label('end')
        program.nop()
        program.label('out')
        program.halt()
    tile, run = run_program(build)
    assert tile.dm[0x101] == 0 and tile.loops == []


def test_full_loop_stack_ignores_the_do():
    def build(program):
        set_up_buses(program)
        for depth in range(5):
            program.do(f'end{depth}', 2)
        program.compute(dm=('store', 2, 0, 0))
        program.nop(2)
        for depth in reversed(range(5)):
            program.label(f'end{depth}')
            program.nop()
        program.halt()
    tile, _ = run_program(build)
    assert tile.error & ERROR_LOOPSTACK
    assert sum(1 for address in range(0x100, 0x120) if tile.dm[address]) == 16


def test_call_and_return():
    def build(program):
        set_up_buses(program)
        program.call('first')
        program.compute(dm=('store', 3, 0, 0))
        program.halt()
        program.label('first')
        program.call('second')
        program.ret()
        program.label('second')
        program.compute(dm=('store', 2, 0, 0))
        program.ret()
    tile, _ = run_program(build)
    assert recorded(tile, 0x100, 2) == [3 | 3 << 32, 5 | 5 << 32]


def test_return_on_empty_stack_goes_to_zero():
    def build(program):
        set_up_buses(program)
        program.ret()
        program.halt()
        program.org(0x000)
        program.compute(dm=('store', 3, 0, 0))
        program.halt()
    tile, run = run_program(build)
    assert tile.error & ERROR_PCSTACK
    assert recorded(tile, 0x100, 1) == [5 | 5 << 32]
    assert run.halt_pc == 0x002


@pytest.mark.parametrize('distance, expected', [(3, 0x11), (4, 0x22)])
def test_core_store_reaches_fetch_after_four_slots(distance, expected):
    replacement = Program(0)
    replacement.ldi('both', 5, 0x22)
    word = replacement.assemble()[0]

    def build(program):
        programs.linear(program, 'dm', 0, 0x100, 1)
        program.ldi_brev('pm', 0)
        program.ldi_brev('dm', 0)
        program.ldi('x', 4, word & 0xFFFFFFFF)
        program.ldi('y', 4, word >> 32)
        program.nop(2)
        programs.linear(program, 'pm', 0, 0, 0)
        program.ldi_dag('pm', 'i', 0, program.here() + 1 + distance)
        program.compute(pm=('store', 4, 0, 0))
        program.nop(distance - 1)
        program.ldi('both', 5, 0x11)
        program.nop(2)
        program.compute(dm=('store', 5, 0, 0))
        program.halt()
    tile, _ = run_program(build)
    assert tile.dm[0x100] & 0xFF == expected


def test_interrupt_after_two_fetched_instructions():
    def build(program):
        set_up_buses(program)
        program.imask(1)
        program.ei()
        program.label('wait')
        program.compute(alu=('add', 2, 2, 3))
        program.nop()
        program.nop()
        program.jump('wait')
        program.org(0x008)
        program.compute(dm=('store', 2, 0, 0))
        program.halt()
    tile, run = run_program(build, irq=[(30, 1)])
    slot, line = run.interrupts[0]
    assert line == 0 and tile.pc_stack and not tile.interrupts_enabled
    assert run.slots[slot - 1] is not None and run.slots[slot] is not None
    assert run.slots[slot + 1] is None and run.slots[slot + 3][0] == 0x008


def test_interrupt_not_taken_with_a_branch_fetched():
    def build(program):
        set_up_buses(program)
        program.imask(2)
        program.ei()
        program.label('wait')
        program.jump('wait')
        program.org(0x010)
        program.halt()
    tile = Tile(16, strict=False)
    program = Program(0x040)
    program.label('start')
    build(program)
    for address, word in program.assemble().items():
        tile.pm[address] = word
    with pytest.raises(ModelError):
        tile.run(0x040, [(30, 2)], max_slots=3000)
    assert tile.run_record.interrupts == [] and tile.interrupts_pending == 2


def test_idle_waits_for_an_interrupt():
    def build(program):
        set_up_buses(program)
        program.imask(4)
        program.ei()
        program.idle()
        program.compute(dm=('store', 2, 0, 0))
        program.halt()
        program.org(0x018)
        program.compute(dm=('store', 3, 0, 0))
        program.rti()
    tile, run = run_program(build, irq=[(100, 4)])
    assert recorded(tile, 0x100, 2) == [5 | 5 << 32, 3 | 3 << 32]
    assert run.interrupts[0][0] >= 100


@pytest.mark.parametrize('offset', [2, 1, 0])
def test_idle_returns_to_the_next_instruction_of_the_loop(offset):
    def build(program):
        set_up_buses(program)
        programs.linear(program, 'dm', 1, 0x140, 1)
        program.ldi('both', 6, 0)
        program.ldi('both', 7, 0)
        program.ldi('both', 1, 1)
        program.nop(2)
        program.imask(1)
        program.ei()
        program.do('end', 3)
        for position in range(6):
            if position == 5:
                program.label('end')
            if position == 0:
                program.compute(alu=('add', 6, 6, 1))
            elif position == 2:
                program.compute(dm=('store', 6, 0, 0))
            elif position == 5 - offset:
                program.idle()
            else:
                program.nop()
        program.halt()
        program.org(0x008)
        program.compute(alu=('add', 7, 7, 1))
        program.nop()
        program.compute(dm=('store', 7, 1, 1))
        program.rti()
    tile, run = run_program(build, wake=1)
    assert recorded(tile, 0x100, 3) == [1 | 1 << 32, 2 | 2 << 32, 3 | 3 << 32]
    assert recorded(tile, 0x140, 3) == [1 | 1 << 32, 2 | 2 << 32, 3 | 3 << 32]
    assert len(run.interrupts) == 3 and tile.loops == []


@pytest.mark.parametrize('count, offset, depth, pc_after', [
    (1, 2, 2, 0x4), (1, 1, 2, 0x5), (3, 0, 2, 0x6), (1, 0, 1, 0x6), (2, 4, 2, 0x2)])
def test_halt_in_a_loop_leaves_it_open_until_its_end_issues(count, offset, depth, pc_after):
    case = programs.loop_halt('halt', 'halt', count, offset)
    tile, run = case.model()
    top = case.program.labels['inner'] - 5
    assert run.halt_pc == top + pc_after
    assert len(tile.loops) == depth
    assert tile.status() == 1 | run.halt_pc << 16 | depth << 26
    if offset == 0 and count > 1:
        assert tile.loops[-1].count == count - 1


def race_program(idle):
    def build(program):
        set_up_buses(program)
        programs.linear(program, 'dm', 1, 0x140, 0)
        program.imask(15)
        program.ei()
        if idle:
            program.idle()
            program.label('after')
            program.halt()
        else:
            program.do('end', 0xFFFF)
            program.label('first')
            program.compute(alu=('add', 2, 2, 3))
            program.nop(2)
            program.label('end')
            program.nop()
        program.org(0x008)
        program.compute(dm=('store', 3, 1, 1))
        program.rti()
    return build


def run_race(idle, rise, halt_slot):
    program = Program(0x040)
    program.label('start')
    race_program(idle)(program)
    tile = Tile(16, strict=False)
    for address, word in program.assemble().items():
        tile.pm[address] = word
    return tile, tile.run(0x040, [(rise, 1)], halt_slot=halt_slot), program.labels


def test_halt_before_the_interrupt_leaves_it_pending():
    tile, run, labels = run_race(False, 40, 40)
    assert not run.interrupts and tile.interrupts_pending == 1 and tile.interrupts_enabled
    assert tile.pc_stack == [] and labels['first'] <= run.halt_pc <= labels['end']
    assert tile.status() == 1 | 1 << 2 | 0xF << 4 | 1 << 8 | run.halt_pc << 16 | 1 << 26


def test_halt_meeting_a_taken_interrupt_lets_it_go_first():
    outcomes = []
    for halt_slot in range(30, 60):
        tile, run, _ = run_race(False, 30, halt_slot)
        handler = any(entry and entry[0] == 0x008 for entry in run.slots)
        if not run.interrupts:
            outcomes.append('h')
            assert tile.interrupts_pending == 1 and tile.interrupts_enabled
        elif not handler:
            outcomes.append('i')
            assert run.halt_pc == 0x008 and len(tile.pc_stack) == 1
            assert not tile.interrupts_enabled and tile.interrupts_pending == 0
            assert tile.status() == 1 | 0xF << 4 | 0x008 << 16 | 1 << 26 | 1 << 32
        else:
            outcomes.append('r')
            assert tile.dm[0x140] == 5 | 5 << 32
    text = ''.join(outcomes)
    assert 'i' in text and text == 'h' * text.count('h') + 'i' * text.count('i') + 'r' * text.count('r')


def test_idle_woken_as_a_halt_stops_it():
    tile, run, labels = run_race(True, 30, 31)
    assert run.interrupts and run.halt_pc == 0x008
    assert tile.pc_stack == [labels['after']] and tile.dm[0x140] == 0
    tile, run, labels = run_race(True, 30, 30)
    assert not run.interrupts and run.halt_pc == labels['after'] and tile.interrupts_pending == 1
    assert tile.status() & 0b110 == 0b100


def test_masked_interrupt_stays_pending():
    def build(program):
        program.imask(1)
        program.ei()
        program.nop(20)
        program.halt()
    tile, run = run_program(build, irq=[(5, 2)])
    assert not run.interrupts and tile.interrupts_pending == 2


def test_halt_lets_writes_land():
    def build(program):
        set_up_buses(program)
        program.compute(mul=('mul', 1, 2, 3))
        program.halt()
        program.ldi('both', 1, 0x55)
    tile, run = run_program(build)
    halt_address = [entry for entry in run.slots if entry][-1][0]
    assert tile.regs[0][1] == 15 and run.halt_pc == halt_address + 1


def test_missing_registers():
    def build(program):
        set_up_buses(program)
        program.ldi('both', 12, 0x12)
        program.ldi('both', 4, 0x4)
        program.nop(2)
        program.compute(alu=('add', 5, 12, 4))
        program.nop(2)
        program.compute(dm=('store', 12, 0, 0))
        program.compute(dm=('store', 5, 0, 0))
        program.halt()
    tile, _ = run_program(build, reg_entries=8)
    assert recorded(tile, 0x100, 2) == [0, 4 | 4 << 32]
    tile, _ = run_program(build, reg_entries=16)
    assert recorded(tile, 0x100, 2) == [0x12 | 0x12 << 32, 0x16 | 0x16 << 32]


def test_strict_model_rejects_unset_state():
    def build(program):
        program.compute(alu=('add', 1, 2, 3))
        program.halt()
    with pytest.raises(UndefinedState):
        run_program(build, strict=True)


# cycle estimate

def test_cache_misses_by_hand():
    def build(program):
        programs.linear(program, 'pm', 0, 0x300, 0)
        program.ldi_brev('pm', 0)
        program.word(0x300, 0)
        program.do('end', 3)
        for step in range(4):
            if step == 3:
                program.label('end')
            program.compute(pm=('load', 1, 0, 0))
        program.halt()
    _, run = run_program(build)
    # every fetch three slots after a PM load goes through the cache: the last body
    # line, then the three lines that were first read directly, then the HALT
    assert len(cache_misses(run)) == 5
    assert estimate_cycles(run) == len(run.slots) + 5


def test_fir_kernel():
    case = programs.fir()
    tile, run = case.model()
    outputs = programs.fir_outputs(tile)
    samples, coefficients = programs.fir_data()
    x = numpy.array([as_float(value) for value in samples], dtype=numpy.float64)
    h = numpy.array([as_float(value) for value in coefficients], dtype=numpy.float64)
    reference = numpy.convolve(x, h)[:programs.FIR_SAMPLES]
    got = numpy.array([as_float(value) for value in outputs], dtype=numpy.float64)
    assert numpy.allclose(got, reference, rtol=0, atol=1e-5)

    # the same sums in FP32 in kernel order: two accumulators, then one add
    for n in (0, 5, 63, 64, 127, 128, 200, 255):
        pair = [numpy.float32(0), numpy.float32(0)]
        for tap in range(programs.FIR_TAPS):
            index = n - programs.FIR_TAPS + 1 + tap
            sample = as_float(samples[index]) if index >= 0 else numpy.float32(0)
            product = numpy.float32(sample * as_float(coefficients[programs.FIR_TAPS - 1 - tap]))
            pair[tap % 2] = product if tap < 2 else numpy.float32(pair[tap % 2] + product)
        assert outputs[n] == as_bits(numpy.float32(pair[0] + pair[1])), n

    first = run.event_slots(1)[0]
    last = run.event_slots(2)[0]
    assert programs.FIR_TAPS * programs.FIR_SAMPLES / estimate_cycles(run, first, last) >= 1.9
    assert max(address for address in case.program.code_addresses()) < programs.FIR_COEFFICIENTS


def test_fir_runs_with_eight_registers():
    case = programs.fir()
    tile_small, _ = case.model(reg_entries=8)
    tile_large, _ = case.model(reg_entries=16)
    assert programs.fir_outputs(tile_small) == programs.fir_outputs(tile_large)


# rounding ties and banks in the cases

def normal_operands(*values):
    return all(fp32.unpack(value)[0] == fp32.NORMAL for value in values)


def rounding_classes(operations):
    found = set()
    for _, op, vectors in operations:
        for vector in vectors:
            for pe, (a, b) in enumerate((vector[0:2], vector[2:4])):
                if op == 'float':
                    place, lsb, _ = programs.rounding(abs(signed(a)))
                    found.add((op, pe, place, lsb))
                elif op == 'fmul' and normal_operands(a, b):
                    product = programs.exact_product(a, b)
                    place, lsb, carry = programs.rounding(product)
                    found.add((op, pe, product >> 47, place, lsb))
                    if carry:
                        found.add((op, pe, 'carry'))
                elif op in ('fadd', 'fsub') and normal_operands(a, b):
                    subtract = op == 'fsub'
                    opposite = (a ^ b) >> 31 != subtract
                    place, lsb, _ = programs.rounding(programs.exact_sum(a, b, subtract))
                    found.add((op, pe, opposite, place, lsb))
    return found


PES = (0, 1)
LSBS = (0, 1)
REQUIRED_ROUNDING = (
    {('float', pe, 'tie', lsb) for pe in PES for lsb in LSBS}
    | {('fmul', pe, lead, 'tie', lsb) for pe in PES for lead in (0, 1) for lsb in LSBS}
    | {('fmul', pe, 'carry') for pe in PES}
    | {(op, pe, opposite, 'tie', lsb)
       for op in ('fadd', 'fsub') for pe in PES for opposite in (False, True) for lsb in LSBS}
)


def test_arith_fp_rounds_ties_in_both_pes():
    operations = programs.arith_fp_operations()
    assert REQUIRED_ROUNDING - rounding_classes(operations) == set()
    # without the rounding vectors the ties are missed
    shortened = [(kind, op, vectors[:20]) for kind, op, vectors in operations]
    assert REQUIRED_ROUNDING - rounding_classes(shortened) != set()


def core_banks(run):
    return ({address >> 8 for address in run.dm_reads}, {address >> 8 for address in run.dm_writes},
            {address >> 8 for address in run.pm_reads}, {address >> 8 for address in run.pm_writes})


def test_banks_case_loads_and_stores_every_bank():
    _, run = programs.banks().model()
    dm_reads, dm_writes, pm_reads, pm_writes = core_banks(run)
    assert dm_reads == dm_writes == set(range(8))
    assert pm_reads == pm_writes == set(range(4))


def test_random_cases_load_and_store_every_dm_bank():
    reads = set()
    writes = set()
    for number in range(programs.RANDOM_CASES):
        _, run = programs.random_case(number).model()
        dm_reads, dm_writes, _, _ = core_banks(run)
        reads |= dm_reads
        writes |= dm_writes
    assert reads == writes == set(range(8))


def test_disassembly_round_trip():
    program = Program(0)
    program.compute('gt', mul=('fmul', 1, 2, 3), alu=('fadd', 4, 5, 6),
                    dm=('load', 7, 1, 2), pm=('store', 3, 2, 1))
    assert disassemble(program.assemble()[0]) == (
        'if gt: r1 = fmul r2, r3; r4 = fadd r5, r6; r7 = dm[i1 += m2]; pm[i2 += m1] = r3')


# RUN packet against a BIST start

@pytest.mark.parametrize('offset, acting, error', [
    (-4, 'bist', ERROR_RUNBUSY),
    (-2, 'bist', ERROR_RUNBUSY),
    (-1, 'bist', ERROR_RUNBUSY),
    (0, 'run', ERROR_BISTBUSY),
    (1, 'run', ERROR_BISTBUSY),
    (4, 'run', ERROR_BISTBUSY),
])
def test_pin_edge_against_run(offset, acting, error):
    assert start_meet(100, 100 + offset, by_pin=True) == (acting, error)


@pytest.mark.parametrize('gap', [1, 2])
@pytest.mark.parametrize('first', ['run', 'bist'])
def test_first_packet_accepted_acts(first, gap):
    run_edge, bist_edge = (20, 20 + gap) if first == 'run' else (20 + gap, 20)
    refused = ERROR_BISTBUSY if first == 'run' else ERROR_RUNBUSY
    assert start_meet(run_edge, bist_edge, by_pin=False) == (first, refused)


def test_two_packets_on_one_edge_are_rejected():
    with pytest.raises(ModelError, match='one packet a cycle'):
        start_meet(7, 7, by_pin=False)


def test_start_meet_cases():
    words = [line for line in gen_cases.start_meet_text().splitlines() if not line.startswith('//')]
    assert words[-1] == 'ffffffff'
    seen = []
    for word in words[:-1]:
        value = int(word, 16)
        source, offset, acting, error = value >> 24, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF
        offset -= 256 if offset & 0x80 else 0
        seen.append((source, offset))
        assert (acting, error) == ((2, ERROR_RUNBUSY) if offset < 0 else (1, ERROR_BISTBUSY))
    assert seen == [(1, offset) for offset in range(-4, 5)] + [(2, -1), (2, 1), (2, -2), (2, 2)]


# generator checks on bad cases

def bad_case(build, **options):
    program = programs.begin()
    programs.linear(program, 'dm', 0, 0x100, 1)
    programs.linear(program, 'pm', 0, 0x300, 0)
    program.ldi_brev('dm', 0)
    program.ldi_brev('pm', 0)
    program.word(0x300, 0)
    programs.load_registers(program, [1] * 16)
    program.nop(2)
    build(program)
    program.halt()
    program.org(0x008)
    program.compute(dm=('store', 1, 0, 0))
    program.rti()
    return programs.Case('bad', 'bad', program, **options)


def test_generator_rejects_register_file_dependence():
    def build(program):
        program.compute(dm=('store', 12, 0, 0))
    with pytest.raises(ValueError, match='REG_ENTRIES'):
        gen_cases.generate(bad_case(build))


def test_generator_rejects_interrupt_timing_dependence():
    def build(program):
        program.imask(1)
        program.ei()
        program.do('end', 40)
        program.compute(alu=('add', 2, 2, 1))
        program.nop()
        program.label('end')
        program.compute(dm=('store', 2, 0, 0))
    with pytest.raises(ValueError, match='interrupt'):
        gen_cases.generate(bad_case(build, irq_mask=1, irq_slots=(30, 40, 50)))


def test_generator_rejects_two_kinds_of_interrupt_line():
    with pytest.raises(ValueError, match='IDLE'):
        gen_cases.generate(bad_case(lambda program: None, irq_mask=1, irq_slots=(30,), wake=1))


def test_generator_rejects_status_dependence_on_the_interrupt_slot():
    # a handler that returns without RTI leaves IE clear unless the second EI follows it
    program = programs.begin()
    programs.linear(program, 'dm', 0, 0x100, 0)
    program.ldi_brev('dm', 0)
    program.imask(1)
    program.ei()
    program.nop(30)
    program.ei()
    program.nop(30)
    program.halt()
    program.org(0x008)
    program.ret()
    with pytest.raises(ValueError, match='interrupt at slot 50'):
        gen_cases.generate(programs.Case('bad', 'bad', program, irq_mask=1, irq_slots=(20, 50)))


def test_meta_words_hold_the_status():
    files, _ = gen_cases.generate(programs.loop_halt('halt', 'halt', 1, 2))
    words = [int(line, 16) for line in files['meta.hex'].splitlines() if not line.startswith('//')]
    assert len(words) == 11
    assert words[8] | words[9] << 32 == 0x0000000008560001 and words[10] == 0


def test_generator_rejects_stalls_in_a_checked_window():
    def build(program):
        program.event(1)
        for _ in range(5):
            program.compute(pm=('load', 2, 0, 0))
        program.event(2)
    with pytest.raises(ValueError, match='stall'):
        gen_cases.generate(bad_case(build, cycle_check=True))


# the committed cases

def test_committed_cases_match_the_generator():
    result = subprocess.run([sys.executable, GENERATOR, '--check'], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_fails_on_a_changed_file(tmp_path):
    copy = tmp_path / 'cases'
    shutil.copytree(os.path.join(REPOSITORY, 'tests', 'cases'), copy)
    expect = copy / 'hazard' / 'expect.hex'
    lines = expect.read_text().splitlines(keepends=True)
    lines[1] = lines[1][:-2] + ('0' if lines[1][-2] != '0' else '1') + '\n'
    expect.write_text(''.join(lines))
    result = subprocess.run([sys.executable, GENERATOR, '--check', '--out', str(copy)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert 'hazard/expect.hex' in result.stdout


def test_check_fails_without_the_start_meet_folder(tmp_path):
    copy = tmp_path / 'cases'
    shutil.copytree(os.path.join(REPOSITORY, 'tests', 'cases'), copy)
    shutil.rmtree(copy / 'start_meet')
    result = subprocess.run([sys.executable, GENERATOR, '--check', '--out', str(copy)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert 'start_meet' in result.stdout
