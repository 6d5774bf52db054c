#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp16
from albite_eu import (BANKS, CTRL_RESET, FMA, IADD, MAX, MIN, QUADS, REGISTERS, REVISION_VALUE, WAVES, Counters,
                       Instruction, RegisterFile, conflict_free, live_quads, row_of_lanes)

END = 0x00
ISSUE = 0x01
FILL = 0x02
READOUT = 0x03
CSR_WRITE = 0x04
CSR_READ = 0x05
BARRIER = 0x06
WAIT = 0x07
CONFIG = 0x08
CORE_RESET = 0x09
CFG_RESET = 0x0A
TEST_MODE_RESET = 0x0B

# issue flags
ISOLATED = 0x01
WINDOW_START = 0x02
WINDOW_END = 0x04
IMMEDIATE = 0x08
BOUNDED = 0x10

# fill and read-out flags
UNCHECKED = 0x01
RATE_START = 0x02
RATE_END = 0x04
SAME_EDGE = 0x08
HOLD_CHECK = 0x10

# register-port flags
EXACT = 0x01
NONZERO = 0x02
IN_CORE_RESET = 0x08
DURING_CORE_RESET = 0x10

# reset flags
EXPECT_CORE_PROGRESS = 0x01

# rdo_ready modes
READY_RANDOM = 0
READY_LOW = 1
READY_HIGH = 2
READY_STRETCHES = 3

CTRL = 0x00
BEATS_ISSUED = 0x01
BEATS_SKIPPED = 0x02
BEATS_STALLED = 0x03
REVISION = 0x04

MAXIMUM_RECORDS = 16384
MAXIMUM_INSTRUCTIONS = 8192


def row_address(wave, register, quad):
    return (wave << 8) | (register << 3) | quad


