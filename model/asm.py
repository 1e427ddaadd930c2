TYPE_COMPUTE = 0
TYPE_LDI = 1
TYPE_BRANCH = 2
TYPE_DO = 3
TYPE_MISC = 4

CONDITIONS = {
    'always': 0, 'eq': 1, 'ne': 2, 'lt': 3, 'ge': 4,
    'le': 5, 'gt': 6, 'vs': 7, 'vc': 8, 'never': 9,
}

MULTIPLIER_OPS = {'fmul': 1, 'mul': 2, 'mulhs': 3, 'mulhu': 4, 'mulfr': 5}

ALU_OPS = {
    'fadd': 1, 'fsub': 2, 'fcmp': 3, 'fabs': 4, 'fneg': 5, 'fix': 6, 'float': 7,
    'fmin': 8, 'fmax': 9,
    'add': 16, 'sub': 17, 'cmp': 18, 'and': 19, 'or': 20, 'xor': 21, 'min': 22,
    'max': 23, 'abs': 24, 'pass': 25, 'lsh': 26, 'ash': 27, 'rot': 28,
    'fext': 29, 'fdep': 30,
}

TRANSFERS = {'load': 1, 'store': 2, 'modify': 3}

LDI_TARGETS = {
    'both': 0, 'x': 1, 'y': 2, 'dm': 3, 'pm': 4, 'dm_brev': 5, 'pm_brev': 6, 'none': 7,
}

DAG_KINDS = {'i': 0, 'm': 1, 'l': 2, 'b': 3}

BRANCH_KINDS = {'jump': 0, 'call': 1, 'return': 2, 'rti': 3}

UNARY_ALU_OPS = ('fabs', 'fneg', 'fix', 'float', 'abs', 'pass')

MISC_OPS = {'nop': 0, 'idle': 1, 'halt': 2, 'event': 3, 'ei': 4, 'di': 5, 'imask': 6}


def name_of(table, code, default):
    for name, value in table.items():
        if value == code:
            return name
    return default


def field(word, high, low):
    return word >> low & ((1 << (high - low + 1)) - 1)


# encoders

def encode_compute(cond=0, mop=0, md=0, ma=0, mb=0, aop=0, ad=0, aa=0, ab=0,
                   dop=0, dreg=0, di=0, dm=0, pop=0, preg=0, pi=0, pm=0):
    return (TYPE_COMPUTE << 61 | cond << 57 | mop << 54 | md << 50 | ma << 46 | mb << 42
            | aop << 37 | ad << 33 | aa << 29 | ab << 25
            | dop << 23 | dreg << 19 | di << 17 | dm << 15
            | pop << 13 | preg << 9 | pi << 7 | pm << 5)


def encode_ldi(target, index, imm):
    return TYPE_LDI << 61 | target << 54 | index << 50 | (imm & 0xFFFFFFFF)


def encode_branch(kind, target=0, cond=0, abort=0):
    return TYPE_BRANCH << 61 | cond << 57 | kind << 55 | abort << 54 | (target & 0x3FF)


def encode_do(count, end):
    return TYPE_DO << 61 | (count & 0xFFFF) << 32 | (end & 0x3FF)


def encode_misc(sub, arg=0):
    return TYPE_MISC << 61 | sub << 53 | (arg & 0xF)


def decode_compute(word):
    return {
        'cond': field(word, 60, 57), 'mop': field(word, 56, 54),
        'md': field(word, 53, 50), 'ma': field(word, 49, 46), 'mb': field(word, 45, 42),
        'aop': field(word, 41, 37), 'ad': field(word, 36, 33),
        'aa': field(word, 32, 29), 'ab': field(word, 28, 25),
        'dop': field(word, 24, 23), 'dreg': field(word, 22, 19),
        'di': field(word, 18, 17), 'dm': field(word, 16, 15),
        'pop': field(word, 14, 13), 'preg': field(word, 12, 9),
        'pi': field(word, 8, 7), 'pm': field(word, 6, 5),
    }


