import fp32
from asm import (TYPE_COMPUTE, TYPE_LDI, TYPE_BRANCH, TYPE_DO, TYPE_MISC,
                 ALU_OPS, decode_compute, field, has_pm_access)

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
DM_WORDS = 2048
PM_WORDS = 1024
FABRIC_PM = 0x1000

LOOP_DEPTH = 4
PC_DEPTH = 8
CACHE_LINES = 64

DELAY_LOAD = 4
DELAY_MULTIPLY = 3
DELAY_ALU = 2
DELAY_LDI = 2
FETCH_AHEAD = 3

# lower wins when two results reach one register in one slot
PRIORITY_DM_LOAD = 0
PRIORITY_PM_LOAD = 1
PRIORITY_MULTIPLY = 2
PRIORITY_ALU = 3
PRIORITY_LDI = 4

ERROR_RUNBUSY = 1 << 2
ERROR_BISTBUSY = 1 << 3
ERROR_PCSTACK = 1 << 4
ERROR_LOOPSTACK = 1 << 5

CONTROL_TYPES = (TYPE_BRANCH, TYPE_DO, TYPE_MISC)


# a register, flag, generator register or memory word that the program never set
class UndefinedState(Exception):
    pass


# an outcome that the specification leaves open
class ModelError(Exception):
    pass


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


def ones(width):
    return MASK32 if width == 0 else (1 << width) - 1


def condition_true(code, flags):
    if code == 0:
        return True
    if code >= 9:
        return False
    if flags is None:
        raise UndefinedState('condition on flags that were never set')
    zero, negative, overflow = flags
    return {
        1: zero,
        2: not zero,
        3: negative,
        4: not negative,
        5: negative or zero,
        6: not negative and not zero,
        7: overflow,
        8: not overflow,
    }[code]


def multiply(op, a, b):
    if op == 1:
        return fp32.mul(a, b)
    product = signed(a) * signed(b)
    if op == 2:
        return product & MASK32
    if op == 3:
        return product >> 32 & MASK32
    if op == 4:
        return a * b >> 32 & MASK32
    fraction = (product + (1 << 30)) >> 31
    return max(-0x80000000, min(0x7FFFFFFF, fraction)) & MASK32


def integer_flags(result, overflow=False):
    return result == 0, bool(result >> 31), bool(overflow)


def shift(a, b, arithmetic):
    amount = signed(b << 24 & MASK32) >> 24
    if amount >= 32:
        return 0
    if amount <= -32:
        return (signed(a) >> 31) & MASK32 if arithmetic else 0
    if amount >= 0:
        return a << amount & MASK32
    if arithmetic:
        return (signed(a) >> -amount) & MASK32
    return a >> -amount


# flags of None leave the flags unchanged
def alu(op, a, b):
    if op == 1 or op == 2:
        result, overflow = fp32.add(a, b) if op == 1 else fp32.sub(a, b)
        return result, fp32.fp_flags(result, overflow)
    if op == 3:
        return None, fp32.compare(a, b)
    if op in (4, 5, 7):
        result = {4: fp32.absolute, 5: fp32.negate, 7: fp32.from_int}[op](a)
        zero, negative, _ = fp32.fp_flags(result, False)
        return result, (zero, negative, False)
    if op == 6:
        result, saturated = fp32.to_int(a)
        return result, integer_flags(result, saturated)
    if op == 8 or op == 9:
        result, unordered = fp32.minimum(a, b) if op == 8 else fp32.maximum(a, b)
        return result, fp32.fp_flags(result, unordered)

    if op == 16:
        result = (a + b) & MASK32
        return result, integer_flags(result, (a ^ result) & (b ^ result) & 0x80000000)
    if op == 17:
        result = (a - b) & MASK32
        return result, integer_flags(result, (a ^ b) & (a ^ result) & 0x80000000)
    if op == 18:
        return None, (a == b, signed(a) < signed(b), False)
    if op == 24:
        result = (-signed(a)) & MASK32 if a & 0x80000000 else a
        return result, integer_flags(result, a == 0x80000000)

    if op == 19:
        result = a & b
    elif op == 20:
        result = a | b
    elif op == 21:
        result = a ^ b
    elif op == 22:
        result = a if signed(a) <= signed(b) else b
    elif op == 23:
        result = a if signed(a) >= signed(b) else b
    elif op == 25:
        result = a
    elif op == 26:
        result = shift(a, b, False)
    elif op == 27:
        result = shift(a, b, True)
    elif op == 28:
        amount = b & 31
        result = (a << amount | a >> (32 - amount)) & MASK32
    elif op == 29:
        result = (a >> (b & 31)) & ones(b >> 8 & 31)
    elif op == 30:
        result = ((a & ones(b >> 8 & 31)) << (b & 31)) & MASK32
    else:
        return None, None
    return result, integer_flags(result)


