import fp32
from asm import Program, ALU_OPS
from spitfire import Tile, ModelError, UndefinedState

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
CODE_ORIGIN = 0x040


# the cases use their own generator because Python's may change between versions
class Rng:

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def percent(self, chance):
        return self.below(100) < chance


class Case:

    def __init__(self, name, purpose, program, dm=None, reg_entries=0, irq_mask=0, irq_cycle=0,
                 irq_slots=(), fir=False, cycle_check=False, keep=(), wake=0):
        self.name = name
        self.purpose = purpose
        self.program = program
        self.start = program.labels['start']
        self.dm = dict(dm or {})
        self.reg_entries = reg_entries
        self.irq_mask = irq_mask
        self.irq_cycle = irq_cycle
        self.irq_slots = tuple(irq_slots)
        self.fir = fir
        self.cycle_check = cycle_check
        self.keep = tuple(keep)
        self.wake = wake

    def load_entries(self):
        entries = dict(self.dm)
        for address, word in self.program.assemble().items():
            entries[0x1000 + address] = word
        return sorted(entries.items())

    def model(self, reg_entries=None, irq_slot=None):
        tile = Tile(reg_entries or self.reg_entries or 16, strict=True)
        for address, word in self.load_entries():
            tile.write_fabric(address, word)
        irq = []
        if self.irq_mask:
            irq.append((self.irq_slots[0] if irq_slot is None else irq_slot, self.irq_mask))
        return tile, tile.run(self.start, irq, wake=self.wake)


def pair(low, high):
    return (high & MASK32) << 32 | (low & MASK32)


FP_SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC00001,
    0x00000001, 0x007FFFFF, 0x807FFFFF, 0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF,
    0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x3FC00000, 0x3F800001, 0x3F7FFFFF, 0x33800000,
    0xB3800000, 0x34000000, 0x33800001, 0x4B7FFFFF, 0x4B800000, 0x4F000000, 0xCF000000,
    0x73000000, 0x1F800000, 0x20000000,
]

INT_SPECIALS = [
    0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0x40000000,
    0x0000FFFF, 0xFFFF0000, 0x55555555, 0xAAAAAAAA, 0x0000001F, 0x00000020, 0x00000021,
    0x000000E0, 0x000000DF, 0x00000080, 0x0000007F, 0x00000805, 0x00001F03, 0x01000001,
]


def random_float(rng, low_exponent=100, high_exponent=154):
    return rng.below(2) << 31 | rng.between(low_exponent, high_exponent) << 23 | rng.below(1 << 23)


def random_value(rng):
    pick = rng.below(100)
    if pick < 30:
        return rng.choice(FP_SPECIALS)
    if pick < 50:
        return rng.choice(INT_SPECIALS)
    if pick < 68:
        return random_float(rng, 120, 134)
    if pick < 78:
        # near rounding ties
        base = rng.choice([0x3F800000, 0x3F800001, 0x40000000, 0x4B7FFFFF])
        return base + rng.between(-2, 2) if rng.percent(50) else rng.choice([0x33800000, 0x34000000, 0xB3800000])
    if pick < 86:
        return short_float(rng)
    return rng.next() & MASK32


# products of two such values often land exactly on a rounding tie
def short_float(rng):
    zeros = rng.between(10, 12)
    fraction = (rng.below(1 << (23 - zeros)) | 1) << zeros
    return rng.below(2) << 31 | rng.between(120, 134) << 23 | fraction


# rounding of exact results

def rounding(magnitude):
    # (place of the dropped part against half an ulp, kept lsb, carry out of the significand)
    dropped = magnitude.bit_length() - 24
    if dropped <= 0:
        return 'exact', 0, False
    kept = magnitude >> dropped
    rest = magnitude & ((1 << dropped) - 1)
    half = 1 << (dropped - 1)
    if rest == 0:
        place = 'exact'
    elif rest < half:
        place = 'below'
    elif rest == half:
        place = 'tie'
    else:
        place = 'above'
    up = place == 'above' or (place == 'tie' and kept & 1 == 1)
    return place, kept & 1, up and (kept + 1) >> 24 == 1


def significand(bits):
    return fp32.unpack(bits)[2]


def exact_product(a, b):
    return significand(a) * significand(b)


def exact_sum(a, b, subtract):
    _, sign_a, mantissa_a, exponent_a = fp32.unpack(a)
    _, sign_b, mantissa_b, exponent_b = fp32.unpack(b)
    exponent = min(exponent_a, exponent_b)
    term_a = mantissa_a << (exponent_a - exponent)
    term_b = mantissa_b << (exponent_b - exponent)
    if sign_a != (sign_b ^ subtract):
        return abs(term_a - term_b)
    return term_a + term_b


def float_bits(sign, exponent, mantissa):
    return sign << 31 | exponent << 23 | (mantissa & 0x7FFFFF)


# the product has its lowest set bit at `lowest` and `pattern` in the `width` bits
# from there up, with the leading bit at 46 (lead 0) or 47 (lead 1)
FMUL_ROUNDING = [
    (0, 22, 0b01, 2),
    (0, 22, 0b11, 2),
    (0, 21, 0b011, 3),
    (0, 21, 0b111, 3),
    (0, 21, 0b001, 3),
    (0, 21, 0b101, 3),
    (0, 23, 0b1, 1),
    (1, 23, 0b01, 2),
    (1, 23, 0b11, 2),
    (1, 22, 0b011, 3),
    (1, 22, 0b111, 3),
    (1, 22, 0b001, 3),
    (1, 21, 0b0101, 4),
    (1, 21, 0b1001, 4),
    (1, 24, 0b1, 1),
]