class Stream:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.records = []
        self.registers = RegisterFile()
        self.counters = {lanes: Counters(lanes) for lanes in (8, 4)}
        self.counters_exact = True
        self.ctrl = CTRL_RESET
        self.ctrl_settling = False
        self.instructions = 0
        self.fills = 0
        self.readouts = 0
        self.last_instruction = {}
        self.last_fill_row = {}
        self.last_fill_register = {}
        self.last_readout_row = {}
        self.last_readout_register = {}
        self.rows_since_barrier = set()
        self.instructions_since_barrier = 0
        self.window_open = False

    def emit(self, kind, flags=0, need_retired=0, need_fills=0, need_readouts=0, word_a=0, word_b=0):
        for count in (need_retired, need_fills, need_readouts):
            assert 0 <= count < 1 << 16
        self.records.append((kind, flags, need_retired, need_fills, need_readouts,
                             word_a & (1 << 64) - 1, word_b & (1 << 64) - 1))

    # port operations

    def issue(self, instruction, flags=0, minimum_rate=0):
        instruction.tag = self.instructions & 0x1F
        wave = instruction.wave
        registers = instruction.registers()
        need_fills = max([self.last_fill_register.get((wave, register), 0) for register in registers])
        need_readouts = self.last_readout_register.get((wave, instruction.dst), 0)

        self.registers.execute(instruction)
        for lanes, counters in self.counters.items():
            counters.count(instruction.mask, self.ctrl)
        if self.ctrl_settling:
            self.counters_exact = False

        self.instructions += 1
        self.instructions_since_barrier += 1
        for register in registers:
            self.last_instruction[(wave, register)] = self.instructions
        for quad in live_quads(instruction.mask):
            self.rows_since_barrier.add((wave, instruction.dst, quad))

        self.emit(ISSUE, flags, 0, need_fills, need_readouts, instruction.encode(), minimum_rate)
        return instruction

    def fill(self, wave, register, quad, data, flags=0, minimum_rate=0):
        need_retired = self.last_instruction.get((wave, register), 0)
        need_readouts = self.last_readout_row.get((wave, register, quad), 0)
        self.registers.fill(wave, register, quad, data)
        self.fills += 1
        self.last_fill_row[(wave, register, quad)] = self.fills
        self.last_fill_register[(wave, register)] = self.fills
        self.rows_since_barrier.add((wave, register, quad))
        self.emit(FILL, flags, need_retired, 0, need_readouts, data,
                  (minimum_rate << 48) | row_address(wave, register, quad))

    def readout(self, wave, register, quad, flags=0, minimum_rate=0):
        need_retired = self.last_instruction.get((wave, register), 0)
        need_fills = self.last_fill_row.get((wave, register, quad), 0)
        if self.registers.defined(wave, register, quad):
            expected = self.registers.readout(wave, register, quad)
        else:
            assert flags & UNCHECKED, f"{self.name}: read-out of undefined wave {wave} r{register} quad {quad}"
            expected = 0
        self.readouts += 1
        self.last_readout_row[(wave, register, quad)] = self.readouts
        self.last_readout_register[(wave, register)] = self.readouts
        self.emit(READOUT, flags, need_retired, need_fills, 0, expected,
                  (minimum_rate << 48) | row_address(wave, register, quad))

    def csr_write(self, address, data, flags=0, need_issued=None, need_retired=0):
        if need_issued is None:
            need_issued = self.instructions
        if address == CTRL:
            if self.instructions_since_barrier:
                self.counters_exact = False
            self.ctrl = data & 0x3
            self.ctrl_settling = True
        self.emit(CSR_WRITE, flags, need_retired, 0, 0, data & 0xFFFFFFFF, (need_issued << 48) | address)

    def csr_read(self, address, flags=0, need_issued=None, need_retired=0):
        if need_issued is None:
            need_issued = self.instructions
        expected = {8: 0, 4: 0}
        if address == CTRL:
            expected = {8: self.ctrl, 4: self.ctrl}
            flags |= EXACT
        elif address == BEATS_ISSUED:
            expected = {lanes: counters.issued for lanes, counters in self.counters.items()}
        elif address == BEATS_SKIPPED:
            expected = {lanes: counters.skipped for lanes, counters in self.counters.items()}
        elif address == BEATS_STALLED:
            flags &= ~EXACT
            expected = {8: 0, 4: 0}
        elif address == REVISION:
            expected = {8: REVISION_VALUE, 4: REVISION_VALUE}
            flags |= EXACT
        else:
            flags |= EXACT
        if address in (BEATS_ISSUED, BEATS_SKIPPED) and not self.counters_exact:
            flags &= ~EXACT
        self.emit(CSR_READ, flags, need_retired, 0, 0, (expected[4] << 32) | expected[8],
                  (need_issued << 48) | address)

    # control records

    def barrier(self, quiet=16):
        self.emit(BARRIER, word_b=quiet)
        self.rows_since_barrier = set()
        self.instructions_since_barrier = 0
        self.ctrl_settling = False

    def wait(self, cycles):
        self.emit(WAIT, word_b=cycles)

    def config(self, issue_gap=0, fill_gap=0, readout_gap=0, ready_low=0, ready_mode=READY_HIGH, csr_gap=0):
        self.emit(CONFIG, word_b=(issue_gap | fill_gap << 8 | readout_gap << 16 | ready_low << 24
                                  | ready_mode << 32 | csr_gap << 40))

    def core_reset(self, delay, assert_phase, hold, release_phase, flags=0):
        self.emit(CORE_RESET, flags, word_b=(delay | assert_phase << 16 | hold << 24 | release_phase << 40))
        for wave, register, quad in self.rows_since_barrier:
            self.registers.forget(wave, register, quad)
        self.rows_since_barrier = set()
        self.instructions_since_barrier = 0
        for counters in self.counters.values():
            counters.clear()
        self.counters_exact = not self.ctrl_settling

    def test_mode_reset(self, hold, core=True, register_port=False):
        # the pins reset the logic directly, with nothing in flight after the barrier
        self.barrier()
        self.emit(TEST_MODE_RESET, word_b=hold | int(core) << 16 | int(register_port) << 17)
        if core:
            for counters in self.counters.values():
                counters.clear()
            self.counters_exact = True
        if register_port:
            self.ctrl = CTRL_RESET

    def cfg_reset(self, delay, assert_phase, hold, release_phase, flags=0):
        self.emit(CFG_RESET, flags, word_b=(delay | assert_phase << 16 | hold << 24 | release_phase << 40))
        if self.ctrl != CTRL_RESET:
            if self.instructions_since_barrier:
                self.counters_exact = False
            self.ctrl_settling = True
        self.ctrl = CTRL_RESET

    # helpers

    def counter_check(self):
        self.barrier()
        self.csr_read(BEATS_ISSUED, EXACT)
        self.csr_read(BEATS_SKIPPED, EXACT)
        self.csr_read(BEATS_STALLED)
        self.barrier()

    def defined(self, wave, register):
        return all(self.registers.defined(wave, register, quad) for quad in range(QUADS))

    def fill_register(self, wave, register, values=None):
        for quad in range(QUADS):
            if values is None:
                data = row_of_lanes([random_half(self.random) for lane in range(4)])
            else:
                data = row_of_lanes(values[4 * quad:4 * quad + 4])
            self.fill(wave, register, quad, data)

    def fill_missing(self, waves, registers):
        for wave in waves:
            for register in registers:
                for quad in range(QUADS):
                    if not self.registers.defined(wave, register, quad):
                        data = row_of_lanes([random_half(self.random) for lane in range(4)])
                        self.fill(wave, register, quad, data)

    def read_register(self, wave, register, flags=0):
        for quad in range(QUADS):
            self.readout(wave, register, quad, flags)

    def read_all_defined(self, waves=range(WAVES), registers=range(REGISTERS)):
        for wave in waves:
            for register in registers:
                for quad in range(QUADS):
                    if self.registers.defined(wave, register, quad):
                        self.readout(wave, register, quad)

    def read_sample(self, count, waves=range(WAVES), registers=range(REGISTERS)):
        rows = [(wave, register, quad) for wave in waves for register in registers for quad in range(QUADS)
                if self.registers.defined(wave, register, quad)]
        for wave, register, quad in self.random.sample(rows, min(count, len(rows))):
            self.readout(wave, register, quad)

    def probes(self, count=3):
        # isolated conflict-free instructions, timed at the ports
        candidates = [
            (FMA, 6, 0, 2, 4, 0xFFFFFFFF),
            (FMA, 7, 1, 3, 5, 0x0000FF0F),
            (MIN, 14, 8, 11, 0, 0x000000F0),
            (FMA, 22, 16, 18, 20, 0x00FFF000),
            (MAX, 30, 24, 26, 0, 0x0F0F0F0F),
            (IADD, 13, 9, 12, 0, 0xF0000000),
            (FMA, 6, 0, 2, 4, 0x7FFFFFFE),
        ]
        issued = 0
        for opcode, dst, src0, src1, src2, mask in candidates:
            if issued == count:
                break
            wave = self.random.randrange(WAVES)
            instruction = Instruction(opcode, wave, dst, src0, src1, src2, mask)
            if not all(conflict_free(instruction, self.ctrl, lanes) for lanes in (8, 4)):
                continue
            self.fill_missing([wave], instruction.registers())
            self.barrier()
            self.issue(instruction, ISOLATED)
            issued += 1
        assert issued == count, f"{self.name}: only {issued} conflict-free probes under CTRL {self.ctrl}"
        self.barrier()

    def sustained(self, count, first=16, last=None, minimum_rate=0, measured=True):
        # fully live r6 = r0 * r2 + r4 over the waves in turn, measured between two completions
        if last is None:
            last = count - 16
        if not measured:
            first = last = -1
        self.fill_missing(range(WAVES), [0, 2, 4])
        self.barrier()
        self.config()
        for index in range(count):
            flags = 0
            if index == first:
                flags |= WINDOW_START
            if index == last:
                flags |= WINDOW_END
            self.issue(Instruction(FMA, index % WAVES, 6, 0, 2, 4, 0xFFFFFFFF), flags,
                       minimum_rate if index == first else 0)
        self.barrier()

    def write(self, path):
        assert len(self.records) < MAXIMUM_RECORDS, f"{self.name}: {len(self.records)} records"
        assert self.instructions < MAXIMUM_INSTRUCTIONS
        with open(path, "w") as output:
            output.write(f"// generated by model/gen_cases.py for +test={self.name}, do not edit\n")
            for kind, flags, need_retired, need_fills, need_readouts, word_a, word_b in self.records:
                output.write(f"{kind:02x}{flags:02x}{need_retired:04x}{need_fills:04x}{need_readouts:04x}"
                             f"{word_a:016x}{word_b:016x}\n")
            output.write(f"{0:048x}\n")