class AddressGenerator:

    def __init__(self, known):
        start = 0 if known else None
        self.index = [start] * 4
        self.modify = [start] * 4
        self.length = [start] * 4
        self.base = [start] * 4
        self.reverse = start

    def write(self, kind, number, value):
        registers = (self.index, self.modify, self.length, self.base)[kind]
        registers[number] = value & 0xFFFF

    def transfer(self, number, modifier):
        index = self.index[number]
        modify = self.modify[modifier]
        length = self.length[number]
        if index is None or modify is None or length is None or self.reverse is None:
            raise UndefinedState('address generator register never set')

        if self.reverse >> number & 1:
            base = self.base[number]
            if base is None:
                raise UndefinedState('address generator base never set')
            if length == 0 or length & (length - 1):
                raise ModelError('bit-reversed addressing needs a power-of-two length')
            width = length.bit_length() - 1
            address = (base + bit_reverse(index & (length - 1), width)) & 0xFFFF
            following = (index + modify) & (length - 1)
        elif length:
            base = self.base[number]
            if base is None:
                raise UndefinedState('address generator base never set')
            address = index
            # M is signed, and the sum is compared with the buffer before it wraps
            following = index + (modify - 0x10000 if modify & 0x8000 else modify)
            if following >= base + length:
                following -= length
            elif following < base:
                following += length
            following &= 0xFFFF
        else:
            address = index
            following = (index + modify) & 0xFFFF

        self.index[number] = following
        return address


class Loop:

    def __init__(self, start, end, count):
        self.start = start
        self.end = end
        self.count = count


class Run:

    def __init__(self):
        self.slots = []
        self.events = []
        self.dm_reads = set()
        self.dm_writes = set()
        self.pm_reads = set()
        self.pm_writes = set()
        self.pm_store_slots = {}
        self.collisions = 0
        self.early_reads = 0
        self.interrupts = []
        self.halt_pc = None

    def event_slots(self, mask):
        return [slot for slot, arg in self.events if arg & mask]

    def issued(self):
        return sum(1 for entry in self.slots if entry is not None)