def fmul_rounding_pairs(rng):
    pairs = []
    for lead, lowest, pattern, width in FMUL_ROUNDING:
        while True:
            shift_a = rng.between(max(0, lowest - 23), min(23, lowest))
            shift_b = lowest - shift_a
            odd_a = (rng.below(1 << (23 - shift_a)) | 1 << (23 - shift_a)) | 1
            odd_b = (rng.below(1 << (23 - shift_b)) | 1 << (23 - shift_b)) | 1
            product = odd_a * odd_b << lowest
            if product >> 47 == lead and (odd_a * odd_b) & ((1 << width) - 1) == pattern:
                break
        pairs.append((float_bits(rng.below(2), rng.between(110, 144), odd_a << shift_a),
                      float_bits(rng.below(2), rng.between(110, 144), odd_b << shift_b)))

    # rounding that carries out of a product below 2: a tie, 2**47 - 2**22, and above half
    pairs.append((float_bits(0, 127, 18631 << 9), float_bits(1, 128, 1801 << 13)))
    while True:
        mantissa_a = rng.between(0xB504F4, 0xFFFFFF)
        mantissa_b = -(-((1 << 47) - (1 << 22) + 1) // mantissa_a)
        if mantissa_a * mantissa_b < 1 << 47 and mantissa_b < 1 << 24:
            break
    pairs.append((float_bits(0, 126, mantissa_a), float_bits(0, 127, mantissa_b)))
    return pairs


ADD_DISTANCES = (0, 1, 2, 3, 24, 25)


def fadd_rounding_pairs(rng, subtract):
    # for same and opposite signs at each exponent distance: ties on an even and an
    # odd lsb, and results above and below half an ulp, where they exist
    pairs = []
    for opposite in (0, 1):
        for distance in ADD_DISTANCES:
            found = {}
            for _ in range(4000):
                exponent = rng.between(110, 140)
                sign = rng.below(2)
                mantissa_a = rng.below(1 << 23) | 1 << 23
                zeros = rng.below(24)
                mantissa_b = (rng.below(1 << 23) | 1 << 23) >> zeros << zeros
                a = float_bits(sign, exponent, mantissa_a)
                b = float_bits(sign ^ opposite ^ subtract, exponent - distance, mantissa_b)
                place, lsb, _ = rounding(exact_sum(a, b, subtract))
                key = (place, lsb) if place == 'tie' else (place, 0)
                if place != 'exact' and key not in found:
                    found[key] = (a, b)
            pairs += [found[key] for key in sorted(found)]
    return pairs


# common pieces

def begin(origin=CODE_ORIGIN):
    program = Program(origin)
    program.label('start')
    program.di()
    return program


def linear(program, bus, index, address, modify=None):
    program.dag_set(bus, index, i=address, m=modify, l=0, b=0)


def load_registers(program, values_x, values_y=None):
    for reg, value in enumerate(values_x):
        if values_y is None:
            program.ldi('both', reg, value)
        else:
            program.ldi('x', reg, value)
            program.ldi('y', reg, values_y[reg])


def store_registers(program, index, modify, registers=range(8)):
    for reg in registers:
        program.compute(dm=('store', reg, index, modify))


def store_flags(program, index, modify, one=3, two=4, word=5, spare=6):
    # conditional multiplies capture the flags because they leave them unchanged
    program.ldi('both', one, 1)
    program.ldi('both', two, 2)
    program.nop()
    program.compute(mul=('mulhu', word, one, one))
    program.compute('eq', mul=('mul', word, one, one))
    program.compute('lt', mul=('mul', word, one, two))
    program.compute(mul=('mulhu', spare, one, one))
    program.compute('vs', mul=('mul', spare, two, two))
    program.nop(2)
    program.compute(alu=('or', word, word, spare))
    program.nop()
    program.compute(dm=('store', word, index, modify))


def finish(program, dump_address, registers=range(8)):
    program.ldi_brev('dm', 0)
    linear(program, 'dm', 0, dump_address, 1)
    store_registers(program, 0, 0, registers)
    store_flags(program, 0, 0)
    program.halt()


# fir workload

FIR_TAPS = 64
FIR_SAMPLES = 256
FIR_PERIOD = 65
FIR_PHASE = 60
FIR_BUFFER = 0x100
FIR_OUTPUT = 0x200
FIR_COEFFICIENTS = 0x200
FIR_OUTPUT_PAIRS = FIR_SAMPLES // 2

X, H, P, A, B, S = range(6)


def fir_data():
    rng = Rng(0xF1F0)
    samples = [random_float(rng, 121, 126) for _ in range(FIR_SAMPLES)]
    coefficients = [random_float(rng, 118, 124) for _ in range(FIR_TAPS)]
    return samples, coefficients


def fir_word(m, samples):
    low = samples[m] if m >= 0 else 0
    return pair(low, samples[m + FIR_OUTPUT_PAIRS])


def fir_dm_address(m):
    return FIR_BUFFER + FIR_TAPS - 1 + m


def fir_body_instruction(program, offset):
    # output j loads tap 0 in slot 65j + 60 and taps 1 to 63 from slot 65j + 62 on.
    # the store takes the free slot at body offset 61, and the fetch three slots
    # after it bypasses the cache, so the cached fetches of the body use 64 lines
    position = (offset - FIR_PHASE) % FIR_PERIOD
    load = position != 1
    tap = 0 if position == 0 else position - 1

    if load:
        dm = ('load', X, 0, 1 if tap == FIR_TAPS - 1 else 0)
        pm = ('load', H, 0, 0)
    else:
        dm = ('store', S, 1, 0)
        pm = None

    mul = None if position == 5 else ('fmul', P, X, H)

    if position == 7:
        alu = ('pass', A, P)
    elif position == 8:
        alu = ('fadd', S, A, B)
    elif position == 9:
        alu = ('pass', B, P)
    else:
        product = position - 8 if position >= 10 else position + 57
        accumulator = A if product % 2 == 0 else B
        alu = ('fadd', accumulator, accumulator, P)

    program.compute(mul=mul, alu=alu, dm=dm, pm=pm)


def fir():
    samples, coefficients = fir_data()
    program = begin(0x040)

    first_tap = FIR_PERIOD - FIR_PHASE - 1
    linear(program, 'dm', 0, fir_dm_address(-1 - (FIR_TAPS - 1) + first_tap), 1)
    linear(program, 'dm', 1, FIR_OUTPUT, (-(FIR_TAPS - 2)) & 0xFFFF)
    program.ldi_brev('dm', 0)
    program.dag_set('pm', 0, i=FIR_COEFFICIENTS + first_tap, m=1, l=FIR_TAPS, b=FIR_COEFFICIENTS)
    program.ldi_brev('pm', 0)
    load_registers(program, [0] * 6)

    # the loop can only start with nothing in flight, so its first pass computes a
    # partial output -1 and one more pass is needed
    program.event(1)
    program.do('body_end', FIR_OUTPUT_PAIRS + 1)
    for offset in range(FIR_PERIOD):
        if offset == FIR_PERIOD - 1:
            program.label('body_end')
        fir_body_instruction(program, offset)

    # the last output pair is still in flight when the loop ends
    program.compute(alu=('fadd', A, A, P))
    program.compute(alu=('fadd', B, B, P))
    program.nop()
    program.compute(alu=('fadd', S, A, B))
    program.nop()
    program.compute(dm=('store', S, 1, 0))
    program.event(2)
    program.halt()

    for tap in range(FIR_TAPS):
        value = coefficients[FIR_TAPS - 1 - tap]
        program.word(FIR_COEFFICIENTS + tap, pair(value, value))

    dm = {fir_dm_address(m): fir_word(m, samples) for m in range(-(FIR_TAPS - 1), FIR_OUTPUT_PAIRS)}
    return Case('fir', 'FIR workload, all 256 outputs and the throughput', program, dm, fir=True)


def fir_outputs(tile):
    outputs = [0] * FIR_SAMPLES
    for n in range(FIR_OUTPUT_PAIRS):
        word = tile.dm[FIR_OUTPUT + 2 + n]
        outputs[n] = word & MASK32
        outputs[n + FIR_OUTPUT_PAIRS] = word >> 32
    return outputs


# hazards and write collisions

def hazard():
    program = begin()
    table = {0x100 + k: pair(0x11110000 + k, 0x22220000 + k) for k in range(16)}
    for k in range(16):
        program.word(0x300 + k, pair(0x33330000 + k, 0x44440000 + k))

    linear(program, 'dm', 0, 0x400, 1)
    linear(program, 'dm', 1, 0x100)
    linear(program, 'dm', 2, 0x500)
    program.ldi_brev('dm', 0)
    linear(program, 'pm', 0, 0x300, 1)
    linear(program, 'pm', 1, 0x380)
    program.ldi_brev('pm', 0)
    load_registers(program, [0x100 + k for k in range(6)] + [0x5A5A5A5A, 0x5A5A5A5A],
                   [0x200 + k for k in range(6)] + [0x00000007, 0x00000009])
    program.nop(2)
    program.compute(alu=('cmp', 6, 7))
    program.nop(2)

    # dm load, recorded over the pm bus
    program.compute(dm=('load', 1, 1, 0), pm=('store', 1, 1, 0))
    for _ in range(5):
        program.compute(pm=('store', 1, 1, 0))

    # pm load
    program.compute(pm=('load', 2, 0, 0), dm=('store', 2, 0, 0))
    for _ in range(5):
        program.compute(dm=('store', 2, 0, 0))

    # multiply
    program.compute(mul=('mul', 3, 6, 7), dm=('store', 3, 0, 0))
    for _ in range(4):
        program.compute(dm=('store', 3, 0, 0))

    # alu
    program.compute(alu=('add', 4, 6, 7), dm=('store', 4, 0, 0))
    for _ in range(3):
        program.compute(dm=('store', 4, 0, 0))

    # ldi to a pe
    program.ldi('both', 5, 0xABCD1234)
    for _ in range(3):
        program.compute(dm=('store', 5, 0, 0))

    # conditions on old and new flags
    program.compute(alu=('cmp', 6, 7))
    program.compute('eq', mul=('mul', 0, 6, 6))
    program.compute('eq', mul=('mul', 1, 7, 7))
    program.compute('ne', mul=('mul', 2, 6, 7))
    program.nop(2)
    store_registers(program, 0, 0, range(3))

    # branches on old and new flags
    program.compute(alu=('add', 0, 6, 7))
    program.jump('hazard_early', 'ne')
    program.compute(dm=('store', 6, 0, 0))
    program.jump('hazard_taken', 'ne')
    program.compute(dm=('store', 7, 0, 0))
    program.label('hazard_early')
    program.compute(dm=('store', 7, 0, 0))
    program.compute(dm=('store', 7, 0, 0))
    program.label('hazard_taken')
    program.compute(dm=('store', 6, 0, 0))

    # dm and pm load together
    program.compute(dm=('load', 1, 1, 0), pm=('load', 1, 0, 0))
    program.nop(3)
    for _ in range(2):
        program.compute(dm=('store', 1, 0, 0))

    # dm load against multiply
    program.compute(dm=('load', 2, 1, 0))
    program.compute(mul=('mul', 2, 6, 7))
    program.nop()
    for _ in range(3):
        program.compute(dm=('store', 2, 0, 0))

    # pm load against multiply
    program.compute(pm=('load', 3, 0, 0))
    program.compute(mul=('fmul', 3, 6, 7))
    program.nop()
    for _ in range(3):
        program.compute(dm=('store', 3, 0, 0))

    # multiply against alu
    program.compute(mul=('mul', 4, 6, 7))
    program.compute(alu=('xor', 4, 6, 7))
    for _ in range(4):
        program.compute(dm=('store', 4, 0, 0))

    # multiply against ldi
    program.compute(mul=('mulhu', 5, 6, 7))
    program.ldi('both', 5, 0x0BADF00D)
    for _ in range(4):
        program.compute(dm=('store', 5, 0, 0))

    # load against alu and ldi
    program.compute(dm=('load', 0, 1, 0))
    program.compute(alu=('or', 0, 6, 7))
    program.ldi('both', 0, 0x600DF00D)
    for _ in range(4):
        program.compute(dm=('store', 0, 0, 0))

    # four results in one slot
    program.compute(dm=('load', 1, 1, 0), pm=('load', 1, 0, 0))
    program.compute(mul=('mul', 1, 6, 6))
    program.compute(alu=('add', 1, 7, 7))
    for _ in range(3):
        program.compute(dm=('store', 1, 0, 0))

    # generator write and false condition
    program.ldi_dag('dm', 'i', 2, 0x510)
    program.compute(dm=('store', 6, 2, 0))
    program.compute('never', alu=('add', 7, 6, 6), dm=('store', 6, 2, 0))
    program.compute(dm=('store', 7, 2, 0))

    finish(program, 0x600)
    return Case('hazard', 'reads inside write delays, write priority in one slot', program, table)


# four results in one slot

WRITE_SOURCES = ('dm', 'pm', 'mul', 'last')
MUL_CYCLE = ('mul', 'fmul', 'mulhu', 'mulfr')
ALU_CYCLE = ('add', 'xor', 'lsh', 'fadd', 'sub', 'rot')
LDI_CYCLE = ('both', 'x', 'y')


def partitions(items):
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for partition in partitions(rest):
        for block in range(len(partition)):
            yield partition[:block] + [[first] + partition[block]] + partition[block + 1:]
        yield [[first]] + partition


def write_priority_rows():
    # each row gives the register of each source, the kind of the last write and
    # the conditions of the multiply and the ALU operation
    rows = []
    for partition in partitions(list(WRITE_SOURCES)):
        for last in ('alu', 'ldi'):
            number = len(rows)
            registers = {}
            for block, sources in enumerate(partition):
                for source in sources:
                    registers[source] = 1 + (block + number) % 4
            rows.append((registers, last, 'always', 'always'))
    # PE X has Z set and PE Y has it clear
    same = {'dm': 1, 'pm': 2, 'mul': 3, 'last': 3}
    rows += [
        (same, 'alu', 'eq', 'always'),
        (same, 'alu', 'eq', 'eq'),
        (same, 'alu', 'ne', 'eq'),
        (same, 'ldi', 'ne', 'always'),
        ({'dm': 4, 'pm': 2, 'mul': 4, 'last': 4}, 'alu', 'ne', 'ne'),
        ({'dm': 1, 'pm': 1, 'mul': 1, 'last': 1}, 'alu', 'eq', 'ne'),
    ]
    return rows


def write_priority():
    program = begin()
    rows = write_priority_rows()
    dm = {0x300 + k: pair(0xD0000000 | k << 8 | 0x11, 0xD1000000 | k << 8 | 0x22) for k in range(len(rows))}
    for k in range(len(rows)):
        program.word(0x380 + k, pair(0xE0000000 | k << 8 | 0x33, 0xE1000000 | k << 8 | 0x44))

    linear(program, 'dm', 0, 0x500, 1)
    linear(program, 'dm', 1, 0x300, 1)
    program.ldi_brev('dm', 0)
    linear(program, 'pm', 1, 0x380, 1)
    program.ldi_brev('pm', 0)
    load_registers(program, [1, 0, 0, 0, 0, 1, 0, 0x40400013], [2, 0, 0, 0, 0, 1, 0, 0x3FC00105])
    program.nop(2)

    for number, (registers, last, mul_cond, alu_cond) in enumerate(rows):
        program.compute(alu=('cmp', 0, 5))
        for reg in range(1, 5):
            program.ldi('both', reg, 0xC0DE0000 | number << 4 | reg)
        program.ldi('x', 6, 0x3F800000 + (number << 12) + 3)
        program.ldi('y', 6, 0x40000000 + (number << 12) + 5)

        # the four land two slots after the last of them, so the first store reads the old value
        program.compute(dm=('load', registers['dm'], 1, 1), pm=('load', registers['pm'], 1, 1))
        program.compute(mul_cond, mul=(MUL_CYCLE[number % 4], registers['mul'], 6, 7))
        if last == 'alu':
            program.compute(alu_cond, alu=(ALU_CYCLE[number % 6], registers['last'], 6, 7))
        else:
            program.ldi(LDI_CYCLE[number % 3], registers['last'], 0x1D100000 | number)
        program.compute(dm=('store', registers['dm'], 0, 0))
        store_registers(program, 0, 0, range(1, 5))

    finish(program, 0x580)
    return Case('write_priority', 'four results in one slot, on four registers and on fewer', program, dm)


# result delays across taken branches and short loop entries

def branch_delay():
    program = begin()
    dm = {0x020 + k: pair(0x1E000000 | k, 0x1F000000 | k) for k in range(16)}
    linear(program, 'dm', 0, 0x100, 1)
    linear(program, 'dm', 1, 0x020, 1)
    program.ldi_brev('dm', 0)
    load_registers(program, [1, 0, 0, 7, 0, 1, 0, 0], [2, 0, 0, 9, 0, 1, 0, 0])
    program.nop(2)
    program.compute(alu=('cmp', 0, 5))
    program.event(1)

    scenarios = [0]

    def arm():
        number = scenarios[0]
        scenarios[0] += 1
        program.nop()
        program.ldi('x', 1, 0x0A000000 | number)
        program.ldi('y', 1, 0x0B000000 | number)
        program.ldi('x', 2, 3 + number)
        program.ldi('y', 2, 0x100 + number)
        program.ldi('both', 4, 0x4A000000 | number)
        program.nop()
        return number

    def produce():
        # R1 lands three slots on and R4 four
        program.compute(mul=('mul', 1, 2, 3), dm=('load', 4, 1, 1))

    def probe():
        program.compute(alu=('pass', 5, 1), dm=('store', 4, 0, 0))
        program.compute(dm=('store', 1, 0, 0))
        program.nop()
        program.compute(dm=('store', 5, 0, 0))

    # branches not taken, never and on PE X's flags
    for cond in ('never', 'ne'):
        arm()
        produce()
        program.jump('nowhere', cond)
        program.compute(dm=('store', 1, 0, 0))
        program.compute(dm=('store', 1, 0, 0))
        program.compute(dm=('store', 4, 0, 0))
        program.compute(dm=('store', 4, 0, 0))

    # taken jumps, plain, on the flags and with abort out of a loop
    for cond in ('always', 'eq', 'abort'):
        number = arm()
        if cond == 'abort':
            program.do(f'left{number}', 3)
        produce()
        program.jump(f'target{number}', 'always' if cond == 'abort' else cond, abort=cond == 'abort')
        program.compute(dm=('store', 2, 0, 0))
        program.compute(dm=('store', 2, 0, 0))
        program.nop()
        if cond == 'abort':
            program.label(f'left{number}')
        program.nop()
        program.label(f'target{number}')
        probe()

    # call and return
    arm()
    produce()
    program.call('callee')
    probe()
    arm()
    program.call('returner')
    probe()

    # short loop entries, bodies of one and two instructions, and a body of three
    arm()
    produce()
    program.do('single', 2)
    program.label('single')
    program.compute(alu=('pass', 5, 1), dm=('store', 4, 0, 0))
    program.compute(dm=('store', 5, 0, 0))
    arm()
    produce()
    program.do('double', 2)
    program.compute(alu=('pass', 5, 1), dm=('store', 4, 0, 0))
    program.label('double')
    program.compute(dm=('store', 1, 0, 0))
    program.compute(dm=('store', 5, 0, 0))
    arm()
    produce()
    program.do('triple', 2)
    program.compute(dm=('store', 1, 0, 0))
    program.compute(dm=('store', 1, 0, 0))
    program.label('triple')
    program.compute(dm=('store', 4, 0, 0))

    # back edges: each pass multiplies R1 and reads it before and after the product lands
    store = ('store', 1, 0, 0)
    product = ('mul', 1, 1, 2)
    bodies = [
        [{'mul': product, 'dm': store}],
        [{'dm': store}, {'mul': product, 'dm': store}],
        [{'dm': store}, {'dm': store}, {'mul': product}],
        [{'dm': store}, {'dm': store}, {'mul': product}, {}],
    ]
    for body in bodies:
        end = f'back{arm()}'
        program.do(end, 5)
        for step, fields in enumerate(body):
            if step == len(body) - 1:
                program.label(end)
            program.compute(**fields)

    program.event(2)
    program.nop(2)
    finish(program, 0x1C0)

    program.label('callee')
    probe()
    program.ret()
    program.label('returner')
    produce()
    program.ret()
    program.label('nowhere')
    program.halt()
    return Case('branch_delay', 'result delays across branches and short loop entries', program, dm,
                cycle_check=True)


# address generators

def address_value(bus, address):
    tag = 0xD0000000 if bus == 'dm' else 0xE0000000
    return pair(tag | address, tag | 0x01000000 | address)


def addressing():
    program = begin()
    dm = {}
    for low, high in ((0x000, 0x040), (0x100, 0x140), (0x180, 0x1C0), (0x7C0, 0x800)):
        for address in range(low, high):
            dm[address] = address_value('dm', address)
    for low, high in ((0x000, 0x040), (0x240, 0x280), (0x300, 0x340), (0x380, 0x400)):
        for address in range(low, high):
            program.word(address, address_value('pm', address))

    program.ldi_brev('dm', 0)
    program.ldi_brev('pm', 0)
    linear(program, 'pm', 3, 0x280, 1)
    linear(program, 'dm', 3, 0x400, None)
    program.ldi_dag('dm', 'm', 3, 1)

    def through(bus, index, modify, count):
        # load on one bus, record on the other
        other = 'pm' if bus == 'dm' else 'dm'
        for step in range(count + 4):
            transfers = {}
            if step < count:
                transfers[bus] = ('load', 1, index, modify)
            if step >= 4:
                transfers[other] = ('store', 1, 3, 3)
            program.compute(**transfers)

    def set_up(bus, index, i, m, l=0, b=0, modifier=None):
        program.dag_set(bus, index, i=i, l=l, b=b)
        program.ldi_dag(bus, 'm', index if modifier is None else modifier, m)

    for bus, offset in (('dm', 0x000), ('pm', 0x240)):
        top = 0x7FE if bus == 'dm' else 0x3FE
        circular = 0x100 if bus == 'dm' else 0x300
        reverse = 0x180 if bus == 'dm' else 0x380
        length = 16 if bus == 'dm' else 32

        set_up(bus, 0, offset + 0x10, 1)
        through(bus, 0, 0, 6)
        set_up(bus, 0, 0x0004, -3 & 0xFFFF)
        through(bus, 0, 0, 6)
        set_up(bus, 0, 0xFFFE, 1)
        through(bus, 0, 0, 4)
        set_up(bus, 0, top, 1)
        through(bus, 0, 0, 4)

        set_up(bus, 1, circular + 5, 4, l=11, b=circular)
        through(bus, 1, 1, 10)
        program.ldi_dag(bus, 'm', 2, -5 & 0xFFFF)
        through(bus, 1, 2, 10)
        set_up(bus, 1, circular + 2, 11, l=11, b=circular, modifier=2)
        through(bus, 1, 2, 3)

        program.ldi_brev(bus, 0b0100)
        set_up(bus, 2, 0, 1, l=length, b=reverse)
        through(bus, 2, 2, length)
        program.ldi_dag(bus, 'm', 1, 3)
        through(bus, 2, 1, 8)
        program.ldi_dag(bus, 'm', 1, 0xFFFF)
        through(bus, 2, 1, 8)
        program.ldi_dag(bus, 'i', 2, 0x1235)
        through(bus, 2, 1, 4)
        program.ldi_brev(bus, 0)

        # modify only
        set_up(bus, 0, offset + 0x20, 2)
        program.compute(**{bus: ('modify', 0, 0)})
        program.compute(**{bus: ('modify', 0, 0)})
        through(bus, 0, 0, 2)

    # stores through circular and bit-reversed sets
    linear(program, 'pm', 0, 0x000, 1)
    program.dag_set('dm', 1, i=0x4A3, l=7, b=0x4A0)
    program.ldi_dag('dm', 'm', 1, 3)
    for step in range(12):
        program.compute(pm=('load', 2, 0, 0) if step < 8 else None,
                        dm=('store', 2, 1, 1) if step >= 4 else None)
    program.ldi_brev('dm', 0b0100)
    program.dag_set('dm', 2, i=0, l=8, b=0x4B0)
    program.ldi_dag('dm', 'm', 2, 1)
    for step in range(12):
        program.compute(pm=('load', 2, 0, 0) if step < 8 else None,
                        dm=('store', 2, 2, 2) if step >= 4 else None)
    program.ldi_brev('dm', 0)
    linear(program, 'dm', 0, 0x000, 1)
    program.ldi_brev('pm', 0b1000)
    program.dag_set('pm', 3, i=0, l=8, b=0x2E0)
    program.ldi_dag('pm', 'm', 3, 5)
    for step in range(12):
        program.compute(dm=('load', 2, 0, 0) if step < 8 else None,
                        pm=('store', 2, 3, 3) if step >= 4 else None)
    program.ldi_brev('pm', 0)

    load_registers(program, [0] * 8)
    program.nop(2)
    program.compute(alu=('cmp', 0, 0))
    finish(program, 0x500)
    return Case('addressing', 'linear, circular and bit-reversed addressing on both buses', program, dm)


# circular buffers at both ends of the 16-bit address space

def circular_buffers(rng, low_limit, length_limit, count):
    buffers = []
    for number in range(count):
        length = rng.between(1, length_limit)
        if number % 2 == 0:
            base = rng.below(low_limit - length + 1)
        else:
            base = 0x10000 - rng.below(16) - length
        buffers.append((base, length, base + rng.below(length), rng.between(-length, length)))
    return buffers


def circular_ends():
    program = begin()
    dm = {}
    for address in list(range(0x000, 0x080)) + list(range(0x780, 0x800)):
        dm[address] = address_value('dm', address)
    for address in list(range(0x000, 0x040)) + list(range(0x3C0, 0x400)):
        program.word(address, address_value('pm', address))

    program.ldi_brev('dm', 0)
    program.ldi_brev('pm', 0)
    linear(program, 'dm', 3, 0x400, 1)
    linear(program, 'pm', 3, 0x280, 1)

    # base, length, first index, modify and passes
    walks = {
        'dm': [(0x0000, 16, 0x0003, -1, 20), (0xFFEE, 16, 0xFFFD, 7, 12), (0xFFF0, 16, 0xFFFE, 3, 12),
               (0x0000, 16, 0x0005, -16, 4), (0xFFF0, 16, 0xFFF1, 16, 4)],
        'pm': [(0x0000, 16, 0x0003, -1, 20), (0xFFEE, 16, 0xFFFD, 7, 12), (0xFFF0, 16, 0xFFFE, 3, 12)],
    }
    rng = Rng(0xC1C0)
    for bus, low_limit in (('dm', 0x80), ('pm', 0x40)):
        walks[bus] += [walk + (10,) for walk in circular_buffers(rng, low_limit, 48, 12)]

    # each load through the buffer is stored on the other bus
    for bus in ('dm', 'pm'):
        other = 'pm' if bus == 'dm' else 'dm'
        for number, (base, length, index, modify, passes) in enumerate(walks[bus]):
            program.dag_set(bus, 1, i=index, m=modify, l=length, b=base)
            program.do(f'{bus}{number}', passes)
            program.compute(**{bus: ('load', 1, 1, 1)})
            program.nop(3)
            program.label(f'{bus}{number}')
            program.compute(**{other: ('store', 1, 3, 3)})

    load_registers(program, [0] * 8)
    program.nop(2)
    program.compute(alu=('cmp', 0, 0))
    finish(program, 0x600)
    records = {bus: sum(walk[4] for walk in walks[bus]) for bus in walks}
    keep = [0x400 + records['pm'], 0x1000 + 0x280 + records['dm']]
    dm[keep[0]] = 0
    program.word(0x280 + records['dm'], 0)
    return Case('circular_ends', 'circular buffers walked through 0 and past 0xFFFF', program, dm, keep=keep)


# core loads and stores in every bank

def bank_value(bus, address, pe):
    return (0xDA000000 if bus == 'dm' else 0xEA000000) | pe << 20 | address


def banks():
    program = begin()
    dm = {}

    # a walking one in the word address for loads and a walking zero for stores.
    # PM words sit below the code in bank 0 and in the top quarter of the others
    def pm_word(bank, offset):
        return bank << 8 | (0 if bank == 0 else 0xC0) | offset

    dm_loads = [bank << 8 | 1 << bank for bank in range(8)]
    dm_stores = [bank << 8 | 0xFF ^ 1 << bank for bank in range(8)]
    pm_loads = [pm_word(bank, 1 << bank) for bank in range(4)]
    pm_stores = [pm_word(bank, 0x3F ^ 1 << bank) for bank in range(4)]
    for address in dm_loads:
        dm[address] = pair(bank_value('dm', address, 0), bank_value('dm', address, 1))
    for address in pm_loads:
        program.word(address, pair(bank_value('pm', address, 0), bank_value('pm', address, 1)))

    program.ldi_brev('dm', 0)
    program.ldi_brev('pm', 0)
    for index in range(2):
        linear(program, 'dm', index, 0, 0)
    linear(program, 'dm', 2, 0x4C0, 1)
    for index in range(2):
        linear(program, 'pm', index, 0, 0)

    def through(bus, index, addresses, op):
        for reg, address in enumerate(addresses):
            program.ldi_dag(bus, 'i', index, address)
            program.compute(**{bus: (op, reg, index, 0)})

    def dump(registers):
        program.nop(3)
        for reg in registers:
            program.compute(dm=('store', reg, 2, 2))

    # each DM bank's word goes to the bank three above it, and the core reads it back
    through('dm', 0, dm_loads, 'load')
    program.nop(3)
    through('dm', 1, [dm_stores[(bank + 3) % 8] for bank in range(8)], 'store')
    through('dm', 0, dm_stores, 'load')
    dump(range(8))

    # the same over the PM bus, with one bank up
    through('pm', 0, pm_loads, 'load')
    program.nop(3)
    through('pm', 1, [pm_stores[(bank + 1) % 4] for bank in range(4)], 'store')
    through('pm', 0, pm_stores, 'load')
    dump(range(4))

    # both buses in one slot: DM bank b and PM bank 3 - b
    for bank in range(4):
        program.ldi_dag('dm', 'i', 0, dm_stores[bank + 4])
        program.ldi_dag('pm', 'i', 0, pm_stores[3 - bank])
        program.compute(dm=('load', bank, 0, 0), pm=('load', 4 + bank, 0, 0))
    dump(range(8))

    # a routine in each PM bank loads PM and then stores into its own bank. the
    # fetch three slots after the load misses the cache, and its refill takes the
    # bank from the waiting store
    for bank in range(4):
        program.ldi_dag('pm', 'i', 0, pm_loads[bank])
        program.ldi_dag('pm', 'i', 1, pm_word(bank, 0x30))
        program.ldi('both', 7, 0xF0000000 | bank)
        program.nop(2)
        program.call(f'refill{bank}')

    program.compute(alu=('cmp', 0, 0))
    finish(program, 0x5C0)

    for bank in range(4):
        program.org(pm_word(bank, 0x18))
        program.label(f'refill{bank}')
        program.compute(pm=('load', 6, 0, 0))
        program.compute(pm=('store', 7, 1, 0))
        program.nop()
        program.compute(dm=('store', 7, 2, 2))
        program.ret()
    return Case('banks', 'core loads and stores in every DM and PM bank', program, dm)


# directed arithmetic

ARITH_TABLE_DM = 0x000
ARITH_TABLE_PM = 0x200
ARITH_RESULTS = 0x400


def arith_program(name, purpose, operations):
    program = begin()
    dm = {}
    row = 0
    for _, _, vectors in operations:
        for x_a, x_b, y_a, y_b in vectors:
            dm[ARITH_TABLE_DM + row] = pair(x_a, y_a)
            program.word(ARITH_TABLE_PM + row, pair(x_b, y_b))
            row += 1
    if row > 0x200:
        raise ValueError(f'{name}: {row} vectors do not fit the tables')

    linear(program, 'dm', 0, ARITH_TABLE_DM, 1)
    linear(program, 'dm', 1, ARITH_RESULTS)
    program.ldi_brev('dm', 0)
    linear(program, 'pm', 0, ARITH_TABLE_PM, 1)
    program.ldi_brev('pm', 0)
    load_registers(program, [0, 0, 0, 1, 2, 0, 0, 0])
    program.nop(2)
    program.compute(alu=('cmp', 0, 0))

    for number, (kind, op, vectors) in enumerate(operations):
        end = f'op{number}_end'
        program.do(end, len(vectors))
        program.compute(dm=('load', 0, 0, 0), pm=('load', 1, 0, 0))
        program.nop(3)
        if kind == 'mul':
            program.compute(mul=(op, 2, 0, 1))
            program.nop(2)
            program.label(end)
            program.compute(dm=('store', 2, 1, 0))
            continue
        program.compute(alu=(op, 2, 0, 1))
        program.nop()
        program.compute(mul=('mulhu', 5, 3, 3))
        program.compute('eq', mul=('mul', 5, 3, 3))
        program.compute('lt', mul=('mul', 5, 3, 4))
        program.compute(mul=('mulhu', 6, 3, 3))
        program.compute('vs', mul=('mul', 6, 4, 4))
        program.nop(2)
        program.compute(alu=('or', 5, 5, 6))
        program.compute(dm=('store', 2, 1, 0))
        program.label(end)
        program.compute(dm=('store', 5, 1, 0))

    program.halt()
    return Case(name, purpose, program, dm)


# PE X takes the first pair of each vector and PE Y the second
def vectors_from_pairs(pairs):
    pairs = list(pairs)
    if len(pairs) % 2:
        pairs.append(pairs[-1])
    return [(pairs[k][0], pairs[k][1], pairs[k + 1][0], pairs[k + 1][1])
            for k in range(0, len(pairs), 2)]


def vectors_from_values(values, b=0):
    return vectors_from_pairs([(value, b) for value in values])


# every pair once in each PE
def vectors_on_both(pairs):
    count = len(pairs)
    return [pairs[k] + pairs[(k + 1) % count] for k in range(count)]


def underflow_boundary_pair():
    # mantissas whose product lies below 2**-126 but rounds up to it
    for mantissa_a in range(0xB504F3, 0xB60000):
        mantissa_b = -(-((1 << 47) - (1 << 22)) // mantissa_a)
        if mantissa_b < (1 << 24) and mantissa_a * mantissa_b < (1 << 47):
            a = 0x1F800000 | (mantissa_a & 0x7FFFFF)
            b = 0x20000000 | (mantissa_b & 0x7FFFFF)
            return a, b
    raise ValueError('no boundary pair')


def fmul_binade_pairs():
    # 0xFFFFFF squared stays below the rounding point of a product with its lead bit
    # set, so only a product below 2 can round up into the next binade
    mantissa_a, mantissa_b = (significand(value) for value in underflow_boundary_pair())
    largest = [(0x3FFFFFFF, 0x3FFFFFFF), (0xBFFFFFFF, 0x407FFFFF), (0x7F7FFFFF, 0x3F7FFFFF),
               (0xFF7FFFFF, 0x3FFFFFFF)]
    carried = [(float_bits(sign_a, exponent_a, mantissa_a), float_bits(sign_b, exponent_b, mantissa_b))
               for sign_a, exponent_a, sign_b, exponent_b in
               ((0, 127, 0, 127), (1, 127, 0, 128), (0, 254, 0, 126), (1, 254, 1, 127))]
    return largest + carried


def arith_fp_operations():
    rng = Rng(0xA1F9)
    core = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
            0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0x3F800000, 0xBF800000]
    small = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001,
             0x80800000, 0x3F800000]
    boundary = underflow_boundary_pair()
    add_extra = [
        (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001),
        (0xBF800000, 0xB3800000), (0x7F7FFFFF, 0x7F7FFFFF), (0x7F7FFFFF, 0x73000000),
        (0x7F7FFFFF, 0x72FFFFFF), (0x00800001, 0x80800000), (0x80800001, 0x00800000),
        (0x00800000, 0x80800000), (0x3F800000, 0xBF800000), (0x80000000, 0x80000000),
        (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFF, 0x3F000001), (0x4B800000, 0x3F800000),
        (0x01000000, 0x80800001), (0xFF7FFFFF, 0xFF7FFFFF),
    ]
    mul_extra = [
        (0x1F800000, 0x1F800000), (0x00800000, 0x3F000000), (0x80800000, 0x3F000000),
        (0x00800000, 0x3F7FFFFF), boundary, (0x7F7FFFFF, 0x40000000), (0x3F800001, 0x3F800001),
        (0x3FFFFFFF, 0x3FFFFFFF), (0x80000000, 0x40A00000), (0x7F800000, 0x00000000),
        (0x00800000, 0x3F800000), (0x00FFFFFF, 0x3F000000), (0x5F800000, 0x5F800000),
    ]
    compare_extra = [
        (0x00000001, 0x00000000), (0x80000000, 0x00000000), (0x00800000, 0x007FFFFF),
        (0xFF800000, 0xFF7FFFFF), (0x7FC00000, 0x7FC00000), (0x3F800001, 0x3F800000),
    ]
    randoms = [(random_float(rng, 110, 140), random_float(rng, 110, 140)) for _ in range(16)]
    square = [(a, b) for a in core for b in core]
    small_square = [(a, b) for a in small for b in small]
    unary = FP_SPECIALS + [random_float(rng, 100, 160) for _ in range(7)]
    fix_values = [0x3F000000, 0xBF000000, 0x3FC00000, 0xBFC00000, 0x4F000000, 0xCF000000,
                  0x4EFFFFFF, 0xCF000001, 0x501502F9, 0xD01502F9, 0x42F78000, 0xC2F78000,
                  0x7F800000, 0xFF800000, 0x7FC00000, 0x807FFFFF, 0x3F7FFFFF, 0x4B000001]
    float_values = [0, 1, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0x01000001,
                    0x01000003, 0xFEFFFFFF, 0x7FFFFFC0, 0x7FFFFFBF, 0x00BC614E, 3, 0xFFFFFFFD,
                    0x00FFFFFF, 0x02000001]
    float_ties = [0x01000001, 0x01000003, 0x02000002, 0x02000006, 0x02000003, 0xFEFFFFFF, 0xFEFFFFFD]

    # rounding ties and their neighbours, each in both PEs
    rounding_rng = Rng(0x71E5)
    mul_rounding = vectors_on_both(fmul_rounding_pairs(rounding_rng))
    add_rounding = vectors_on_both(fadd_rounding_pairs(rounding_rng, 0))
    sub_rounding = vectors_on_both(fadd_rounding_pairs(rounding_rng, 1))

    # largest significands and carries into the next binade, each in both PEs
    mul_binade = vectors_on_both(fmul_binade_pairs())

    operations = [
        ('mul', 'fmul', vectors_from_pairs(square + mul_extra + randoms) + mul_rounding + mul_binade),
        ('alu', 'fadd', vectors_from_pairs(square + add_extra + randoms) + add_rounding),
        ('alu', 'fsub', vectors_from_pairs(small_square + add_extra) + sub_rounding),
        ('alu', 'fcmp', vectors_from_pairs(small_square + compare_extra)),
        ('alu', 'fmin', vectors_from_pairs(small_square + compare_extra)),
        ('alu', 'fmax', vectors_from_pairs(small_square + compare_extra)),
        ('alu', 'fabs', vectors_from_values(unary)),
        ('alu', 'fneg', vectors_from_values(unary)),
        ('alu', 'fix', vectors_from_values(fix_values + unary[:16])),
        ('alu', 'float', vectors_from_values(float_values)
         + vectors_on_both([(value, 0) for value in float_ties])),
    ]
    return operations


