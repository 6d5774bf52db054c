import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp16

WAVES = 8
REGISTERS = 32
QUADS = 8
BANKS = 8

FMA = 0
MIN = 1
MAX = 2
IADD = 3

OPERATIONS = {
    FMA: lambda a, b, c: fp16.fma(a, b, c),
    MIN: lambda a, b, c: fp16.minimum_number(a, b),
    MAX: lambda a, b, c: fp16.maximum_number(a, b),
    IADD: lambda a, b, c: fp16.iadd(a, b),
}

SKIP_ENABLE = 0x1
PACK_ENABLE = 0x2
CTRL_RESET = SKIP_ENABLE | PACK_ENABLE

# release read from REVISION
MAJOR_REVISION = 1
MINOR_REVISION = 2
REVISION_VALUE = MAJOR_REVISION << 8 | MINOR_REVISION


class Instruction:
    def __init__(self, opcode, wave, dst, src0, src1, src2, mask, tag=0, reserved=0):
        self.opcode = opcode
        self.reserved = reserved & 0x3
        self.wave = wave
        self.dst = dst
        self.src0 = src0
        self.src1 = src1
        self.src2 = src2
        self.mask = mask & 0xFFFFFFFF
        self.tag = tag & 0x1F

    def encode(self):
        return (self.mask
                | (self.tag << 32)
                | (self.wave << 37)
                | (self.dst << 40)
                | (self.src0 << 45)
                | (self.src1 << 50)
                | (self.src2 << 55)
                | (self.opcode << 60)
                | (self.reserved << 62))

    def sources(self):
        if self.opcode == FMA:
            return [self.src0, self.src1, self.src2]
        return [self.src0, self.src1]

    def registers(self):
        return sorted(set(self.sources() + [self.dst]))


def quad_mask(mask, quad):
    return (mask >> (4 * quad)) & 0xF


def live_quads(mask):
    return [quad for quad in range(QUADS) if quad_mask(mask, quad)]


def bank_of(quad, register):
    return (quad + register) % BANKS


def beats(mask, ctrl, lanes=8):
    # quad slots of each beat, None for a dead slot
    per_beat = lanes // 4
    live = live_quads(mask)
    if ctrl & SKIP_ENABLE and ctrl & PACK_ENABLE:
        return [live[start:start + per_beat] for start in range(0, len(live), per_beat)]

    fixed = []
    for start in range(0, QUADS, per_beat):
        slots = [quad if quad in live else None for quad in range(start, start + per_beat)]
        if ctrl & SKIP_ENABLE and all(slot is None for slot in slots):
            continue
        fixed.append(slots)
    return fixed


def issued_beats(mask, ctrl, lanes=8):
    return len(beats(mask, ctrl, lanes))


def skipped_beats(mask, ctrl, lanes=8):
    return 32 // lanes - issued_beats(mask, ctrl, lanes)


def conflict_free(instruction, ctrl, lanes=8):
    for beat in beats(instruction.mask, ctrl, lanes):
        rows = {(register, quad)
                for quad in beat if quad is not None
                for register in instruction.sources()}
        banks = [bank_of(quad, register) for register, quad in rows]
        if len(banks) != len(set(banks)):
            return False
    return True


def lanes_of_row(row):
    return [(row >> (16 * lane)) & 0xFFFF for lane in range(4)]


def row_of_lanes(values):
    row = 0
    for lane, value in enumerate(values):
        row |= (value & 0xFFFF) << (16 * lane)
    return row


class RegisterFile:
    def __init__(self):
        self.rows = {}

    def fill(self, wave, register, quad, data):
        self.rows[(wave, register, quad)] = data & 0xFFFFFFFFFFFFFFFF

    def defined(self, wave, register, quad):
        return (wave, register, quad) in self.rows

    def readout(self, wave, register, quad):
        return self.rows[(wave, register, quad)]

    def forget(self, wave, register, quad):
        self.rows.pop((wave, register, quad), None)

    def execute(self, instruction):
        operation = OPERATIONS[instruction.opcode]
        wave = instruction.wave
        for quad in live_quads(instruction.mask):
            for register in instruction.sources():
                if not self.defined(wave, register, quad):
                    raise ValueError(f"wave {wave} r{register} quad {quad} is read before it is defined")

        # every source is read before the destination is written
        results = {}
        for quad in live_quads(instruction.mask):
            operands = [lanes_of_row(self.rows[(wave, register, quad)])
                        for register in instruction.sources()]
            operands += [[0] * 4] * (3 - len(operands))
            enables = quad_mask(instruction.mask, quad)
            if enables != 0xF and not self.defined(wave, instruction.dst, quad):
                raise ValueError(f"wave {wave} r{instruction.dst} quad {quad} is merged before it is defined")
            old = lanes_of_row(self.rows.get((wave, instruction.dst, quad), 0))
            new = [operation(operands[0][lane], operands[1][lane], operands[2][lane])
                   if enables >> lane & 1 else old[lane]
                   for lane in range(4)]
            results[quad] = row_of_lanes(new)

        for quad, row in results.items():
            self.rows[(wave, instruction.dst, quad)] = row
        return results


class Counters:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.issued = 0
        self.skipped = 0
        self.instructions = 0

    def clear(self):
        self.issued = 0
        self.skipped = 0
        self.instructions = 0

    def count(self, mask, ctrl):
        self.issued = (self.issued + issued_beats(mask, ctrl, self.lanes)) & 0xFFFFFFFF
        self.skipped = (self.skipped + skipped_beats(mask, ctrl, self.lanes)) & 0xFFFFFFFF
        self.instructions += 1