class Tile:

    def __init__(self, reg_entries=16, strict=True):
        known = not strict
        self.reg_entries = reg_entries
        self.regs = [[0 if known else None] * reg_entries for _ in range(2)]
        self.flags = [(False, False, False) if known else None] * 2
        self.dags = {'dm': AddressGenerator(known), 'pm': AddressGenerator(known)}
        self.dm = [0 if known else None] * DM_WORDS
        self.pm = [0 if known else None] * PM_WORDS
        self.interrupts_enabled = False
        self.interrupt_mask = 0
        self.interrupts_pending = 0
        self.error = 0

    # fabric port

    def write_fabric(self, address, data):
        if address < DM_WORDS:
            self.dm[address] = data & MASK64
        elif FABRIC_PM <= address < FABRIC_PM + PM_WORDS:
            self.pm[address - FABRIC_PM] = data & MASK64
        else:
            raise ModelError(f'fabric write to 0x{address:04x} is not a memory word')

    def read_fabric(self, address):
        if address < DM_WORDS:
            return self.dm[address]
        if FABRIC_PM <= address < FABRIC_PM + PM_WORDS:
            return self.pm[address - FABRIC_PM]
        raise ModelError(f'fabric read of 0x{address:04x} is not a memory word')

    # registers

    def read(self, pe, index):
        if index >= self.reg_entries:
            return 0
        value = self.regs[pe][index]
        if value is None:
            raise UndefinedState(f'PE {"XY"[pe]} R{index} read before it was written')
        if self.in_flight.get(('reg', pe, index)):
            self.run_record.early_reads += 1
        return value

    def schedule(self, slot, priority, kind, pe, index, value):
        key = (kind, pe, index)
        self.pending.setdefault(slot, []).append((priority, key, value))
        self.in_flight[key] = self.in_flight.get(key, 0) + 1
        self.last_landing = max(self.last_landing, slot)

    def land(self, slot):
        winners = {}
        for priority, key, value in self.pending.pop(slot, []):
            self.in_flight[key] -= 1
            if key in winners:
                if winners[key][0] == priority:
                    raise ModelError('two results of equal priority in one slot')
                self.run_record.collisions += 1
                if winners[key][0] < priority:
                    continue
            winners[key] = (priority, value)
        for (kind, pe, index), (_, value) in winners.items():
            if kind == 'flags':
                self.flags[pe] = value
            elif index < self.reg_entries:
                self.regs[pe][index] = value

    # sequencing

    def next_address(self, pc):
        if self.loops and self.loops[-1].end == pc:
            loop = self.loops[-1]
            if loop.count > 1:
                loop.count -= 1
                return loop.start
            self.loops.pop()
        return (pc + 1) % PM_WORDS

    def peek_next_address(self, pc):
        if self.loops and self.loops[-1].end == pc and self.loops[-1].count > 1:
            return self.loops[-1].start
        return (pc + 1) % PM_WORDS

    def fetch(self, pc, slot):
        word = self.pm[pc]
        # a core store to PM reaches fetches of instructions issued four or more slots later
        for store_slot, address, old in reversed(self.recent_pm_stores):
            if address == pc and store_slot > slot - (FETCH_AHEAD + 1):
                word = old
        if word is None:
            raise UndefinedState(f'fetch from PM 0x{pc:03x}, which was never loaded')
        return word

    def push_pc(self, address):
        if len(self.pc_stack) == PC_DEPTH:
            self.error |= ERROR_PCSTACK
            raise ModelError('PC stack overflow')
        self.pc_stack.append(address)

    def pop_pc(self):
        if not self.pc_stack:
            self.error |= ERROR_PCSTACK
            return 0x000
        return self.pc_stack.pop()

    def interrupt_ready(self):
        if not self.interrupts_enabled:
            return None
        ready = self.interrupts_pending & self.interrupt_mask
        if not ready:
            return None
        return (ready & -ready).bit_length() - 1

    # execution

    def execute(self, pc, word, slot):
        kind = field(word, 63, 61)
        if kind == TYPE_COMPUTE:
            self.execute_compute(word, slot)
        elif kind == TYPE_LDI:
            self.execute_ldi(word, slot)
        elif kind == TYPE_BRANCH:
            return self.execute_branch(pc, word)
        elif kind == TYPE_DO:
            return self.execute_do(pc, word)
        elif kind == TYPE_MISC:
            return self.execute_misc(pc, word, slot)
        return self.next_address(pc), 0, False

    def execute_compute(self, word, slot):
        fields = decode_compute(word)
        for pe in (0, 1):
            if not condition_true(fields['cond'], self.flags[pe]):
                continue
            if 1 <= fields['mop'] <= 5:
                product = multiply(fields['mop'], self.read(pe, fields['ma']), self.read(pe, fields['mb']))
                self.schedule(slot + DELAY_MULTIPLY, PRIORITY_MULTIPLY, 'reg', pe, fields['md'], product)
            if fields['aop'] in ALU_OPS.values():
                result, flags = alu(fields['aop'], self.read(pe, fields['aa']), self.read(pe, fields['ab']))
                if result is not None:
                    self.schedule(slot + DELAY_ALU, PRIORITY_ALU, 'reg', pe, fields['ad'], result)
                self.schedule(slot + DELAY_ALU, PRIORITY_ALU, 'flags', pe, 0, flags)

        if fields['dop']:
            address = self.dags['dm'].transfer(fields['di'], fields['dm']) % DM_WORDS
            if fields['dop'] == 1:
                data = self.dm[address]
                if data is None:
                    raise UndefinedState(f'load from DM 0x{address:03x}, which was never written')
                self.schedule_load(slot, PRIORITY_DM_LOAD, fields['dreg'], data)
                self.run_record.dm_reads.add(address)
            elif fields['dop'] == 2:
                self.dm[address] = self.read(0, fields['dreg']) | self.read(1, fields['dreg']) << 32
                self.run_record.dm_writes.add(address)

        if fields['pop']:
            address = self.dags['pm'].transfer(fields['pi'], fields['pm']) % PM_WORDS
            if fields['pop'] == 1:
                data = self.pm[address]
                if data is None:
                    raise UndefinedState(f'load from PM 0x{address:03x}, which was never written')
                self.schedule_load(slot, PRIORITY_PM_LOAD, fields['preg'], data)
                self.run_record.pm_reads.add(address)
            elif fields['pop'] == 2:
                self.recent_pm_stores.append((slot, address, self.pm[address]))
                self.pm[address] = self.read(0, fields['preg']) | self.read(1, fields['preg']) << 32
                self.run_record.pm_writes.add(address)
                self.run_record.pm_store_slots.setdefault(slot, []).append(address)

    def schedule_load(self, slot, priority, reg, data):
        self.schedule(slot + DELAY_LOAD, priority, 'reg', 0, reg, data & MASK32)
        self.schedule(slot + DELAY_LOAD, priority, 'reg', 1, reg, data >> 32)

    def execute_ldi(self, word, slot):
        target = field(word, 56, 54)
        index = field(word, 53, 50)
        value = field(word, 31, 0)
        if target <= 2:
            for pe in (0, 1):
                if target == 0 or target == pe + 1:
                    self.schedule(slot + DELAY_LDI, PRIORITY_LDI, 'reg', pe, index, value)
        elif target in (3, 4):
            self.dags['dm' if target == 3 else 'pm'].write(index >> 2, index & 3, value)
        elif target in (5, 6):
            self.dags['dm' if target == 5 else 'pm'].reverse = value & 0xF

    def execute_branch(self, pc, word):
        if not condition_true(field(word, 60, 57), self.flags[0]):
            return self.next_address(pc), 0, False
        kind = field(word, 56, 55)
        if kind == 0:
            if field(word, 54, 54):
                if self.loops:
                    self.loops.pop()
                else:
                    self.error |= ERROR_LOOPSTACK
            target = field(word, 9, 0)
        elif kind == 1:
            self.push_pc((pc + 1) % PM_WORDS)
            target = field(word, 9, 0)
        else:
            target = self.pop_pc()
            if kind == 3:
                self.interrupts_enabled = True
        return target, 2, False

    def execute_do(self, pc, word):
        count = field(word, 47, 32) or 1
        end = field(word, 9, 0)
        if end <= pc:
            raise ModelError('loop end must lie after the DO')
        if len(self.loops) == LOOP_DEPTH:
            self.error |= ERROR_LOOPSTACK
            return (pc + 1) % PM_WORDS, 0, False
        self.loops.append(Loop((pc + 1) % PM_WORDS, end, count))
        return (pc + 1) % PM_WORDS, (2 if end - pc <= 2 else 0), False

    def execute_misc(self, pc, word, slot):
        op = field(word, 56, 53)
        arg = field(word, 3, 0)
        if op == 2:
            # a HALT at a loop end completes that iteration, but the PC shows the address after it
            self.next_address(pc)
            return (pc + 1) % PM_WORDS, 0, True
        if op == 1:
            self.idle = True
        elif op == 3:
            self.run_record.events.append((slot, arg & 3))
        elif op == 4:
            self.interrupts_enabled = True
        elif op == 5:
            self.interrupts_enabled = False
        elif op == 6:
            self.interrupt_mask = arg
        return self.next_address(pc), 0, False

    def take_interrupt(self, line, return_address, slot):
        self.interrupts_pending &= ~(1 << line)
        self.push_pc(return_address)
        self.run_record.interrupts.append((slot, line))
        # the handler waits for every write in flight, and at least for a branch's two slots
        return 0x008 * (line + 1), max(2, self.last_landing - slot - 1)

    # CORE_STATUS once the core has halted after a run
    def status(self):
        return (1 | int(self.interrupts_enabled) << 2 | self.interrupt_mask << 4
                | self.interrupts_pending << 8 | self.run_record.halt_pc << 16
                | len(self.loops) << 26 | len(self.pc_stack) << 32)

    def run(self, start, irq=(), max_slots=100000, wake=0, halt_slot=None):
        # irq holds (slot, mask) pairs at which evt_irq lines rise, and the lines
        # in wake rise whenever the core waits in IDLE. From halt_slot on, a HALT
        # packet or evt_halt stops issue.
        record = Run()
        self.run_record = record
        self.loops = []
        self.pc_stack = []
        self.pending = {}
        self.in_flight = {}
        self.recent_pm_stores = []
        self.last_landing = 0
        self.idle = False
        rises = {}
        for rise_slot, mask in irq:
            rises[rise_slot] = rises.get(rise_slot, 0) | mask

        pc = start
        empty = 0
        draining = 0
        line = None
        halting = False
        slot = 0
        while True:
            if slot >= max_slots:
                raise ModelError(f'no HALT within {max_slots} slots')
            self.interrupts_pending |= rises.get(slot, 0)
            self.land(slot)
            self.recent_pm_stores = [entry for entry in self.recent_pm_stores
                                     if entry[0] > slot - (FETCH_AHEAD + 1)]

            # an interrupt already taken goes first: its fetched instructions
            # issue, and the core halts with the PC at its vector
            if halt_slot is not None and slot >= halt_slot and not halting and not draining:
                self.idle = False
                record.halt_pc = pc
                halting = True

            if halting:
                if not self.pending:
                    break
                record.slots.append(None)
                slot += 1
                continue

            if empty:
                empty -= 1
                record.slots.append(None)
                slot += 1
                continue

            if self.idle:
                ready = self.interrupt_ready()
                if ready is not None:
                    self.idle = False
                    self.interrupts_enabled = False
                    pc, empty = self.take_interrupt(ready, pc, slot)
                else:
                    self.interrupts_pending |= wake
                record.slots.append(None)
                slot += 1
                continue

            if not draining:
                ready = self.interrupt_ready()
                if ready is not None:
                    following = self.peek_next_address(pc)
                    fetched = (self.fetch(pc, slot), self.fetch(following, slot + 1))
                    if all(field(word, 63, 61) not in CONTROL_TYPES for word in fetched):
                        # the two instructions already fetched still issue, then the vector
                        self.interrupts_enabled = False
                        draining = 2
                        line = ready

            word = self.fetch(pc, slot)
            record.slots.append((pc, word))
            next_pc, empty, halt = self.execute(pc, word, slot)

            if halt:
                record.halt_pc = next_pc
                halting = True
            if draining:
                draining -= 1
                if not draining:
                    next_pc, empty = self.take_interrupt(line, next_pc, slot)
            pc = next_pc
            slot += 1

        return record