def arith_fp():
    return arith_program('arith_fp', 'FP32 special values and rounding ties, with flags',
                         arith_fp_operations())


def arith_int():
    rng = Rng(0xA1B7)
    core = [0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x00000005,
            0xFFFFFFFB, 0x40000000]
    square = [(a, b) for a in core for b in core]
    randoms = [(rng.next() & MASK32, rng.next() & MASK32) for _ in range(8)]
    amounts = [0, 1, 4, 31, 32, 33, 127, 0xFF, 0xE1, 0xE0, 0xDF, 0x80, 0x105, 0xFFFFFF01]
    shift_pairs = [(value, amount) for value in (0x80000001, 0x7F00FF01) for amount in amounts]
    field_controls = [0x0000, 0x0804, 0x001F, 0x1010, 0x1F01, 0x0100, 0x0418, 0xFFFF0804, 0x2003]
    field_pairs = [(value, control) for value in (0xDEADBEEF, 0x80000001) for control in field_controls]
    fraction_pairs = [
        (0x80000000, 0x80000000), (0x40000000, 0x40000000), (0x40000000, 0x00000001),
        (0x3FFFFFFF, 0x00000001), (0xFFFFFFFF, 0x40000000), (0xFFFFFFFF, 0x40000001),
        (0x80000000, 0x7FFFFFFF), (0x7FFFFFFF, 0x7FFFFFFF), (0xC0000000, 0x40000000),
    ]

    operations = [('mul', op, vectors_from_pairs(square + randoms))
                  for op in ('mul', 'mulhs', 'mulhu')]
    operations.append(('mul', 'mulfr', vectors_from_pairs(square + fraction_pairs)))
    for op in ('add', 'sub', 'cmp', 'min', 'max'):
        operations.append(('alu', op, vectors_from_pairs(square + randoms[:4])))
    for op in ('and', 'or', 'xor'):
        operations.append(('alu', op, vectors_from_pairs(square[:16] + randoms)))
    operations.append(('alu', 'abs', vectors_from_values(core + [0x80000001, 0xC0000000])))
    operations.append(('alu', 'pass', vectors_from_values(core)))
    for op in ('lsh', 'ash'):
        operations.append(('alu', op, vectors_from_pairs(shift_pairs)))
    operations.append(('alu', 'rot', vectors_from_pairs(shift_pairs[:14])))
    for op in ('fext', 'fdep'):
        operations.append(('alu', op, vectors_from_pairs(field_pairs)))
    # reserved codes
    operations.append(('alu', 10, vectors_from_values(core[:4])))
    operations.append(('alu', 31, vectors_from_values(core[:4])))
    operations.append(('mul', 6, vectors_from_values(core[:2])))
    operations.append(('mul', 7, vectors_from_values(core[:2])))
    return arith_program('arith_int', 'multiplier, ALU and shifter integer operations, with flags', operations)