def random_half(generator):
    choice = generator.random()
    sign = generator.randrange(2) << 15
    if choice < 0.70:
        return sign | generator.randrange(11, 20) << 10 | generator.randrange(1024)
    if choice < 0.80:
        return sign | generator.randrange(1024)
    if choice < 0.85:
        return sign
    if choice < 0.89:
        return sign | 0x7C00
    if choice < 0.93:
        return sign | 0x7C00 | generator.randrange(1, 1024)
    return generator.randrange(1 << 16)


def workload_mask(generator):
    choice = generator.random()
    if choice < 0.25:
        return 0xFFFFFFFF
    if choice < 0.90:
        count = generator.randint(1, 7)
        quads = generator.sample(range(QUADS), count)
        mask = 0
        for quad in quads:
            mask |= 0xF << (4 * quad)
        if choice >= 0.70:
            for quad in generator.sample(quads, min(len(quads), generator.randint(1, 2))):
                lanes = generator.randint(1, 14)
                mask = (mask & ~(0xF << (4 * quad))) | lanes << (4 * quad)
        return mask
    return generator.choice([0x0000FFFF, 0xFFFF0000, 0x00FF00FF, 0xFF00FF00])


def workload_opcode(generator):
    choice = generator.random()
    if choice < 0.70:
        return FMA
    if choice < 0.80:
        return MIN
    if choice < 0.90:
        return MAX
    return IADD


def random_mask(generator):
    choice = generator.random()
    if choice < 0.06:
        return 0
    if choice < 0.10:
        return generator.randrange(1 << 32)
    if choice < 0.14:
        return 1 << generator.randrange(32)
    return workload_mask(generator)


def random_instruction(generator, waves, registers):
    return Instruction(workload_opcode(generator), generator.choice(waves), generator.choice(registers),
                       generator.choice(registers), generator.choice(registers), generator.choice(registers),
                       random_mask(generator), reserved=generator.choice([0, 0, 0, 1, 2, 3]))


def random_traffic(stream, count, waves, registers, instruction_share=0.5, fill_share=0.25):
    generator = stream.random
    for step in range(count):
        choice = generator.random()
        if choice < instruction_share:
            stream.issue(random_instruction(generator, waves, registers))
        elif choice < instruction_share + fill_share:
            data = row_of_lanes([random_half(generator) for lane in range(4)])
            stream.fill(generator.choice(waves), generator.choice(registers), generator.randrange(QUADS), data)
        else:
            wave = generator.choice(waves)
            register = generator.choice(registers)
            quad = generator.randrange(QUADS)
            if stream.registers.defined(wave, register, quad):
                stream.readout(wave, register, quad)


def make_workload():
    stream = Stream("workload", 1001)
    generator = stream.random
    for wave in range(WAVES):
        for register in range(REGISTERS):
            values = [generator.randrange(12, 19) << 10 | generator.randrange(1024) | generator.randrange(2) << 15
                      for lane in range(32)]
            stream.fill_register(wave, register, values)
    stream.barrier()
    stream.probes(3)
    stream.counter_check()

    stream.config()
    for index in range(1000):
        flags = 0
        if index == 99:
            flags = WINDOW_START
        if index == 899:
            flags = WINDOW_END
        instruction = Instruction(workload_opcode(generator), index % WAVES, generator.randrange(REGISTERS),
                                  generator.randrange(REGISTERS), generator.randrange(REGISTERS),
                                  generator.randrange(REGISTERS), workload_mask(generator))
        stream.issue(instruction, flags, 600 if index == 99 else 0)
    stream.counter_check()
    stream.read_all_defined()
    stream.barrier()
    return stream


def make_convergent():
    stream = Stream("convergent", 1002)
    stream.fill_missing(range(WAVES), [0, 1, 2, 3, 4, 5, 8, 9, 11, 12, 16, 18, 20, 24, 26])
    stream.barrier()
    stream.probes(4)
    stream.sustained(256, first=32, last=224, minimum_rate=1000)
    stream.counter_check()

    # the same stream with the destination read back between rounds
    for round_index in range(2):
        stream.sustained(64, measured=False)
        for wave in range(WAVES):
            stream.read_register(wave, 6)
    stream.counter_check()
    stream.barrier()
    return stream


def make_fill_readout():
    stream = Stream("fill_readout", 1003)
    generator = stream.random

    # fills alone, then read-outs alone, back to back
    stream.config()
    rows = [(wave, register, quad) for wave in (0, 1) for register in range(REGISTERS) for quad in range(QUADS)]
    for index, (wave, register, quad) in enumerate(rows):
        flags = RATE_START if index == 8 else RATE_END if index == len(rows) - 1 else 0
        data = row_of_lanes([random_half(generator) for lane in range(4)])
        stream.fill(wave, register, quad, data, flags, 1000 if flags & RATE_START else 0)
    stream.barrier()
    for index, (wave, register, quad) in enumerate(rows):
        flags = RATE_START if index == 8 else RATE_END if index == len(rows) - 1 else 0
        stream.readout(wave, register, quad, flags, 1000 if flags & RATE_START else 0)
    stream.barrier()

    # both at once, fills in banks 0 to 3 and read-outs in banks 4 to 7 so that they never meet
    fill_rows = [(wave, register, quad) for wave in (2, 3) for register in range(REGISTERS)
                 for quad in range(QUADS) if (quad + register) % 8 < 4]
    readout_rows = [(wave, register, quad) for wave in (0, 1) for register in range(REGISTERS)
                    for quad in range(QUADS) if (quad + register) % 8 >= 4]
    for index in range(len(fill_rows)):
        last = index == len(fill_rows) - 1
        flags = RATE_START if index == 8 else RATE_END if last else 0
        minimum = 1000 if index == 8 else 0
        wave, register, quad = fill_rows[index]
        stream.fill(wave, register, quad, row_of_lanes([random_half(generator) for lane in range(4)]),
                    flags, minimum)
        wave, register, quad = readout_rows[index]
        stream.readout(wave, register, quad, flags, minimum)
    stream.barrier()

    # back-to-back read-outs of one register with the store path stalled, then released
    stream.fill_missing([2], [4])
    stream.barrier()
    stream.config(ready_mode=READY_LOW)
    for quad in range(QUADS):
        stream.readout(2, 4, quad)
    stream.wait(40)
    stream.config()
    stream.barrier()

    # read-outs against a toggling and then a long-stalled store path, with fills alongside
    stream.config(readout_gap=10, fill_gap=30, ready_low=50, ready_mode=READY_RANDOM)
    for index in range(256):
        wave, register, quad = rows[generator.randrange(len(rows))]
        stream.readout(wave, register, quad)
        if index % 4 == 0:
            wave, register, quad = fill_rows[generator.randrange(len(fill_rows))]
            stream.fill(wave, register, quad, row_of_lanes([random_half(generator) for lane in range(4)]))
    stream.barrier()
    stream.config(ready_mode=READY_STRETCHES)
    for index in range(256):
        wave, register, quad = rows[generator.randrange(len(rows))]
        stream.readout(wave, register, quad)
    stream.config()
    stream.barrier()

    stream.probes(3)
    stream.sustained(96)
    stream.counter_check()
    return stream