# the fetch for slot s happens while slot s - 3 is in E1. when that instruction
# loads or stores PM, the fetch goes to the direct-mapped cache instead, where a
# miss stalls one cycle and fills the line
def cache_misses(run):
    lines = [None] * CACHE_LINES
    misses = []
    slots = run.slots
    for slot, entry in enumerate(slots):
        for address in run.pm_store_slots.get(slot, ()):
            lines[address % CACHE_LINES] = None
        if entry is None or slot < FETCH_AHEAD:
            continue
        producer = slots[slot - FETCH_AHEAD]
        if producer is None or not has_pm_access(producer[1]):
            continue
        pc = entry[0]
        if lines[pc % CACHE_LINES] != pc // CACHE_LINES:
            lines[pc % CACHE_LINES] = pc // CACHE_LINES
            misses.append(slot)
    return misses


def estimate_cycles(run, first_slot=0, last_slot=None):
    if last_slot is None:
        last_slot = len(run.slots)
    stalls = sum(1 for slot in cache_misses(run) if first_slot < slot <= last_slot)
    return last_slot - first_slot + stalls


# a RUN packet meets a BIST start while the core is halted and BIST is idle.
# run_edge is the rising edge that accepts the RUN packet, and bist_edge the
# first one that samples bist_start high or the one that accepts a BIST_START
# packet. a pin sampled on the accepting edge loses to the RUN
def start_meet(run_edge, bist_edge, by_pin):
    if not by_pin and bist_edge == run_edge:
        raise ModelError('the write channel accepts one packet a cycle')
    if bist_edge < run_edge:
        return 'bist', ERROR_RUNBUSY
    return 'run', ERROR_BISTBUSY