# loops with cycle checks

def loop_case(name, purpose, build):
    program = begin()
    linear(program, 'dm', 0, 0x100, 1)
    program.ldi_brev('dm', 0)
    load_registers(program, [0x1000, 1, 0x2000, 3, 0x4000, 5, 0x6000, 7],
                   [0x1100, 2, 0x2100, 4, 0x4100, 6, 0x6100, 8])
    program.nop(2)
    program.compute(alu=('cmp', 0, 0))
    program.event(1)
    keep = build(program)
    program.event(2)
    program.nop(2)
    finish(program, 0x200)
    dm = {address: pair(0x5E000000 | address, 0x5E000000 | address) for address in keep}
    return Case(name, purpose, program, dm, cycle_check=True, keep=keep)


def loop_body1():
    def build(program):
        program.do('end', 10)
        program.label('end')
        program.compute(alu=('add', 0, 0, 1), dm=('store', 0, 0, 0))
        return [0x10A]
    return loop_case('loop_body1', 'one-instruction loop body and its entry cost', build)


def loop_body2():
    def build(program):
        program.do('end', 7)
        program.compute(alu=('add', 0, 0, 1), dm=('store', 0, 0, 0))
        program.label('end')
        program.compute(alu=('add', 2, 2, 3), dm=('store', 2, 0, 0))
        # second short loop
        program.do('again', 0)
        program.compute(alu=('add', 4, 4, 5))
        program.label('again')
        program.compute(dm=('store', 4, 0, 0))
        return [0x10F]
    return loop_case('loop_body2', 'two-instruction loop bodies and their entry cost', build)