def make_directed():
    stream = Stream("directed", 1004)
    generator = stream.random
    stream.fill_missing(range(WAVES), range(REGISTERS))
    stream.barrier()
    stream.probes(3)
    stream.config()

    # merge read against a write reservation in one bank
    for wave in (0, 1, 2):
        stream.issue(Instruction(FMA, wave, 4, 1, 2, 3, 0x00000007))
    stream.barrier()
    for wave in (0, 1, 2):
        stream.read_register(wave, 4)
    stream.barrier()
    for wave in range(WAVES):
        stream.issue(Instruction(FMA, wave, 4, 1, 2, 3, 0x00000007))
        stream.issue(Instruction(MAX, wave, 12, 4, 9, 0, 0x000000F3))
    stream.barrier()
    for wave in range(WAVES):
        stream.readout(wave, 4, 0)
        stream.readout(wave, 12, 0)
    stream.barrier()

    # read-out overtaken by an instruction and by a fill while the store path is stalled
    stream.config(ready_mode=READY_LOW)
    for quad in range(QUADS):
        stream.readout(3, 20, quad)
    stream.readout(2, 4, 0)
    stream.issue(Instruction(FMA, 2, 4, 1, 2, 3, 0xFFFFFFFF))
    stream.readout(2, 5, 0)
    stream.fill(2, 5, 0, 0x7E00FC00800003FF)
    stream.wait(40)
    stream.config()
    stream.barrier()
    stream.read_register(2, 4)
    stream.readout(2, 5, 0)
    stream.barrier()

    # instructions that meet an accepted fill that is not yet written
    stream.fill(3, 7, 2, 0x3C003C003C003C00)
    stream.issue(Instruction(FMA, 3, 10, 7, 7, 7, 0xFFFFFFFF))
    stream.fill(3, 8, 5, 0x4000400040004000)
    stream.issue(Instruction(IADD, 3, 8, 1, 2, 0, 0x00F00000))
    stream.fill(4, 0, 0, 0x1111222233334444)
    stream.fill(4, 1, 0, 0x5555666677778888)
    stream.issue(Instruction(IADD, 4, 2, 1, 1, 0, 0xFFFFFFFF))
    stream.barrier()
    for register in (10, 8):
        stream.read_register(3, register)
    stream.read_register(4, 2)
    stream.barrier()

    # a fill and a read-out of one row on one edge, the read-out returning the old data
    for wave, register, quad in ((5, 9, 7), (6, 0, 0), (1, 31, 4)):
        stream.barrier()
        stream.readout(wave, register, quad)
        stream.fill(wave, register, quad, row_of_lanes([random_half(generator) for lane in range(4)]), SAME_EDGE)
        stream.barrier()
        stream.readout(wave, register, quad)
    stream.barrier()

    # instructions with no live quad mixed into traffic, every completion counted
    stream.counter_check()
    stream.config(issue_gap=20)
    for index in range(96):
        mask = 0 if index % 3 == 0 else workload_mask(generator)
        stream.issue(Instruction(workload_opcode(generator), index % WAVES, generator.randrange(16, 24),
                                 generator.randrange(16, 24), generator.randrange(16, 24),
                                 generator.randrange(16, 24), mask))
    stream.config()
    stream.counter_check()

    # merge and write reservations hold bank 0 while a read-out and fills wait in it
    for repeat in range(6):
        for wave in range(WAVES):
            stream.issue(Instruction(FMA, wave, 0 if repeat % 2 == 0 else 8, 1, 2, 3, 0x00000003))
            if repeat == 1 and wave == 4:
                stream.readout(5, 9, 7)
            if repeat == 2 and wave == 2:
                stream.readout(6, 10, 6)
                stream.readout(7, 17, 7)
            if repeat in (3, 4) and wave in (1, 5):
                stream.fill(wave, 16, 0, row_of_lanes([random_half(generator) for lane in range(4)]))
                stream.fill(wave, 24, 0, row_of_lanes([random_half(generator) for lane in range(4)]))
    stream.barrier()
    for quad in range(QUADS):
        for register in (0, 8):
            stream.readout(1, register, quad)

    # a fill stream into bank 0 against operand reads in bank 0
    stream.barrier()
    bank_zero = [(register, (8 - register % 8) % 8) for register in range(9, 32)]
    for index in range(48):
        wave = index % WAVES
        register, quad = bank_zero[index % len(bank_zero)]
        stream.fill(wave, register, quad, row_of_lanes([random_half(generator) for lane in range(4)]))
        if index % 2 == 0:
            stream.issue(Instruction(FMA, (wave + 1) % WAVES, 5, 24, 16, 8, 0xFFFFFFFF))
    stream.barrier()

    # operand reads keep bank 0 busy every cycle while beats write only bank 1
    stream.counter_check()
    for index in range(48):
        stream.issue(Instruction(FMA, index % WAVES, 1, 0, 8, 16, 0x0000000F))
        if index == 8:
            stream.readout(3, 12, 4)
            stream.readout(3, 24, 0)
    for index in range(48):
        stream.issue(Instruction(FMA, index % WAVES, 31, 24, 16, 8, 0xFFFFFFFF))
        if index == 20:
            stream.readout(4, 20, 4)
    stream.barrier()
    # every beat above waits on its bank, so the collector entries run out
    stream.csr_read(BEATS_STALLED, NONZERO)
    for wave in range(WAVES):
        stream.read_register(wave, 1)
        stream.read_register(wave, 31)
        stream.read_register(wave, 5)
    stream.barrier()

    # MIN and MAX on NaN and signed zeros, every ordered pair over two waves
    specials = [0x0000, 0x8000, 0x7E00, 0x7D00, 0xFE01, 0x7C00, 0xFC00, 0x3C00]
    for wave in (0, 1):
        first = [specials[4 * wave + lane // 8] for lane in range(32)]
        second = [specials[lane % 8] for lane in range(32)]
        stream.fill_register(wave, 26, first)
        stream.fill_register(wave, 27, second)
        stream.issue(Instruction(MIN, wave, 28, 26, 27, 0, 0xFFFFFFFF))
        stream.issue(Instruction(MAX, wave, 29, 26, 27, 0, 0xFFFFFFFF))
        stream.issue(Instruction(MIN, wave, 30, 27, 26, 0, 0x5A5A5A5A))
        stream.issue(Instruction(MAX, wave, 31, 27, 26, 0, 0xFFFFFFFF))
    stream.barrier()
    for wave in (0, 1):
        for register in (28, 29, 30, 31):
            stream.read_register(wave, register)
    stream.barrier()

    # a reader right behind its producer, in groups of four beats that bring the producer back to
    # the collector entry that its previous instance left
    for repeat in range(4):
        stream.barrier()
        stream.issue(Instruction(IADD, 2, 10, 10, 11, 0, 0x0000000F))
        stream.issue(Instruction(IADD, 2, 12, 10, 10, 0, 0x0000000F))
        stream.issue(Instruction(MAX, 3, 13, 1, 2, 0, 0x0000000F))
        stream.issue(Instruction(MIN, 4, 13, 1, 2, 0, 0x0000000F))
        stream.barrier()
        stream.readout(2, 12, 0)

    # the same behind a producer whose three reads share one bank
    for repeat in range(4):
        stream.barrier()
        stream.issue(Instruction(FMA, 5, 9, 1, 9, 17, 0x0000000F))
        stream.issue(Instruction(IADD, 5, 15, 9, 9, 0, 0x0000000F))
        stream.barrier()
        stream.readout(5, 15, 0)
    stream.barrier()

    # write-backs hold one bank every cycle while two fills wait in it, given only once the
    # instructions on their registers have completed, so that they meet the stream mid-way
    stream.config()
    for bank in range(BANKS):
        sources = [(bank + offset) % 8 for offset in (1, 2, 3)]
        for index in range(128):
            stream.issue(Instruction(FMA, index % WAVES, bank + 8 * (index // WAVES % 4), *sources, 0x0000000F))
            if index == 8:
                for wave in (0, 1):
                    stream.issue(Instruction(IADD, wave, (bank + 4) % 8, (bank + 5) % 8, (bank + 6) % 8, 0,
                                             0x000F0000))
                for wave in (0, 1):
                    stream.fill(wave, (bank + 4) % 8, 4, row_of_lanes([random_half(generator) for lane in range(4)]),
                                HOLD_CHECK)
        stream.barrier()
        for wave in range(WAVES):
            for register in range(bank, REGISTERS, 8):
                stream.readout(wave, register, 0)
            stream.readout(wave, (bank + 4) % 8, 4)
        stream.barrier()

    # an operand read that meets a fill in its bank every cycle, from a stream of fills that outlasts
    # the read-out bound, with the instruction given after the fill of its third source
    rows = [(wave, register, (8 - register % 8) % 8) for wave in range(1, WAVES) for register in range(REGISTERS)]
    for index in range(160):
        wave, register, quad = rows[index]
        stream.fill(wave, register, quad, row_of_lanes([random_half(generator) for lane in range(4)]))
        if index == 24:
            stream.fill(0, 2, 7, row_of_lanes([random_half(generator) for lane in range(4)]))
            stream.issue(Instruction(FMA, 0, 12, 8, 1, 2, 0x0000000F), BOUNDED)
    stream.barrier()
    stream.readout(0, 12, 0)
    for wave, register, quad in rows[:160:7]:
        stream.readout(wave, register, quad)
    stream.barrier()

    # timed instructions with no live quad, one in each collector entry
    for index in range(4):
        stream.barrier()
        stream.issue(Instruction(FMA, index, 20, 21, 22, 23, 0x00000000), ISOLATED)
    stream.barrier()

    stream.sustained(64)
    stream.counter_check()
    return stream


def make_bank_starvation():
    stream = Stream("bank_starvation", 1009)
    generator = stream.random

    # rows of waves 4 to 7, which no instruction touches before the probes
    def bank_rows(bank):
        return [(wave, register, (bank - register) % BANKS)
                for wave in range(4, WAVES) for register in range(REGISTERS)]

    def fill_rows(rows, flags=0, minimum_rate=0):
        for wave, register, quad in rows:
            stream.fill(wave, register, quad, row_of_lanes([random_half(generator) for lane in range(4)]),
                        flags, minimum_rate)

    # no instruction goes before these, so that the four readers of bank 5 take the collector entries
    # in order and the reader of bank 6 takes the first one again, below entries that waited earlier
    bank_five = bank_rows(5)
    bank_six = bank_rows(6)
    stream.fill_missing(range(4), [5, 13, 21])
    stream.fill_missing([0], [6, 14, 22])
    stream.barrier()
    stream.config()

    # a fill every cycle in bank 5, and four instructions whose three reads wait there, each given with
    # a fill of quad 5 of its destination, which lies in the same bank
    fill_rows(bank_five[:20])
    for wave in range(4):
        fill_rows([(wave, 24, 5)])
        stream.issue(Instruction(FMA, wave, 24, 5, 13, 21, 0x0000000F), BOUNDED)
    fill_rows(bank_five[20:60])

    # the stream moves to bank 6 and outlasts the read-out bound after the next reader of that bank
    fill_rows(bank_six[:20])
    fill_rows([(0, 25, 5)])
    stream.issue(Instruction(FMA, 0, 25, 6, 14, 22, 0x0000000F), BOUNDED)
    fill_rows(bank_six[20:])
    stream.barrier()

    # back-to-back fills in each bank where reads waited, with every instruction completed
    for rows in (bank_five[60:108], bank_six[:48]):
        fill_rows(rows[:8])
        fill_rows(rows[8:9], RATE_START, 1000)
        fill_rows(rows[9:-1])
        fill_rows(rows[-1:], RATE_END)
        stream.barrier()

    for wave in range(4):
        for quad in (0, 5):
            stream.readout(wave, 24, quad)
    stream.readout(0, 25, 0)
    stream.readout(0, 25, 5)
    for wave, register, quad in bank_five[:108:7] + bank_six[::7]:
        stream.readout(wave, register, quad)
    stream.barrier()

    stream.probes(3)
    stream.sustained(64)
    stream.counter_check()
    return stream


def make_fp_corners():
    stream = Stream("fp_corners", 1005)
    generator = stream.random
    corners = [0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x83FF, 0x0400, 0x8400,
               0x3C00, 0xBC00, 0x3C01, 0xBBFF, 0x7BFF, 0xFBFF, 0x7C00, 0xFC00,
               0x7E00, 0xFE00, 0x7C01, 0xFD00, 0x3800, 0x4000, 0x3555, 0x0200,
               0x1000, 0x1400, 0x5BFF, 0x2000, 0x0010, 0xC000, 0x3BFF, 0x7A00]

    def triple():
        kind = generator.random()
        if kind < 0.5:
            return generator.choice(corners), generator.choice(corners), generator.choice(corners)
        a = generator.choice(corners + [random_half(generator)])
        b = generator.choice(corners + [random_half(generator)])
        if kind < 0.75:
            # cancellation against the negated rounded product, moved by a few units
            product = fp16.fma(a, b, 0x8000)
            if fp16.is_nan(product) or fp16.is_infinity(product):
                return a, b, generator.choice(corners)
            return a, b, (product ^ 0x8000) + generator.choice([-2, -1, 0, 0, 1, 2]) & 0xFFFF
        # products near the overflow and underflow thresholds
        return (generator.choice([0x7BFF, 0x7BFE, 0x0400, 0x03FF, 0x0001, 0x3C01, 0x3BFF]),
                generator.choice([0x3C00, 0x3C01, 0x3BFF, 0x3800, 0x4000, 0x0001]),
                generator.choice([0x0000, 0x8000, 0x0001, 0x8001, 0x4C00, 0x4BFF, 0x1000, 0x1400]))

    # groups of a, b, c and the destination
    for wave in range(WAVES):
        for group in range(8):
            triples = [triple() for lane in range(32)]
            for operand in range(3):
                stream.fill_register(wave, 4 * group + operand, [entry[operand] for entry in triples])
            stream.fill_register(wave, 4 * group + 3)
    stream.barrier()
    stream.probes(3)
    stream.config()

    masks = [0xFFFFFFFF, 0xFFFFFFFF, 0x0F0F0F0F, 0xFFFF0000, 0x8421C63F, 0xFFFFFFFF, 0x00000001, 0xFFFFFFFF]
    for opcode in (FMA, MIN, MAX, IADD, FMA):
        for wave in range(WAVES):
            for group in range(8):
                base = 4 * group
                mask = masks[(group + wave) % len(masks)] if opcode != FMA or wave % 2 else 0xFFFFFFFF
                stream.issue(Instruction(opcode, wave, base + 3, base, base + 1, base + 2, mask))
        stream.barrier()
        for wave in range(WAVES):
            for group in range(8):
                stream.read_register(wave, 4 * group + 3)
        stream.barrier()
        # later rounds chain on the results
        if opcode == IADD:
            for wave in range(WAVES):
                for group in range(8):
                    base = 4 * group
                    stream.issue(Instruction(FMA, wave, base + 2, base + 3, base + 1, base + 2, 0xFFFFFFFF))
            stream.barrier()

    # zero products with a finite factor, where only the addend and the signs of the zeros decide
    zero_products = []
    for factor in (0x3C00, 0xBC00, 0x7BFF, 0xFBFF, 0x0001, 0x83FF, 0x5BFF, 0xC000):
        for zero in (0x0000, 0x8000):
            for addend in (0x0000, 0x8000, 0x0001, 0x8001, 0x3C01, 0xFBFF, 0x0400, 0x7C00):
                zero_products.append((factor, zero, addend))
                zero_products.append((zero, factor, addend))

    # a product cancelled down to its last few bits, (1 + x/1024)(1 + y/1024) less 1 + (x + y)/1024
    # leaving x*y units of the product's last place, at exponents that keep the result normal
    cancellations = []
    for x, y in ((1, 1), (1, 2), (2, 1), (1, 3), (3, 2), (1, 7), (7, 1), (2, 2)):
        for exponent_a, exponent_b in ((4, 4), (7, 3), (2, 9), (6, 6), (5, 8)):
            for signs in range(4):
                a = (signs & 1) << 15 | (15 + exponent_a) << 10 | x
                b = (signs >> 1) << 15 | (15 + exponent_b) << 10 | y
                c = ((signs & 1) ^ (signs >> 1) ^ 1) << 15 | (15 + exponent_a + exponent_b) << 10 | (x + y)
                cancellations.append((a, b, c))

    # each case fills two neighbouring quads, so that both quad slots of a beat and every lane of
    # the datapath meet it
    cases = zero_products + cancellations
    per_register = QUADS // 2
    for number, index in enumerate(range(0, len(cases), per_register)):
        chunk = cases[index:index + per_register]
        wave = number % WAVES
        base = 4 * (number // WAVES % 8)
        lanes = [chunk[lane // 8 % len(chunk)] for lane in range(32)]
        for operand in range(3):
            stream.fill_register(wave, base + operand, [entry[operand] for entry in lanes])
        stream.issue(Instruction(FMA, wave, base + 3, base, base + 1, base + 2, 0xFFFFFFFF))
        if number % (8 * WAVES) == 8 * WAVES - 1 or index + per_register >= len(cases):
            stream.barrier()
            for register in range(3, 32, 4):
                for wave in range(WAVES):
                    if stream.registers.defined(wave, register, 0):
                        stream.read_register(wave, register)
            stream.barrier()

    stream.sustained(64)
    stream.counter_check()
    return stream


def make_core_reset():
    stream = Stream("core_reset", 1006)
    generator = stream.random
    waves = list(range(WAVES))
    registers = list(range(16))
    stream.csr_read(REVISION)
    stream.fill_missing(waves, registers)
    stream.barrier()
    stream.probes(2)
    stream.sustained(64, first=8, last=56)
    stream.counter_check()

    phases = [(26, 60), (90, 200), (154, 10), (230, 128), (128, 240), (5, 90), (200, 30)]
    for index, (assert_phase, release_phase) in enumerate(phases):
        stream.config(issue_gap=10, fill_gap=20, readout_gap=20, ready_low=30, ready_mode=READY_RANDOM)
        random_traffic(stream, 60, waves, registers)
        stream.csr_read(REVISION)
        if index == 1:
            # a counter read that is held across the core reset
            stream.csr_read(BEATS_ISSUED, IN_CORE_RESET)
            stream.csr_read(REVISION)
        if index == 2:
            stream.csr_write(CTRL, 0x2, DURING_CORE_RESET)
            stream.csr_read(CTRL, DURING_CORE_RESET)
            stream.csr_read(REVISION, DURING_CORE_RESET)
            stream.csr_read(BEATS_SKIPPED, IN_CORE_RESET)
        # the register-port accesses above need the core held in reset for a while
        hold = 150 if index == 2 else generator.randrange(20, 40) if index == 1 else generator.randrange(6, 40)
        stream.core_reset(delay=generator.randrange(0, 12), assert_phase=assert_phase,
                          hold=hold, release_phase=release_phase)

        # an access on every port in the first cycle after the reset, and after the last reset a
        # timed instruction ahead of them, which must find the block idle
        stream.config()
        if index == len(phases) - 1:
            wave = generator.choice([wave for wave in waves if all(stream.defined(wave, register) for register in (0, 2, 4))])
            stream.issue(Instruction(FMA, wave, 6, 0, 2, 4, 0xFFFFFFFF), ISOLATED | IMMEDIATE)
        defined = [(wave, register) for wave in waves for register in registers if stream.defined(wave, register)]
        wave, register = generator.choice(defined)
        others = [entry for entry in defined if entry[0] == wave and entry[1] != register]
        sources = [entry[1] for entry in generator.sample(others, 3)]
        stream.issue(Instruction(FMA, wave, register, *sources, 0xFFFFFFFF))
        target = generator.choice([entry for entry in defined if entry != (wave, register)])
        stream.readout(target[0], target[1], generator.randrange(QUADS))
        undefined = [(w, r, q) for w in waves for r in registers for q in range(QUADS)
                     if not stream.registers.defined(w, r, q) and (w, r) != (wave, register)]
        if undefined:
            w, r, q = generator.choice(undefined)
            stream.fill(w, r, q, row_of_lanes([random_half(generator) for lane in range(4)]))
        stream.csr_read(CTRL)
        stream.csr_read(REVISION)

        # rows without a write in flight keep their contents, and the rest are filled again
        stream.barrier()
        stream.read_sample(160, waves, registers)
        stream.fill_missing(waves, registers)
        stream.barrier()
        if index == 2:
            stream.csr_write(CTRL, CTRL_RESET)
        stream.counter_check()

    stream.test_mode_reset(hold=6)
    stream.csr_read(REVISION)
    stream.config(issue_gap=10, fill_gap=20, readout_gap=20)
    random_traffic(stream, 60, waves, registers)
    stream.config()
    stream.counter_check()
    stream.read_all_defined(waves, registers)
    stream.barrier()

    # a reset in a steady stream of one-beat instructions, when the write-back stages and every
    # collector entry hold a last beat, none of which may complete after the reset
    for index in range(48):
        stream.issue(Instruction(FMA, index % WAVES, [6, 7, 14, 15][index // WAVES % 4], 0, 2, 4, 0x0000000F))
    stream.core_reset(delay=4, assert_phase=64, hold=10, release_phase=192)
    stream.csr_read(REVISION)
    stream.barrier()
    stream.fill_missing(waves, registers)
    stream.barrier()
    stream.counter_check()
    return stream


def make_cfg_reset():
    stream = Stream("cfg_reset", 1007)
    generator = stream.random
    waves = list(range(WAVES))
    registers = list(range(16))
    stream.csr_read(REVISION)
    stream.fill_missing(waves, registers)
    stream.barrier()
    stream.probes(2)
    stream.sustained(64, first=8, last=56)
    stream.counter_check()

    phases = [(26, 60), (90, 200), (154, 10), (230, 128), (128, 240)]
    for index, (assert_phase, release_phase) in enumerate(phases):
        ctrl = [0x0, 0x1, 0x2, 0x0, 0x1][index]
        stream.csr_write(CTRL, ctrl)
        stream.csr_read(CTRL)
        stream.barrier()
        stream.config(issue_gap=5, fill_gap=20, readout_gap=20, ready_low=20, ready_mode=READY_RANDOM)
        random_traffic(stream, 30, waves, registers)
        # a transfer in flight when the reset arrives
        stream.csr_read(BEATS_ISSUED if index % 2 else CTRL)
        stream.cfg_reset(delay=generator.randrange(0, 3), assert_phase=assert_phase,
                         hold=generator.randrange(3, 12), release_phase=release_phase,
                         flags=EXPECT_CORE_PROGRESS)
        random_traffic(stream, 90, waves, registers)
        # an access in the first cycle after the reset
        stream.csr_read(CTRL, need_issued=0)
        stream.csr_read(REVISION, need_issued=0)
        stream.csr_read(0x40, need_issued=0)
        stream.barrier()
        stream.csr_read(CTRL)
        stream.read_sample(160, waves, registers)
        stream.barrier()
        stream.counter_check()

    # in test mode the pin resets CTRL without the synchronizer
    stream.csr_write(CTRL, 0x0)
    stream.csr_read(CTRL)
    stream.test_mode_reset(hold=12, core=False, register_port=True)
    stream.csr_read(CTRL, need_issued=0)
    stream.csr_read(REVISION, need_issued=0)
    stream.config(issue_gap=5, fill_gap=20, readout_gap=20)
    random_traffic(stream, 60, waves, registers)
    stream.config()
    stream.counter_check()
    stream.read_sample(160, waves, registers)
    stream.barrier()
    return stream


def make_enables():
    stream = Stream("enables", 1008)
    generator = stream.random
    waves = list(range(WAVES))
    registers = list(range(12))
    stream.fill_missing(waves, list(range(REGISTERS)))
    stream.barrier()
    stream.sustained(96, first=16, last=80)

    # each setting alone, with exact counts
    for ctrl in (0x1, 0x0, 0x2, 0x3):
        stream.csr_write(CTRL, ctrl)
        stream.csr_read(CTRL)
        stream.barrier(quiet=24)
        stream.probes(2)
        stream.config(issue_gap=10, fill_gap=30, readout_gap=30, ready_low=20, ready_mode=READY_RANDOM)
        random_traffic(stream, 120, waves, registers, instruction_share=0.7, fill_share=0.15)
        stream.config()
        stream.counter_check()

    # changes in mid-traffic, results unchanged and counts consistent
    stream.config(issue_gap=5, ready_mode=READY_HIGH)
    for change in range(12):
        random_traffic(stream, 30, waves, registers, instruction_share=0.8, fill_share=0.1)
        stream.csr_write(CTRL, generator.randrange(4))
        if change % 3 == 0:
            stream.csr_read(BEATS_ISSUED)
            stream.csr_read(BEATS_SKIPPED)
    stream.csr_write(CTRL, 0x3)
    stream.barrier(quiet=24)
    stream.csr_read(BEATS_ISSUED)
    stream.csr_read(BEATS_SKIPPED)
    stream.csr_read(BEATS_STALLED)
    stream.csr_read(CTRL)
    for address in (BEATS_ISSUED, BEATS_SKIPPED, BEATS_STALLED, CTRL):
        stream.csr_read(REVISION)
        stream.csr_read(address)
    stream.csr_read(REVISION)

    # unmapped addresses and read-only registers ignore writes
    stream.csr_write(0x07, 0xFFFFFFFF)
    stream.csr_write(BEATS_ISSUED, 0x12345678)
    stream.csr_write(CTRL, 0xFFFFFFFC)
    stream.csr_read(CTRL)
    stream.csr_read(0x07)
    stream.csr_read(0xFF)
    stream.csr_write(CTRL, 0xFFFFFFFF)
    stream.csr_read(CTRL)

    # the whole address is decoded, so every address one bit away from REVISION reads as before
    stream.csr_write(REVISION, 0xFFFFFFFC)
    stream.csr_read(REVISION)
    stream.csr_read(CTRL)
    stream.csr_write(REVISION, 0x00000000)
    stream.csr_read(REVISION)
    for bit in range(8):
        stream.csr_read(REVISION ^ 1 << bit)
    stream.barrier()
    stream.read_all_defined(waves, registers)
    stream.barrier()
    return stream


def make_random(seed):
    stream = Stream(f"random_{seed}", 2000 + seed)
    generator = stream.random
    waves = {2: [1, 6], 4: [3]}.get(seed, list(range(WAVES)))
    registers = {3: list(range(REGISTERS)), 4: [2, 5, 9, 13]}.get(seed, list(range(10)))
    ctrl = {1: 0x3, 2: 0x1, 3: 0x0, 4: 0x2}.get(seed, 0x3)
    if ctrl != CTRL_RESET:
        stream.csr_write(CTRL, ctrl)
    stream.fill_missing(waves, registers)
    stream.fill_missing(range(WAVES), [0, 2, 4])
    stream.barrier(quiet=24)
    stream.probes(2)
    stream.sustained(64, first=8, last=56)
    for section in range(6):
        stream.config(issue_gap=generator.choice([0, 5, 30]), fill_gap=generator.choice([0, 20, 60]),
                      readout_gap=generator.choice([0, 20, 60]), ready_low=generator.choice([0, 30, 70]),
                      ready_mode=generator.choice([READY_RANDOM, READY_RANDOM, READY_HIGH, READY_STRETCHES]),
                      csr_gap=generator.choice([0, 50]))
        for part in range(25):
            random_traffic(stream, 10, waves, registers)
            stream.csr_read(REVISION)
        stream.csr_read(BEATS_ISSUED)
        stream.csr_read(REVISION)
        stream.csr_read(generator.choice([CTRL, BEATS_SKIPPED, BEATS_STALLED, 0x10]))
        stream.csr_read(REVISION)
    stream.config()
    stream.counter_check()
    stream.read_all_defined(waves, registers)
    stream.barrier()
    return stream


RUNS = {
    "workload": make_workload,
    "convergent": make_convergent,
    "fill_readout": make_fill_readout,
    "core_reset": make_core_reset,
    "cfg_reset": make_cfg_reset,
    "enables": make_enables,
    "directed": make_directed,
    "bank_starvation": make_bank_starvation,
    "fp_corners": make_fp_corners,
    "random_1": lambda: make_random(1),
    "random_2": lambda: make_random(2),
    "random_3": lambda: make_random(3),
    "random_4": lambda: make_random(4),
}


def main():
    parser = argparse.ArgumentParser(description="write the top-level bench's case files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        stream = RUNS[name]()
        path = os.path.join(arguments.out, f"{name}.hex")
        stream.write(path)
        print(f"{name}: {len(stream.records)} records, {stream.instructions} instructions, "
              f"{stream.fills} fills, {stream.readouts} read-outs")


if __name__ == "__main__":
    main()