def has_pm_access(word):
    return field(word, 63, 61) == TYPE_COMPUTE and field(word, 14, 13) in (1, 2)


# disassembly

def transfer_text(bus, op, reg, index, modify):
    pointer = f'{bus}[i{index} += m{modify}]'
    if op == 1:
        return f'r{reg} = {pointer}'
    if op == 2:
        return f'{pointer} = r{reg}'
    return f'modify {pointer}'


def disassemble(word):
    kind = field(word, 63, 61)
    cond = field(word, 60, 57)
    prefix = '' if cond == 0 else f'if {name_of(CONDITIONS, cond, "never")}: '

    if kind == TYPE_COMPUTE:
        fields = decode_compute(word)
        parts = []
        if fields['mop'] in MULTIPLIER_OPS.values():
            op = name_of(MULTIPLIER_OPS, fields['mop'], '')
            parts.append(f'r{fields["md"]} = {op} r{fields["ma"]}, r{fields["mb"]}')
        if fields['aop'] in ALU_OPS.values():
            op = name_of(ALU_OPS, fields['aop'], '')
            if op in ('fcmp', 'cmp'):
                parts.append(f'{op} r{fields["aa"]}, r{fields["ab"]}')
            elif op in UNARY_ALU_OPS:
                parts.append(f'r{fields["ad"]} = {op} r{fields["aa"]}')
            else:
                parts.append(f'r{fields["ad"]} = {op} r{fields["aa"]}, r{fields["ab"]}')
        if fields['dop']:
            parts.append(transfer_text('dm', fields['dop'], fields['dreg'], fields['di'], fields['dm']))
        if fields['pop']:
            parts.append(transfer_text('pm', fields['pop'], fields['preg'], fields['pi'], fields['pm']))
        if not parts:
            return 'nop'
        return prefix + '; '.join(parts)

    if kind == TYPE_LDI:
        target = field(word, 56, 54)
        index = field(word, 53, 50)
        imm = field(word, 31, 0)
        if target <= 2:
            pe = name_of(LDI_TARGETS, target, '')
            return f'ldi {pe} r{index} = 0x{imm:08x}'
        if target in (3, 4):
            bus = 'dm' if target == 3 else 'pm'
            register = name_of(DAG_KINDS, index >> 2, '')
            return f'ldi {bus} {register}{index & 3} = 0x{imm & 0xFFFF:04x}'
        if target in (5, 6):
            bus = 'dm' if target == 5 else 'pm'
            return f'ldi {bus} brev = 0x{imm & 0xF:x}'
        return 'ldi none'

    if kind == TYPE_BRANCH:
        branch = name_of(BRANCH_KINDS, field(word, 56, 55), '')
        if branch in ('jump', 'call'):
            abort = ' abort' if field(word, 54, 54) else ''
            return f'{prefix}{branch} 0x{field(word, 9, 0):03x}{abort}'
        return prefix + branch

    if kind == TYPE_DO:
        return f'do 0x{field(word, 9, 0):03x} count {field(word, 47, 32)}'

    if kind == TYPE_MISC:
        sub = field(word, 56, 53)
        op = name_of(MISC_OPS, sub, 'nop')
        if op in ('event', 'imask'):
            return f'{op} 0x{field(word, 3, 0):x}'
        return op

    return 'nop (type %d)' % kind