def loop_body3():
    def build(program):
        program.do('end', 6)
        program.compute(alu=('add', 0, 0, 1), dm=('store', 0, 0, 0))
        program.compute(alu=('add', 2, 2, 3))
        program.label('end')
        program.compute(mul=('mul', 4, 4, 5), dm=('store', 2, 0, 0))
        program.do('once', 0)
        program.compute(alu=('sub', 6, 6, 7))
        program.compute(dm=('store', 6, 0, 0))
        program.label('once')
        program.compute(dm=('store', 4, 0, 0))
        return [0x10E]
    return loop_case('loop_body3', 'three-instruction loop bodies, count 0', build)


def loop_nested():
    def build(program):
        program.do('outer', 2)
        program.do('second', 3)
        program.compute(alu=('add', 0, 0, 1), dm=('store', 0, 0, 0))
        program.do('third', 0)
        program.do('inner', 4)
        program.compute(alu=('add', 2, 2, 3))
        program.label('inner')
        program.compute(dm=('store', 2, 0, 0))
        program.label('third')
        program.compute(alu=('add', 4, 4, 5), dm=('store', 4, 0, 0))
        program.label('second')
        program.compute(dm=('store', 6, 0, 0))
        program.label('outer')
        program.compute(alu=('add', 6, 6, 7), dm=('store', 0, 0, 0))

        # every loop stack entry now holds the outer end. the code comes back to it four
        # times (after the nest, by a jump with abort from a loop of depth 1, by a plain
        # jump and by running through it at depth 0), and each time a new loop must
        # still run twice
        program.do('stale_check', 2)
        program.compute(alu=('add', 0, 0, 1), dm=('store', 0, 0, 0))
        program.nop()
        program.label('stale_check')
        program.compute(dm=('store', 2, 0, 0))
        program.compute(alu=('sub', 3, 3, 1))
        program.nop()
        program.jump('stale_done', 'lt')
        program.jump('stale_through', 'eq')
        program.compute(alu=('cmp', 3, 1))
        program.nop()
        program.jump('stale_jump', 'eq')
        program.do('stale_end', 3)
        program.compute(dm=('store', 4, 0, 0))
        program.nop()
        program.jump('outer', abort=True)
        program.nop()
        program.label('stale_end')
        program.compute(dm=('store', 6, 0, 0))
        program.label('stale_jump')
        program.jump('outer')
        program.label('stale_through')
        program.jump('second')
        program.label('stale_done')

        # stores: 44 in the nest, 4 in each check loop and 5 on the ways back
        return [0x100 + 2 * (3 * (1 + 4 + 1 + 1) + 1) + 4 * 4 + 5]
    return loop_case('loop_nested', 'four nested loops, stale loop stack entries', build)


# instructions that discard the fetched end of a loop

SENTINEL = pair(0x5E000000, 0x5E000000)


def loop_abort():
    program = begin()
    linear(program, 'dm', 0, 0x100, 1)
    program.ldi_brev('dm', 0)
    load_registers(program, [0, 0, 1, 2, 0, 0, 0, 0])

    # the jump leaves the inner loop in its last pass, from two, one and zero
    # instructions before the inner end
    for offset in (2, 1, 0):
        program.ldi('both', 5, 0)
        program.ldi('both', 6, 0)
        program.do(f'outer{offset}', 3)
        program.ldi('both', 1, 0)
        program.do(f'inner{offset}', 2)
        for position in range(9):
            if position == 8:
                program.label(f'inner{offset}')
            if position == 0:
                program.compute(alu=('add', 1, 1, 2))
            elif position == 2:
                program.compute(alu=('cmp', 1, 3))
            elif position == 8 - offset:
                program.jump(f'left{offset}', 'eq', abort=True)
            else:
                program.nop()
        program.label(f'left{offset}')
        program.compute(alu=('add', 6, 6, 1))
        program.nop()
        program.label(f'outer{offset}')
        program.compute(alu=('add', 5, 5, 2))
        program.nop(2)
        program.compute(dm=('store', 5, 0, 0))
        program.compute(dm=('store', 6, 0, 0))

    finish(program, 0x200)
    return Case('loop_abort', 'JUMP with abort near the inner end in its last pass', program,
                {0x106: SENTINEL}, keep=[0x106])


def loop_idle():
    program = Program(0x008)
    program.org(0x008)
    program.label('vector0')
    program.compute(alu=('add', 7, 7, 2))
    program.nop()
    program.compute(dm=('store', 7, 1, 1))
    program.rti()

    program.org(CODE_ORIGIN)
    program.label('start')
    program.di()
    linear(program, 'dm', 0, 0x100, 1)
    linear(program, 'dm', 1, 0x140, 1)
    program.ldi_brev('dm', 0)
    load_registers(program, [0, 0, 1, 0, 0, 0, 0, 0])
    program.nop(2)
    program.imask(1)
    program.ei()

    # each IDLE is woken by an interrupt whose handler counts the waits
    for offset in (2, 1, 0):
        program.do(f'end{offset}', 3)
        for position in range(6):
            if position == 5:
                program.label(f'end{offset}')
            if position == 0:
                program.compute(alu=('add', 6, 6, 2))
            elif position == 2:
                program.compute(dm=('store', 6, 0, 0))
            elif position == 5 - offset:
                program.idle()
            else:
                program.nop()

    program.di()
    program.imask(0)
    finish(program, 0x200)
    keep = [0x109, 0x149]
    return Case('loop_idle', 'IDLE at and before a loop end, woken in every pass', program,
                {address: SENTINEL for address in keep}, keep=keep, wake=1)