class Program:

    def __init__(self, origin=0x040):
        self.pc = origin
        self.entries = {}
        self.labels = {}
        self.data = {}

    def org(self, address):
        self.pc = address

    def label(self, name):
        if name in self.labels:
            raise ValueError(f'label {name} defined twice')
        self.labels[name] = self.pc

    def here(self):
        return self.pc

    def emit(self, word):
        if self.pc in self.entries or self.pc in self.data:
            raise ValueError(f'PM address 0x{self.pc:03x} used twice')
        if not 0 <= self.pc < 1024:
            raise ValueError(f'PM address 0x{self.pc:x} out of range')
        self.entries[self.pc] = word
        self.pc += 1

    def word(self, address, value):
        if address in self.entries or address in self.data:
            raise ValueError(f'PM address 0x{address:03x} used twice')
        self.data[address] = value & 0xFFFFFFFFFFFFFFFF

    def resolve(self, target):
        if isinstance(target, str):
            return self.labels[target]
        return target

    def assemble(self):
        image = {}
        for address, entry in self.entries.items():
            image[address] = entry(self) if callable(entry) else entry
        image.update(self.data)
        return image

    def code_addresses(self):
        return set(self.entries)

    # compute

    def compute(self, cond='always', mul=None, alu=None, dm=None, pm=None):
        fields = {'cond': CONDITIONS[cond]}
        if mul:
            op, dest, a, b = mul
            fields.update(mop=MULTIPLIER_OPS[op] if isinstance(op, str) else op, md=dest, ma=a, mb=b)
        if alu:
            op = alu[0]
            if op in ('cmp', 'fcmp') and len(alu) == 3:
                dest, a, b = 0, alu[1], alu[2]
            else:
                dest, a = alu[1:3]
                b = alu[3] if len(alu) > 3 else 0
            fields.update(aop=ALU_OPS[op] if isinstance(op, str) else op, ad=dest, aa=a, ab=b)
        for bus, transfer in (('d', dm), ('p', pm)):
            if not transfer:
                continue
            op = TRANSFERS[transfer[0]]
            if op == 3:
                reg, (index, modify) = 0, transfer[1:]
            else:
                reg, index, modify = transfer[1:]
            fields.update({bus + 'op': op, bus + 'reg': reg, bus + 'i': index, bus + 'm': modify})
        self.emit(encode_compute(**fields))

    def nop(self, count=1):
        for _ in range(count):
            self.emit(0)

    # immediates

    def ldi(self, target, reg, value):
        self.emit(encode_ldi(LDI_TARGETS[target], reg, value))

    def ldi_dag(self, bus, kind, index, value):
        self.emit(encode_ldi(LDI_TARGETS[bus], DAG_KINDS[kind] << 2 | index, value & 0xFFFF))

    def ldi_brev(self, bus, mask):
        self.emit(encode_ldi(LDI_TARGETS[bus + '_brev'], 0, mask))

    def dag_set(self, bus, index, i=0, m=None, l=0, b=0):
        self.ldi_dag(bus, 'i', index, i)
        if m is not None:
            self.ldi_dag(bus, 'm', index, m)
        self.ldi_dag(bus, 'l', index, l)
        self.ldi_dag(bus, 'b', index, b)

    # sequencing

    def branch(self, kind, target=0, cond='always', abort=False):
        code = BRANCH_KINDS[kind]
        condition = CONDITIONS[cond]
        self.emit(lambda program: encode_branch(code, program.resolve(target), condition, int(abort)))

    def jump(self, target, cond='always', abort=False):
        self.branch('jump', target, cond, abort)

    def call(self, target, cond='always'):
        self.branch('call', target, cond)

    def ret(self, cond='always'):
        self.branch('return', 0, cond)

    def rti(self, cond='always'):
        self.branch('rti', 0, cond)

    def do(self, end, count):
        self.emit(lambda program: encode_do(count, program.resolve(end)))

    def misc(self, op, arg=0):
        self.emit(encode_misc(MISC_OPS[op], arg))

    def idle(self):
        self.misc('idle')

    def halt(self):
        self.misc('halt')

    def event(self, mask):
        self.misc('event', mask)

    def ei(self):
        self.misc('ei')

    def di(self):
        self.misc('di')

    def imask(self, mask):
        self.misc('imask', mask)

    def listing(self):
        image = self.assemble()
        names = {}
        for name, address in self.labels.items():
            names.setdefault(address, []).append(name)
        lines = []
        for address in sorted(image):
            for name in names.get(address, []):
                lines.append(f'{name}:')
            word = image[address]
            text = disassemble(word) if address in self.entries else 'data'
            lines.append(f'  {address:03x}  {word:016x}  {text}')
        return lines