def loop_halt(name, purpose, count, offset):
    program = begin()
    linear(program, 'dm', 0, 0x100, 1)
    program.ldi_brev('dm', 0)
    load_registers(program, [0, 0, 1, 0, 0, 0, 0, 0])
    program.nop(2)
    program.do('outer', 2)
    program.do('inner', count)
    for position in range(6):
        if position == 5:
            program.label('inner')
        if position == 0:
            program.compute(alu=('add', 6, 6, 2))
        elif position == 2:
            program.compute(dm=('store', 6, 0, 0))
        elif position == 5 - offset:
            program.halt()
        else:
            program.nop()
    program.nop()
    program.label('outer')
    program.nop()
    program.halt()
    return Case(name, purpose, program, {0x101: SENTINEL}, keep=[0x101])


# branches

FLAG_STATES = [
    ('cmp', 0, 0),
    ('cmp', 1, 0),
    ('cmp', 0, 1),
    ('fcmp', 2, 0),
    ('fadd', 4, 3, 3),
]


def branches():
    program = begin()
    linear(program, 'dm', 0, 0x100, 1)
    program.ldi_brev('dm', 0)
    load_registers(program, [5, 3, 0x7FC00000, 0xFF7FFFFF, 0, 0, 0x7A4E0000, 0x4E7A0000],
                   [3, 5, 0x3F800000, 0x3F800000, 0, 0, 0x7A4E0001, 0x4E7A0001])
    program.nop(2)
    program.compute(alu=('cmp', 0, 0))
    program.event(1)

    # every condition on every flag state
    number = 0
    for condition in ('always', 'eq', 'ne', 'lt', 'ge', 'le', 'gt', 'vs', 'vc', 'never'):
        for operation in FLAG_STATES:
            program.compute(alu=operation)
            program.nop()
            program.jump(f'taken{number}', condition)
            program.compute(dm=('store', 7, 0, 0))
            program.jump(f'next{number}')
            program.label(f'taken{number}')
            program.compute(dm=('store', 6, 0, 0))
            program.label(f'next{number}')
            number += 1
            if condition == 'always':
                break

    # call nesting
    program.compute(alu=('cmp', 0, 1))
    program.nop()
    program.call('level1', 'eq')
    program.call('level1')
    program.compute(dm=('store', 7, 0, 0))

    # jump with abort, then four nested loops
    program.ldi('both', 4, 0)
    program.ldi('both', 5, 1)
    program.nop(2)
    program.do('abort_end', 10)
    program.compute(alu=('add', 4, 4, 5))
    program.nop()
    program.compute(alu=('cmp', 4, 1))
    program.nop()
    program.jump('aborted', 'eq', abort=True)
    program.compute(dm=('store', 4, 0, 0))
    program.nop()
    program.label('abort_end')
    program.nop()
    program.label('aborted')
    program.compute(dm=('store', 4, 0, 0))
    program.do('depth1', 2)
    program.do('depth2', 2)
    program.do('depth3', 2)
    program.do('depth4', 2)
    program.compute(alu=('add', 4, 4, 5))
    program.nop()
    program.label('depth4')
    program.compute(dm=('store', 4, 0, 0))
    program.label('depth3')
    program.nop()
    program.label('depth2')
    program.nop()
    program.label('depth1')
    program.compute(dm=('store', 6, 0, 0))
    program.event(2)
    program.nop(2)

    # a return on the empty stack goes to 0x000 and sets PCSTACK
    program.ret()
    program.label('dump')
    finish(program, 0x200)

    for level in range(1, 9):
        program.label(f'level{level}')
        program.ldi('both', 5, 0xC000 + level)
        program.nop()
        program.compute(dm=('store', 5, 0, 0))
        if level < 8:
            program.call(f'level{level + 1}')
        else:
            program.compute(alu=('cmp', 0, 0))
            program.nop()
            program.ret('ne')
        program.ldi('both', 5, 0xD000 + level)
        program.nop()
        program.compute(dm=('store', 5, 0, 0))
        program.ret()

    program.org(0x000)
    program.label('empty_return')
    program.ldi('both', 5, 0xE000)
    program.nop()
    program.compute(dm=('store', 5, 0, 0))
    program.jump('dump')
    return Case('branches', 'conditions, calls eight deep, abort, empty-stack return', program, cycle_check=True)


# interrupts

IRQ_MARKERS = {0: 0x1D0, 1: 0x1D1, 2: 0x1D2}


def irq():
    program = Program(0x008)
    for line in range(3):
        program.org(0x008 * (line + 1))
        program.label(f'vector{line}')
        reg = 4 + line
        program.ldi('both', reg, 0x1A000000 | (line + 1) * 0x010101)
        program.nop()
        program.compute(dm=('store', reg, line + 1, 3))
        program.rti()
    program.org(0x020)
    program.label('vector3')
    program.halt()

    program.org(CODE_ORIGIN)
    program.label('start')
    program.di()
    program.imask(0)
    program.ldi_brev('dm', 0)
    linear(program, 'dm', 0, IRQ_MARKERS[2], 0)
    for line in range(3):
        linear(program, 'dm', line + 1, IRQ_MARKERS[line])
    program.ldi_dag('dm', 'm', 3, 0)
    load_registers(program, [0x100 + k for k in range(8)], [0x200 + k for k in range(8)])
    program.nop(2)
    program.compute(alu=('cmp', 0, 0))
    program.imask(0b0101)
    program.ei()

    # the poll loop reads no register inside a write delay, so the slot of the
    # interrupt cannot change its results
    program.label('poll')
    program.compute(dm=('load', 0, 0, 0))
    program.nop(3)
    program.compute(alu=('pass', 1, 0))
    program.nop()
    program.jump('poll', 'eq')

    program.di()
    program.imask(0)
    finish(program, 0x1E0)

    # the lines rise at cycle 152 so that the tile first sees them while the poll
    # loop's jump is in F2, where the interrupt must wait a cycle
    dm = {address: 0 for address in IRQ_MARKERS.values()}
    return Case('irq', 'two interrupts taken in turn, one masked, RTI', program, dm, irq_mask=0b0111, irq_cycle=152,
                irq_slots=(150,) + tuple(range(0, 161)))


# code overwritten by core stores

def overlay_routine(version):
    # every instruction loads PM, so the fetches after it go through the cache
    operations = {1: ('pass', 'add', 'sub', 'xor', 'or'), 2: ('add', 'sub', 'xor', 'or', 'pass')}[version]
    words = []
    for reg, op in enumerate(operations):
        word_program = Program(0)
        word_program.compute(alu=(op, reg, 6, 5 + version), pm=('load', 7, 1, 1))
        words.append(word_program.assemble()[0])
    return_program = Program(0)
    return_program.ret()
    words.append(return_program.assemble()[0])
    return words


def overlay():
    program = begin()
    routine = 0x100
    first = overlay_routine(1)
    second = overlay_routine(2)
    program.word(0x300, pair(0x0DA7A000, 0x0DA7A001))

    linear(program, 'dm', 0, 0x100, 1)
    program.ldi_brev('dm', 0)
    linear(program, 'pm', 0, routine, 1)
    linear(program, 'pm', 1, 0x300, 0)
    program.ldi_brev('pm', 0)
    load_registers(program, [0] * 6 + [0x1234, 0x0101], [0] * 6 + [0x5678, 0x0202])
    program.nop(2)

    program.call(routine)
    program.nop(2)
    store_registers(program, 0, 0, range(5))

    for word in second:
        program.ldi('x', 5, word & MASK32)
        program.ldi('y', 5, word >> 32)
        program.nop()
        program.compute(pm=('store', 5, 0, 0))
    program.nop(4)

    program.call(routine)
    program.nop(2)
    store_registers(program, 0, 0, range(5))
    finish(program, 0x180)

    program.org(routine)
    program.label('routine')
    for word in first:
        program.emit(word)
    return Case('overlay', 'code rewritten by core stores after it ran from the cache', program)


# register file sizing

def regs(entries):
    program = begin()
    table_dm = {0x100 + k: pair(0x3000 + k, 0x4000 + k) for k in range(16)}
    for k in range(16):
        program.word(0x300 + k, pair(0x5000 + k, 0x6000 + k))

    linear(program, 'dm', 0, 0x200, 1)
    linear(program, 'dm', 1, 0x100)
    program.ldi_brev('dm', 0)
    linear(program, 'pm', 0, 0x300, 1)
    program.ldi_brev('pm', 0)

    def dump():
        program.nop(4)
        store_registers(program, 0, 0, range(16))

    for reg in range(16):
        program.ldi('x', reg, 0x1000 + reg)
        program.ldi('y', reg, 0x2000 + reg)
    dump()
    for reg in range(16):
        program.compute(dm=('load', reg, 1, 0))
    dump()
    for reg in range(16):
        program.compute(pm=('load', reg, 0, 0))
    dump()
    for reg in range(16):
        program.compute(alu=('add', reg, reg, 15 - reg))
    dump()
    for reg in range(16):
        program.compute(mul=('mul', reg, reg, (reg + 3) % 16))
    dump()
    program.compute(alu=('or', 0, 15, 8))
    program.compute(alu=('or', 1, 14, 14))
    dump()
    program.halt()
    return Case(f'regs_{entries:02d}', f'every register index with REG_ENTRIES = {entries}', program, table_dm,
                reg_entries=entries)


# random instruction streams

RESERVED_ALU = [10, 31]


# each stream keeps its data in one DM bank and one PM bank, so that the streams
# together load and store in every DM bank and in PM banks 2 and 3
def random_banks(number):
    dm_bank = number * 5 % 8
    dm_data = (dm_bank << 8, (dm_bank + 1) << 8)
    pm_data = (0x200, 0x300) if number % 2 else (0x300, 0x400)
    dump = (dm_bank + 4) % 8 << 8
    return dm_data, pm_data, dump


class RandomStream:

    def __init__(self, rng):
        self.rng = rng
        self.program = begin()
        self.labels = 0
        self.dm_config = {}
        self.pm_config = {}

    def label(self):
        self.labels += 1
        return f'label{self.labels}'

    def register(self):
        return self.rng.below(8)

    def configure(self, bus, data):
        rng = self.rng
        program = self.program
        low, high = data
        config = {
            0: ('linear', low + 0x40 + rng.below(0x20)),
            1: ('circular', low + 0x80, rng.between(8, 40)),
            2: ('reverse', low + 0xC0, 1 << rng.between(2, 5)),
            3: ('linear', low + 0xE0 + rng.below(0x10)),
        }
        for index, setting in config.items():
            if setting[0] == 'linear':
                linear(program, bus, index, setting[1])
            elif setting[0] == 'circular':
                base, length = setting[1], setting[2]
                program.dag_set(bus, index, i=base + rng.below(length), l=length, b=base)
            else:
                base, length = setting[1], setting[2]
                program.dag_set(bus, index, i=rng.below(0x10000), l=length, b=base)
        for index in range(4):
            program.ldi_dag(bus, 'm', index, rng.between(-3, 3) & 0xFFFF)
        program.ldi_brev(bus, 0b0100)
        return config

    def index_value(self, setting):
        rng = self.rng
        if setting[0] == 'linear':
            return setting[1] + rng.between(-8, 8)
        if setting[0] == 'circular':
            return setting[1] + rng.below(setting[2])
        return rng.below(0x10000)

    def transfer(self, store_chance):
        rng = self.rng
        pick = rng.below(100)
        index = rng.below(4)
        modify = rng.below(4)
        if pick < store_chance:
            return ('store', self.register(), index, modify)
        if pick < store_chance + 30:
            return ('load', self.register(), index, modify)
        if pick < store_chance + 38:
            return ('modify', index, modify)
        return None

    def compute(self):
        rng = self.rng
        cond = 'always' if rng.percent(65) else rng.choice(
            ['eq', 'ne', 'lt', 'ge', 'le', 'gt', 'vs', 'vc', 'never'])
        mul = None
        alu = None
        if rng.percent(55):
            op = rng.choice(['fmul', 'fmul', 'mul', 'mulhs', 'mulhu', 'mulfr', 6, 7])
            mul = (op, self.register(), self.register(), self.register())
        if rng.percent(65):
            op = rng.choice(list(ALU_OPS) + list(ALU_OPS)[:9] + RESERVED_ALU)
            alu = (op, self.register(), self.register(), self.register())
        self.program.compute(cond, mul=mul, alu=alu, dm=self.transfer(20), pm=self.transfer(10))

    def collision(self):
        rng = self.rng
        program = self.program
        reg = self.register()
        kind = rng.below(4)
        if kind == 0:
            program.compute(dm=('load', reg, rng.below(4), rng.below(4)),
                            pm=('load', reg, rng.below(4), rng.below(4)))
        elif kind == 1:
            program.compute(dm=('load', reg, rng.below(4), rng.below(4)))
            program.compute(mul=('mul', reg, self.register(), self.register()))
        elif kind == 2:
            program.compute(mul=('fmul', reg, self.register(), self.register()))
            program.compute(alu=('fadd', reg, self.register(), self.register()))
        else:
            program.compute(pm=('load', reg, rng.below(4), rng.below(4)))
            program.compute(alu=('xor', reg, self.register(), self.register()))
            program.ldi('both', reg, random_value(rng))

    def straight(self):
        rng = self.rng
        program = self.program
        pick = rng.below(100)
        if pick < 70:
            self.compute()
        elif pick < 82:
            program.ldi(rng.choice(['both', 'x', 'y']), self.register(), random_value(rng))
        elif pick < 88:
            bus = rng.choice(['dm', 'pm'])
            config = self.dm_config if bus == 'dm' else self.pm_config
            index = rng.below(4)
            if rng.percent(50):
                program.ldi_dag(bus, 'i', index, self.index_value(config[index]))
            else:
                program.ldi_dag(bus, 'm', index, rng.between(-3, 3) & 0xFFFF)
        elif pick < 94:
            self.collision()
        else:
            filler = rng.below(4)
            if filler == 0:
                program.misc('nop')
            elif filler == 1:
                program.emit((5 + rng.below(3)) << 61 | (rng.next() & ((1 << 61) - 1)))
            elif filler == 2:
                program.emit(4 << 61 | rng.between(7, 15) << 53)
            else:
                program.ldi('none', 0, rng.next())

    def item(self, subroutines):
        rng = self.rng
        program = self.program
        pick = rng.below(100)
        if pick < 84:
            self.straight()
        elif pick < 90:
            skip = self.label()
            program.jump(skip, rng.choice(['always', 'eq', 'ne', 'lt', 'ge', 'le', 'gt', 'vs', 'vc', 'never']))
            for _ in range(rng.between(1, 4)):
                self.compute()
            program.label(skip)
        elif pick < 93:
            program.call(rng.choice(subroutines), rng.choice(['always', 'always', 'eq', 'ne', 'gt']))
        else:
            end = self.label()
            count = rng.between(0, 5)
            program.do(end, count)
            body = rng.between(1, 5)
            if body >= 4 and rng.percent(40):
                inner = self.label()
                self.straight_compute()
                program.do(inner, rng.between(1, 3))
                self.straight_compute()
                program.label(inner)
                self.straight_compute()
                program.label(end)
                self.straight_compute()
                return
            for step in range(body):
                if step == body - 1:
                    program.label(end)
                self.straight_compute()

    def straight_compute(self):
        if self.rng.percent(85):
            self.compute()
        else:
            self.program.ldi(self.rng.choice(['both', 'x', 'y']), self.register(), random_value(self.rng))


def random_attempt(seed, length, dm_data, pm_data, dump):
    rng = Rng(seed)
    stream = RandomStream(rng)
    program = stream.program
    stream.dm_config = stream.configure('dm', dm_data)
    stream.pm_config = stream.configure('pm', pm_data)
    load_registers(program, [random_value(rng) for _ in range(8)], [random_value(rng) for _ in range(8)])
    program.nop(2)
    program.compute(alu=('cmp', 0, 0))

    subroutines = ['sub0', 'sub1']
    prologue = len(program.entries)
    while len(program.entries) - prologue < length:
        stream.item(subroutines)
    finish(program, dump)

    program.label('sub0')
    for _ in range(rng.between(2, 5)):
        stream.compute()
    program.call('sub1')
    stream.compute()
    program.ret()
    program.label('sub1')
    for _ in range(rng.between(2, 6)):
        stream.compute()
    program.ret()

    dm = {address: pair(random_value(rng), random_value(rng)) for address in range(*dm_data)}
    for address in range(*pm_data):
        program.word(address, pair(random_value(rng), random_value(rng)))
    return Case('', 'random instruction stream', program, dm)


def random_case(number):
    length = 150 + (number * 37) % 150
    dm_data, pm_data, dump = random_banks(number)
    for attempt in range(200):
        case = random_attempt(0x5EED0000 + number * 1000 + attempt, length, dm_data, pm_data, dump)
        try:
            _, run = case.model()
        except (UndefinedState, ModelError):
            continue
        if any(address < pm_data[0] for address in run.pm_writes) or run.collisions == 0:
            continue
        case.name = f'random_{number:02d}'
        return case
    raise ValueError(f'random_{number:02d}: no usable stream')


RANDOM_CASES = 16


def all_cases():
    cases = [fir(), hazard(), write_priority(), branch_delay(), addressing(), circular_ends(), banks(), arith_fp(),
             arith_int(), loop_body1(), loop_body2(), loop_body3(), loop_nested(), loop_abort(), loop_idle(),
             loop_halt('loop_halt_2', 'HALT two before the end of the last pass', 1, 2),
             loop_halt('loop_halt_1', 'HALT one before the end of the last pass', 1, 1),
             loop_halt('loop_halt_end', 'HALT as a loop end with passes left', 3, 0),
             loop_halt('loop_halt_last', 'HALT as the end of the last pass', 1, 0),
             branches(), irq(), overlay()]
    cases += [regs(entries) for entries in range(8, 17)]
    cases += [random_case(number) for number in range(RANDOM_CASES)]
    return cases
