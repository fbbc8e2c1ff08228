#!/usr/bin/env python3
import argparse
import copy
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tonsberg_model import (  # noqa: E402
    ARCH_REGS, BANK_SIZE, CHECK_COUNTS, CHECK_NO_REPLAY, LANES, MARK_WINDOW_END, MARK_WINDOW_START,
    TIMING_AFTER, TIMING_BANK, TIMING_BYPASS, TIMING_TRANSFER, TIMING_WRITEBACK, Check, Config, Drain, Group, Idle, Load, Mark, MicroOp,
    Model, Reset, bank_of, encode)

DEFAULT_SEED = 20261

# CONFIGURATION WORDS
CONFIG_RESET = 0x0607          # pred_enable 1, min_slack 3, max_lead 48
CONFIG_NO_PREDICTOR = 0x0606

# ISSUE TIMING
# A micro-op that meets no claim issues this many cycles after its transfer at the reset slack.
EARLIEST = 12


class Builder:
    """Renames a program the way rename would, with a FIFO free list per bank.

    A tag released by a group goes to the tail of its bank's list when the group ends,
    so it comes back only after every other free tag of that bank. The testbench still
    holds a group until its destination tags have been freed by retirement.
    """

    def __init__(self, rng):
        self.rng = rng
        self.free = [deque(range(bank * BANK_SIZE, (bank + 1) * BANK_SIZE)) for bank in range(LANES)]
        self.mapping = {}
        self.program = []
        self.ops = None
        self.released = []
        self.reserved = set()

    def reserve(self, tags):
        for tag in tags:
            self.free[bank_of(tag)].remove(tag)
            self.reserved.add(tag)

    def take(self, bank=None, tag=None):
        if tag in self.reserved:
            self.reserved.remove(tag)
            return tag
        if tag is not None:
            self.free[bank_of(tag)].remove(tag)
            return tag
        return self.free[bank].popleft()

    def load(self, arch, bank=None, tag=None):
        tag = self.take(bank, tag)
        self.mapping[arch] = tag
        self.program.append(Load(tag, self.rng.getrandbits(64), arch))

    def load_all(self, bank_of_arch):
        for arch in range(ARCH_REGS):
            self.load(arch, bank=bank_of_arch(arch))

    def begin(self):
        self.ops = []

    def op(self, dst=None, a=None, b=None, bank=None, tag=None, lane=None, latency=1, delay=0, pc=0,
           timing=0, reference=None, offset=0):
        op = MicroOp(latency=latency, extra_delay=delay, pc_hash=pc & 511, timing=timing,
                     reference=reference, offset=offset)
        if a is not None:
            op.src_a_arch, op.src_a_tag, op.src_a_used = a, self.mapping[a], True
        if b is not None:
            op.src_b_arch, op.src_b_tag, op.src_b_used = b, self.mapping[b], True
        if dst is not None:
            if tag is None and bank is None:
                bank = self.rng.randrange(LANES)
            new = self.take(bank, tag)
            previous = self.mapping.get(dst)
            if previous is not None:
                self.released.append(previous)
            self.mapping[dst] = new
            op.dst_arch, op.dst_tag, op.dst_used, op.lane = dst, new, True, bank_of(new)
        else:
            op.lane = self.rng.randrange(LANES) if lane is None else lane
        self.ops.append(op)
        return op

    def end(self):
        self.program.append(Group(self.ops))
        self.ops = None
        for tag in self.released:
            self.free[bank_of(tag)].append(tag)
        self.released = []

    def group(self, specs, timing=None):
        self.begin()
        for index, spec in enumerate(specs):
            self.op(**spec, **(timing[index] if timing else {}))
        self.end()

    def bank(self, arch):
        return bank_of(self.mapping[arch])

    def readout(self):
        # Every architectural register is read once more, so the final values are checked.
        for first in range(0, ARCH_REGS, 8):
            self.group([dict(a=arch, b=arch + 1, lane=(arch // 2) % LANES, pc=480 + arch // 2)
                        for arch in range(first, first + 8, 2)])


def spread(arch):
    return arch % LANES


# CASES
def hold_drain(rng):
    # r0..r11 sit in bank 2 and are never written again, so groups that read many of them
    # conflict on bank 2's port while older lines keep draining.
    build = Builder(rng)
    build.load_all(lambda arch: 2 if arch < 12 else [0, 1, 3, 4, 5][arch % 5])
    bank2 = list(range(12))
    others = list(range(12, ARCH_REGS))
    other_banks = [0, 1, 3, 4, 5]
    target = 12
    for index in range(110):
        if rng.random() < 0.6:
            reads = rng.randint(2, 8)
            sources = rng.sample(bank2, reads)
            slots = [None] * 8
            for position, arch in zip(rng.sample(range(8), reads), sources):
                slots[position] = arch
            for position in range(8):
                if slots[position] is None and rng.random() < 0.3:
                    slots[position] = rng.choice(others)
            banks = rng.sample(other_banks, 4)
            specs = []
            for slot in range(4):
                specs.append(dict(dst=others[(target + slot) % len(others)], a=slots[2 * slot],
                                  b=slots[2 * slot + 1], bank=banks[slot],
                                  latency=rng.choice([1, 1, 2, 3, 4]), pc=index * 4 + slot))
            target += 4
            build.group(specs)
        else:
            specs = []
            for slot in range(rng.randint(1, 4)):
                specs.append(dict(dst=rng.choice(others), a=rng.choice(others),
                                  b=rng.choice(others) if rng.random() < 0.5 else None,
                                  bank=rng.choice(other_banks), latency=rng.randint(1, 15),
                                  pc=index * 4 + slot))
            build.group(specs)
        if rng.random() < 0.1:
            build.program.append(Idle(rng.randint(1, 3)))
    build.readout()
    return build.program


def producer_distance(rng):
    # r0..r5 sit one in each bank and are never written. Each case starts from an idle block with
    # a producer on lane P, its consumer on lane C and fillers on the other four lanes. Every
    # micro-op reads the old register of its own lane's bank, so no claim meets another.
    build = Builder(rng)
    build.load_all(spread)
    producers = list(range(6, 14))
    consumers = list(range(14, 22))
    fillers = list(range(22, ARCH_REGS))
    counters = iter(range(512))

    def filler(lane):
        build.op(dst=rng.choice(fillers), a=lane, bank=lane, latency=rng.randint(1, 4), pc=rng.randrange(512),
                 timing=TIMING_TRANSFER, offset=EARLIEST)

    # With the predictor on, every consumer has a predictor entry of its own (index PC hash
    # XOR source), fresh from reset.
    def consumer(producer, lane, timing, latency, targets=consumers, side=None):
        side = rng.randrange(2) if side is None else side
        sides = [producer.dst_arch, lane] if side == 0 else [lane, producer.dst_arch]
        pc = next(counters) ^ side if timing == TIMING_BYPASS else rng.randrange(512)
        return build.op(dst=rng.choice(targets), a=sides[0], b=sides[1], bank=lane, latency=latency,
                        pc=pc, timing=timing, reference=producer)

    def case(distance, latency, timing, lead=None, slots=None, side=None):
        # With lead, the producer is itself the consumer of a producer in slot 0 of its group,
        # so its use line lies that far ahead of the first line. A later slot of the consumer's
        # group may hold a consumer of the consumer, and a group of fillers follows, which issues
        # a cycle after the group ahead of it only if no micro-op before it held.
        producer_lane, consumer_lane = rng.sample(range(LANES), 2)
        other = [lane for lane in range(LANES) if lane not in (producer_lane, consumer_lane)]
        # A consumer whose first line falls between its use line and the use line + 3 moves
        # off its bound, and a consumer of it in its own group then holds.
        moves = timing == TIMING_BYPASS and not lead and latency + 2 < distance < latency + 5
        grand = 0 if moves else 0.5
        producer_slot = rng.randrange(3 if distance == 0 else 4)
        if lead:
            producer_slot = rng.randrange(1, 3 if distance == 0 else 4)
        consumer_slot = rng.randrange(producer_slot + 1, 4) if distance == 0 else rng.randrange(4)
        if slots:
            producer_slot, consumer_slot = slots
            grand = 1
        build.begin()
        lanes = rng.sample(other, 4)
        for slot in range(4):
            if lead and slot == 0:
                first = build.op(dst=rng.choice(producers), a=lanes[0], bank=lanes[0], latency=lead,
                                 pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
            elif slot == producer_slot and lead:
                producer = consumer(first, producer_lane, timing, latency)
            elif slot == producer_slot:
                producer = build.op(dst=rng.choice(producers), a=producer_lane, bank=producer_lane,
                                    latency=latency, pc=rng.randrange(512), timing=TIMING_TRANSFER,
                                    offset=EARLIEST)
            elif distance == 0 and slot == consumer_slot:
                second = consumer(producer, consumer_lane, timing, rng.randint(1, 6), side=side)
            elif distance == 0 and slot > consumer_slot and rng.random() < grand:
                consumer(second, lanes[slot], timing, rng.randint(1, 4), fillers)
            else:
                filler(lanes[slot])
        if distance > 0:
            build.end()
            for _ in range(distance - 1):
                build.begin()
                for lane in rng.sample(other, 4):
                    filler(lane)
                build.end()
            build.begin()
            lanes = rng.sample(other, 4)
            for slot in range(4):
                if slot == consumer_slot:
                    second = consumer(producer, consumer_lane, timing, rng.randint(1, 6), side=side)
                elif slot > consumer_slot and rng.random() < grand:
                    consumer(second, lanes[slot], timing, rng.randint(1, 4), fillers)
                else:
                    filler(lanes[slot])
        build.end()
        build.begin()
        for lane in rng.sample(other, 4):
            filler(lane)
        build.end()
        build.program.append(Drain())

    def lane_taken(latency, slot, side):
        # Two consumers of one producer on one lane, a group apart. The first takes the lane in
        # the use line, so the second, which can take the bypass only there, reads its bank
        # three lines later. A few idle cycles first vary the line numbers.
        build.program.append(Idle(rng.randint(1, 4)))
        producer_lane, consumer_lane = rng.sample(range(LANES), 2)
        other = [lane for lane in range(LANES) if lane not in (producer_lane, consumer_lane)]
        build.begin()
        lanes = rng.sample(other, 3)
        producer = build.op(dst=rng.choice(producers), a=producer_lane, bank=producer_lane, latency=latency,
                            pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
        for lane in lanes:
            filler(lane)
        build.end()
        for timing, slot in ((TIMING_BYPASS, rng.randrange(4)), (TIMING_BANK, slot)):
            lanes = rng.sample(other, 3)
            build.begin()
            for position in range(4):
                if position == slot:
                    consumer(producer, consumer_lane, timing, rng.randint(1, 4), side=side)
                else:
                    filler(lanes.pop())
            build.end()
        build.program.append(Drain())

    def column_full(latency, slot):
        # Three groups in a row put a consumer of one producer in the same slot, so all three
        # want one column of the use line. It holds two, and the third reads its bank.
        producer_lane = rng.randrange(LANES)
        other = [lane for lane in range(LANES) if lane != producer_lane]
        consumer_lanes = rng.sample(other, 3)
        build.begin()
        producer_slot = rng.randrange(4)
        lanes = rng.sample(other, 3)
        for position in range(4):
            if position == producer_slot:
                producer = build.op(dst=rng.choice(producers), a=producer_lane, bank=producer_lane,
                                    latency=latency, pc=rng.randrange(512), timing=TIMING_TRANSFER,
                                    offset=EARLIEST)
            else:
                filler(lanes.pop())
        build.end()
        for lane, timing in zip(consumer_lanes, (TIMING_BYPASS, TIMING_BYPASS, TIMING_BANK)):
            lanes = rng.sample([other_lane for other_lane in other if other_lane != lane], 3)
            build.begin()
            for position in range(4):
                if position == slot:
                    build.op(dst=rng.choice(consumers), a=producer.dst_arch, bank=lane,
                             latency=rng.randint(1, 4), pc=next(counters), timing=timing, reference=producer)
                else:
                    filler(lanes.pop())
            build.end()
        build.program.append(Drain())

    def column_ahead(latency, slot):
        # P2's use line is two lines after P1's. Two consumers of P2 in a row fill one column
        # of P2's use line. A consumer of P1 takes lane Y in P1's use line, so the next one on
        # lane Y, in that same column, reads its bank three lines later; the line of that read
        # cycle comes after the full one. The group before it holds three micro-ops when the
        # column is its slot 0, so that slot 1 of the next group has the same column.
        lane_p1, lane_p2, lane_a, lane_b, lane_y, spare = rng.sample(range(LANES), 6)
        dst_p1, dst_p2 = rng.sample(producers, 2)
        build.begin()
        p1 = build.op(dst=dst_p1, a=lane_p1, bank=lane_p1, latency=latency,
                      pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
        p2 = build.op(dst=dst_p2, a=lane_p2, bank=lane_p2, latency=latency + 2,
                      pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
        filler(lane_a)
        filler(lane_b)
        build.end()

        def column_consumer(lane):
            build.op(dst=rng.choice(consumers), a=p2.dst_arch, bank=lane, latency=rng.randint(1, 4),
                     pc=next(counters), timing=TIMING_BYPASS, reference=p2)

        # fillers keep off the producers' lanes, so both results come back on time
        build.begin()
        lanes = [lane_b, lane_y, spare]
        for position in range(4):
            if position == slot:
                column_consumer(lane_a)
            else:
                filler(lanes.pop())
        build.end()
        build.begin()
        lanes = [lane_a, spare]
        for position in range(4 if slot == 1 else 3):
            if position == slot:
                column_consumer(lane_b)
            elif position == 2:
                build.op(dst=rng.choice(consumers), a=p1.dst_arch, bank=lane_y, latency=rng.randint(1, 4),
                         pc=next(counters), timing=TIMING_BYPASS, reference=p1)
            else:
                filler(lanes.pop())
        build.end()
        build.begin()
        lanes = [lane_a, lane_b, spare]
        for position in range(4):
            if position == 1:
                build.op(a=p1.dst_arch, lane=lane_y, pc=next(counters), timing=TIMING_BANK, reference=p1)
            else:
                filler(lanes.pop())
        build.end()
        build.program.append(Drain())

    def port_lost(latency, delay):
        # C reads P's result from its bank and waits for it, because P writes back late, in W.
        # Z, placed later, reads the old register of P's bank, and its first line is selected in
        # W + 1, with C (both would issue in W + 5). C is older and keeps the port. Z goes back
        # to waiting and is selected two cycles later.
        lane_p, lane_c, lane_z, spare_a, spare_b = rng.sample(range(LANES), 5)
        build.begin()
        p = build.op(dst=rng.choice(producers), a=lane_p, bank=lane_p, latency=latency, delay=delay,
                     pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
        build.end()
        build.begin()
        build.op(a=p.dst_arch, lane=lane_c, pc=rng.randrange(512), timing=TIMING_WRITEBACK, reference=p,
                 offset=5)
        build.end()
        for _ in range(latency + delay + 3):
            build.begin()
            for lane in (spare_a, spare_b):
                filler(lane)
            build.end()
        build.begin()
        build.op(a=lane_p, lane=lane_z, pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST + 2)
        build.end()
        build.program.append(Drain())

    def chain(latencies, timing):
        # One link per group slot and lane, continued by the first slot of the next group.
        lanes = rng.sample(range(LANES), 4)
        build.begin()
        link = build.op(dst=rng.choice(producers), a=lanes[0], bank=lanes[0], latency=latencies[0],
                        pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
        for slot in range(1, len(latencies)):
            if slot % 4 == 0:
                build.end()
                build.begin()
            link = consumer(link, lanes[slot % 4], timing, latencies[slot])
        build.end()
        build.program.append(Drain())

    # A core reset returns every predictor entry to weakly bypass, so the entries can be used again.
    def fresh_entries():
        nonlocal counters
        build.program.append(Check(CHECK_COUNTS))
        build.program.append(Reset(4))
        counters = iter(range(512))

    # producer 0 to 8 groups back, every slot and side, predictor entries fresh (weakly bypass)
    for distance in list(range(9)) * 8:
        case(distance, rng.choice([1, 1, 2, 3, 4, 6, 8, 12, 15]), TIMING_BYPASS)
    for distance in list(range(4)) * 4:
        case(distance, rng.randint(13, 15), TIMING_BYPASS, lead=rng.randint(13, 15))
    for _ in range(8):
        chain([rng.choice([1, 2, 4, 8, 15]) for _ in range(rng.randint(3, 6))], TIMING_BYPASS)
    chain([15, 15, 15, 1], TIMING_BYPASS)
    chain([15, 15, 1, 1, 1], TIMING_BYPASS)
    fresh_entries()

    # every slot and side of a consumer against every slot of a producer still in flight
    for distance in (1, 2, 3):
        for producer_slot in range(4):
            for consumer_slot in range(4):
                for side in range(2):
                    case(distance, rng.choice([2, 4, 8, 12]), TIMING_BYPASS, slots=(producer_slot, consumer_slot),
                         side=side)
    fresh_entries()
    for index in range(48):
        lane_taken(rng.randint(3, 15), index % 4, index // 4 % 2)
    for index in range(16):
        column_full(rng.randint(4, 15), index % 4)
    for index in range(16):
        column_ahead(rng.randint(4, 12), index % 2)
    build.program.append(Check(CHECK_COUNTS))

    # the same with the predictor off, so every source reads its bank
    build.program.append(Config(CONFIG_NO_PREDICTOR))
    for distance in list(range(9)) * 3:
        case(distance, rng.choice([1, 2, 3, 5, 9, 15]), TIMING_BANK)
    for producer_slot, consumer_slot in [(0, 1), (0, 2), (1, 2)] * 4:
        case(0, rng.choice([1, 2, 3, 5, 9, 15]), TIMING_BANK, slots=(producer_slot, consumer_slot))
    for _ in range(4):
        chain([rng.choice([1, 2, 4, 8]) for _ in range(rng.randint(3, 5))], TIMING_BANK)
    build.program.append(Check(CHECK_COUNTS))
    for _ in range(6):
        port_lost(rng.randint(1, 6), rng.randint(5, 10))
    for _ in range(12):
        hold_queue(build, rng)
    build.program.append(Config(CONFIG_RESET))
    build.program.append(Check(CHECK_COUNTS, conflicts=6))
    build.readout()
    return build.program


def hold_queue(build, rng):
    # r0..r5 sit one in each bank and are never written. In the group ahead, the second micro-op
    # on lane P reads one line late, so P, on lane P in the next group, reads one cycle after its
    # first read cycle. Its consumer C in slot 1 holds with the two micro-ops after it, which
    # issue two cycles late. The next three groups wait behind the hold, the last of them while
    # the groups ahead are placed, and then follow one a cycle. Each of their micro-ops reads two
    # old registers outside P's bank on the four lanes that P and C leave free.
    build.program.append(Drain())
    lane_p, lane_c = rng.sample(range(LANES), 2)
    others = [lane for lane in range(LANES) if lane not in (lane_p, lane_c)]
    old = [bank for bank in range(LANES) if bank != lane_p]
    targets = iter(rng.sample(range(6, ARCH_REGS), ARCH_REGS - 6))

    def old_op(lane, timing, reference=None, offset=0):
        a, b = rng.sample(old, 2)
        return build.op(dst=next(targets), a=a, b=b, bank=lane, latency=rng.randint(1, 4), pc=rng.randrange(512),
                        timing=timing, reference=reference, offset=offset)

    build.begin()
    build.op(dst=next(targets), a=rng.choice(old), bank=lane_p, latency=1, pc=rng.randrange(512),
             timing=TIMING_TRANSFER, offset=EARLIEST)
    build.op(dst=next(targets), a=rng.choice(old), bank=lane_p, latency=1, pc=rng.randrange(512),
             timing=TIMING_TRANSFER, offset=EARLIEST + 1)
    for lane in others[:2]:
        old_op(lane, TIMING_TRANSFER, offset=EARLIEST)
    build.end()
    build.begin()
    producer = build.op(dst=next(targets), a=rng.choice(old), bank=lane_p, latency=rng.randint(1, 4),
                        pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST + 1)
    build.op(dst=next(targets), a=producer.dst_arch, bank=lane_c, latency=1, pc=rng.randrange(512),
             timing=TIMING_BANK, reference=producer)
    held = old_op(others[2], TIMING_TRANSFER, offset=EARLIEST + 2)
    old_op(others[3], TIMING_TRANSFER, offset=EARLIEST + 2)
    build.end()
    for distance in (1, 2, 3):
        build.begin()
        for lane in rng.sample(others, 4):
            old_op(lane, TIMING_AFTER, held, distance)
        build.end()


def same_base(rng):
    # Bases r0..r5, one in each bank, are never written, so they are old in every group.
    build = Builder(rng)
    build.load_all(spread)
    targets = list(range(6, ARCH_REGS))
    target = 0
    groups = 100
    for index in range(groups):
        if index == 8:
            build.program.append(Mark(MARK_WINDOW_START))
        if index == groups - 4:
            build.program.append(Mark(MARK_WINDOW_END))
        base = index % 6
        banks = rng.sample(range(LANES), 4)
        specs = []
        for slot in range(4):
            specs.append(dict(dst=targets[target % len(targets)], a=base, bank=banks[slot],
                              latency=4, pc=(index % 16) * 4 + slot))
            target += 1
        build.group(specs, timing=[dict(timing=TIMING_TRANSFER, offset=EARLIEST)] * 4)
    build.program.append(Check(CHECK_COUNTS))
    claims(build, rng, list(range(0, 24)), list(range(24, ARCH_REGS)), 150)
    build.program.append(Check(CHECK_COUNTS))
    preread_stream(build, rng, list(range(0, 24)), list(range(24, ARCH_REGS)), 120)
    build.program.append(Check(CHECK_COUNTS))
    build.program.append(Config(CONFIG_NO_PREDICTOR))
    for _ in range(3):
        wide(build, rng, list(range(ARCH_REGS)))
    for _ in range(4):
        consumer_columns(build, rng)
    build.program.append(Config(CONFIG_RESET))
    build.program.append(Check(CHECK_COUNTS))
    column_choices(build, rng)
    build.readout()
    return build.program


def wide(build, rng, targets):
    # Producers without sources, whose results become readable from their banks on two
    # consecutive read cycles, one producer per bank and cycle. The consumers read one
    # producer each on six different lanes, so two cycles issue six micro-ops each. A third
    # line of six would not fit the window beside the two. The predictor is off, so no
    # consumer is hinted bypass.
    build.program.append(Drain())
    first_line, target = 0, 16
    order = [(line, bank) for line in range(2) for bank in range(LANES)]
    producers = {}
    for group in range(0, len(order), 4):
        build.begin()
        for line, bank in order[group:group + 4]:
            latency = target + line - 5 - (first_line + group // 4)
            producers[(line, bank)] = build.op(dst=targets[len(producers)], bank=bank,
                                               latency=latency, pc=rng.randrange(512),
                                               timing=TIMING_TRANSFER, offset=EARLIEST)
        build.end()
    for group in range(0, len(order), 4):
        build.begin()
        for line, bank in order[group:group + 4]:
            producer = producers[(line, bank)]
            build.op(a=producer.dst_arch, lane=(bank + 1) % LANES, pc=rng.randrange(512),
                     timing=TIMING_BANK, reference=producer)
        build.end()


def preread_stream(build, rng, old, scratch, groups):
    # Full groups on four lanes, one group a cycle, each micro-op on its first line. Some read
    # two registers of one bank and pre-read them, which claims the lane and the bank for the
    # next read cycle too, so the next group keeps off both (lane_pack has a tag shared with
    # an earlier group). A lane takes a new pre-read only
    # three lines after its last one, because a lane holds one pre-read at a time. Two
    # pre-reads at most in a group leave four lanes for the next.
    build.program.append(Drain())
    by_bank = {}
    for arch in old:
        by_bank.setdefault(build.bank(arch), []).append(arch)
    carried_lanes, carried_reads = set(), {}
    last_preread = {}
    for line in range(groups):
        lanes_taken, reads, held = set(carried_lanes), dict(carried_reads), set(carried_reads)
        carried_lanes, carried_reads = set(), {}
        lanes = rng.sample([lane for lane in range(LANES) if lane not in lanes_taken], 4)
        build.begin()
        for lane in lanes:
            free_banks = [bank for bank in by_bank if bank not in reads and len(by_bank[bank]) > 1]
            if (rng.random() < 0.4 and last_preread.get(lane, -9) <= line - 3 and free_banks
                    and len(carried_lanes) < 2):
                bank = rng.choice(free_banks)
                a, b = rng.sample(by_bank[bank], 2)
                reads[bank] = build.mapping[a]
                carried_reads[bank] = build.mapping[b]
                carried_lanes.add(lane)
                last_preread[lane] = line
                offset = EARLIEST + 1
            else:
                bank = rng.choice([bank for bank in by_bank if bank not in held])
                if bank in reads:
                    a = next(arch for arch in by_bank[bank] if build.mapping[arch] == reads[bank])
                else:
                    a = rng.choice(by_bank[bank])
                    reads[bank] = build.mapping[a]
                b = None
                offset = EARLIEST
            dst = rng.choice(scratch) if rng.random() < 0.5 else None
            build.op(dst=dst, a=a, b=b, lane=lane, bank=lane, latency=rng.randint(1, 8), pc=rng.randrange(512),
                     timing=TIMING_TRANSFER, offset=offset)
        build.end()


# LINE SEARCH
# Options from the lower bound in search order, as (line, read cycle): each line on time, then late.
OPTIONS = [(line, line + late) for line in range(4) for late in (0, 1)]
COLUMNS = 4
COLUMN_DEPTH = 2
SHARE_REACH = 2


def claim_reads(op):
    """Lane cycles and bank reads (cycle, bank, tag) of a micro-op, counted from its read cycle.

    Two sources of one bank with different tags take a pre-read: the lane in the read cycle and
    the next one, source A in the read cycle and source B one later.
    """
    tags = [tag for tag, used in ((op.src_a_tag, op.src_a_used), (op.src_b_tag, op.src_b_used)) if used]
    if len(tags) == 2 and bank_of(tags[0]) == bank_of(tags[1]) and tags[0] != tags[1]:
        return [0, 1], [(0, bank_of(tags[0]), tags[0]), (1, bank_of(tags[1]), tags[1])]
    return [0], [(0, bank_of(tag), tag) for tag in tags]


class Schedule:
    """Claims of the micro-ops placed since the last drain, by absolute line and read cycle.

    Every micro-op takes the first option whose lane cycles are free, whose bank reads meet no
    other tag of their bank in the same read cycle, and whose line has room in its column. A
    pre-read reads in its line's read cycle, so it has no late option. A bank read shares a
    claim of its own tag only if that claim's group was placed at most SHARE_REACH cycles
    before, which in an idle block is its bound; an older claim takes the port for any tag.
    """

    def __init__(self, rotation):
        self.lanes = set()       # (read cycle, lane)
        self.ports = {}          # (read cycle, bank) -> (tag, bound of the first claim)
        self.columns = {}        # (line, column) -> micro-ops
        self.rotation = rotation
        self.options = []        # of the group placed last
        self.halves = []

    def fits(self, op, line, read_cycle, column, bound):
        cycles, reads = claim_reads(op)
        if any((read_cycle + cycle, op.lane) in self.lanes for cycle in cycles):
            return False
        for cycle, bank, tag in reads:
            claimed = self.ports.get((read_cycle + cycle, bank))
            if claimed and (claimed[0] != tag or bound - claimed[1] > SHARE_REACH):
                return False
        return self.columns.get((line, column), 0) < COLUMN_DEPTH

    def claim(self, op, line, read_cycle, column, bound):
        cycles, reads = claim_reads(op)
        self.lanes |= {(read_cycle + cycle, op.lane) for cycle in cycles}
        for cycle, bank, tag in reads:
            self.ports.setdefault((read_cycle + cycle, bank), (tag, bound))
        self.columns[(line, column)] = self.columns.get((line, column), 0) + 1

    def place(self, ops, bound):
        """Read cycle and issue cycle of each micro-op of a group, both counted in lines.

        None if a micro-op finds nothing in reach, and the claims are then left half made. The
        chosen option and the half of its column (0 low, 1 high) of each are kept in options and
        halves.
        """
        placed = []
        self.options = []
        self.halves = []
        for slot, op in enumerate(ops):
            column = (slot + self.rotation) % COLUMNS
            preread = len(claim_reads(op)[0]) == 2
            for option, (line, read_cycle) in enumerate(OPTIONS):
                if preread and read_cycle != line:
                    continue
                if self.fits(op, bound + line, bound + read_cycle, column, bound):
                    self.options.append(option)
                    self.halves.append(self.columns.get((bound + line, column), 0))
                    self.claim(op, bound + line, bound + read_cycle, column, bound)
                    placed.append((bound + read_cycle, bound + read_cycle + int(preread)))
                    break
            else:
                return None
        self.rotation += len(ops)
        return placed


def claim_group(build, rng, old):
    # Sources, with a chance of a tag or a bank taken earlier in the group, and lanes that repeat.
    ops = []
    chosen = []
    for _ in range(rng.randint(1, 4)):
        roll = rng.random()
        if chosen and roll < 0.3:
            a = rng.choice(chosen)
        elif chosen and roll < 0.65:
            bank = build.bank(rng.choice(chosen))
            a = rng.choice([arch for arch in old if build.bank(arch) == bank])
        else:
            a = rng.choice(old)
        b = None
        if rng.random() < 0.4:
            preread = rng.random() < 0.4
            others = [arch for arch in old
                      if (arch != a and build.bank(arch) == build.bank(a)) == preread
                      and (preread or arch == a or build.bank(arch) != build.bank(a))]
            b = rng.choice(others)
        chosen += [a] + ([b] if b is not None else [])
        lane = rng.choice([spec[2] for spec in ops]) if ops and rng.random() < 0.25 else rng.randrange(LANES)
        ops.append((a, b, lane))
    return ops


def claims(build, rng, old, scratch, cases):
    # Groups of micro-ops on old registers: lanes that repeat, sources that share a tag, and
    # sources of one bank with different tags, in one micro-op (a pre-read) or in several.
    # Destinations go to scratch registers, which no source reads, so no micro-op has a producer
    # in its group and nothing holds. Up to three groups follow the first, one a cycle, and each
    # meets the claims that the groups ahead of it left on later read cycles.
    rotation = sum(len(item.ops) for item in build.program if isinstance(item, Group))
    for _ in range(cases):
        build.program.append(Drain())
        schedule = Schedule(rotation)
        issued = []
        for group in range(rng.randint(1, 4)):
            # A group with a micro-op that finds no line in reach is drawn again, because the
            # search past four lines is not what these cases check.
            while True:
                ops = claim_group(build, rng, old)
                trial = [MicroOp(lane=lane, src_a_tag=build.mapping[a], src_a_used=True,
                                 src_b_tag=build.mapping[b] if b is not None else 0, src_b_used=b is not None)
                         for a, b, lane in ops]
                if copy.deepcopy(schedule).place(trial, group):
                    break
            build.begin()
            made = []
            for a, b, lane in ops:
                dst = rng.choice(scratch) if rng.random() < 0.5 else None
                made.append(build.op(dst=dst, a=a, b=b, lane=lane, bank=lane, latency=rng.randint(1, 15),
                                     pc=rng.randrange(512)))
            build.end()

            time_group(made, schedule.place(made, group), issued, group)
        rotation = schedule.rotation


# Lanes of groups of micro-ops that read nothing, one group a cycle from an idle block, and what
# the last group shows. ("pushed", j, k, o): micro-op j takes option o, its first read cycle one
# line late or, with its column full on its first line, on the next line, and the younger k takes
# option 0. ("high", s): micro-op s takes the high half of its column on its first line, or on a
# later line read on time, while the group ahead has a micro-op in a high half.
COLUMN_LAYOUTS = [
    (("pushed", 0, 1, 1), [[4, 4], [4, 1, 4, 5]]),
    (("pushed", 0, 2, 1), [[5, 5], [5, 5, 3, 5]]),
    (("pushed", 0, 3, 1), [[4, 4], [4, 1, 4, 5]]),
    (("pushed", 1, 2, 1), [[4], [4, 4, 0, 4]]),
    (("pushed", 1, 3, 1), [[3], [3, 3, 5, 0]]),
    (("pushed", 2, 3, 1), [[0], [3, 5, 3, 2]]),
    (("pushed", 0, 1, 2), [[3, 3, 3, 3], [3, 0, 0, 0], [0, 1, 0, 0], [5, 5, 5, 5]]),
    (("pushed", 0, 2, 2), [[4, 4, 4, 4], [4, 3, 3, 3], [3, 1, 1, 1], [2, 1, 2, 2]]),
    (("pushed", 0, 3, 2), [[0, 0], [0, 0, 0, 0], [1, 1, 1], [1, 4, 0, 0], [4, 1, 1, 3]]),
    (("pushed", 1, 2, 2), [[3, 3, 3, 3], [3, 2, 2, 2], [2, 0, 3], [3, 5, 5, 5]]),
    (("pushed", 1, 3, 2), [[2, 2, 2, 1], [2, 2, 1, 1], [1, 1, 2, 2], [5, 3, 2, 3]]),
    (("pushed", 2, 3, 2), [[1, 1, 1, 1], [1, 3], [2, 2, 2, 1], [1, 1, 4, 3]]),
    (("high", 0), [[1, 1, 1], [1, 5, 5, 3], [3, 3, 5, 3]]),
    (("high", 1), [[5, 5, 5, 0], [5, 0, 4], [5, 3, 3, 5]]),
    (("high", 2), [[4, 4, 4, 2], [1, 4, 2], [2, 2, 0, 2]]),
    (("high", 3), [[3, 3, 3, 4], [4, 3, 4, 4], [3, 0, 4, 1]]),
]


def column_choices(build, rng):
    # Each layout is placed by the claim-table model, which must show what the table says, and
    # every micro-op is timed from it.
    rotation = sum(len(item.ops) for item in build.program if isinstance(item, Group))
    for shows, layout in COLUMN_LAYOUTS:
        build.program.append(Drain())
        schedule = Schedule(rotation)
        issued = []
        ahead_halves = []
        for bound, lanes in enumerate(layout):
            ahead_halves = schedule.halves
            build.begin()
            made = [build.op(lane=lane, pc=rng.randrange(512)) for lane in lanes]
            build.end()
            time_group(made, schedule.place(made, bound), issued, bound)
        options, halves = schedule.options, schedule.halves
        if shows[0] == "pushed":
            _, older, younger, option = shows
            shown = options[older] == option and options[younger] == 0
        else:
            slot = shows[1]
            shown = options[slot] % 2 == 0 and halves[slot] == 1 and 1 in ahead_halves
        if not shown:
            raise ValueError(f"column layout {layout} does not show {shows}")
        rotation = schedule.rotation


def consumer_columns(build, rng):
    # P and, one a cycle, three groups of its consumers, which read P from its bank and so share
    # one bound, P's use line + 3, and one search window. Their lanes fill the window so that
    # micro-op 2 of the last group goes to the window's last line, into a column that an earlier
    # consumer holds half of. The lanes are those of the layout in a random order. The groups are
    # placed within two cycles of each other, so they share their reads of P as the model does.
    # The predictor is off, and every consumer is timed from P by the bank rule and its read
    # cycle in the window.
    build.program.append(Drain())
    order = rng.sample(range(LANES), LANES)
    layout = [[order[lane] for lane in lanes] for lanes in [[1, 5, 5], [5, 5, 5, 1], [1, 1, 1]]]
    rotation = sum(len(item.ops) for item in build.program if isinstance(item, Group))
    build.begin()
    producer = build.op(dst=20, a=order[0], bank=order[0], latency=rng.randint(2, 6), pc=rng.randrange(512),
                        timing=TIMING_TRANSFER, offset=EARLIEST)
    build.end()
    schedule = Schedule(rotation + 1)
    for lanes in layout:
        build.begin()
        made = [build.op(a=20, lane=lane, pc=rng.randrange(512)) for lane in lanes]
        build.end()
        for op, (_, issue) in zip(made, schedule.place(made, 0)):
            op.timing, op.reference, op.offset = TIMING_BANK, producer, issue
    if schedule.options[2] < 6 or schedule.halves[2] != 1:
        raise ValueError(f"consumer layout {layout} does not reach the last line")


def time_group(made, placed, issued, bound):
    # Later groups are timed from the nearest earlier group with a micro-op that issues before
    # them, so a group that goes later than one a cycle is caught.
    for op, (_, issue) in zip(made, placed):
        reference = None
        for earlier in reversed(issued):
            reference = next(((before, cycle) for before, cycle in earlier if cycle < issue), None)
            if reference:
                break
        if reference:
            op.timing, op.reference, op.offset = TIMING_AFTER, reference[0], issue - reference[1]
        else:
            op.timing, op.offset = TIMING_TRANSFER, EARLIEST + issue - bound
    issued.append([(op, issue) for op, (_, issue) in zip(made, placed)])


def shared_tag(rng):
    # X reads an old register R of bank B on lane L, in a read cycle that older micro-ops on L
    # pushed it to, and Y, on lane M in a group transferred up to four cycles later, reads R on
    # its first line, which is that same read cycle. Between them come groups of fillers, one a
    # cycle, or idle cycles. Fillers read nothing and take only a lane other than M (and L,
    # after X's group). With four fillers on L in a group ahead of X's, X reads on the last
    # read cycle of its search.
    build = Builder(rng)
    build.load_all(spread)
    build.program.append(Reset(4))
    rotation = 0
    layouts = [(0,), (1,), (1, 2), (1, 2, 3), (1, 2, 3, 4), (2,), (3,), (1, 3), (4,)]
    for layout in layouts * 4:
        build.program.append(Drain())
        lane_x, lane_y = rng.sample(range(LANES), 2)
        others = [lane for lane in range(LANES) if lane not in (lane_x, lane_y)]
        register = rng.randrange(LANES)
        spare = rng.choice([arch for arch in range(LANES) if arch != register])
        back = layout[-1]
        groups = []
        if back == 4:
            groups.append((0, [dict(lane=lane_x) for _ in range(4)]))
        start = len(groups)
        x_side = rng.choice("ab")
        x = dict(lane=lane_x, **{x_side: register})
        first = [dict(lane=lane_x) for _ in range(back if back < 4 else 1)] + [x]
        groups.append((start, first))
        for cycle in layout:
            if cycle == 0:
                continue
            if cycle < back:
                groups.append((start + cycle, [dict(lane=lane) for lane in rng.sample(others, rng.randint(1, 4))]))
        y_sources = {rng.choice("ab"): register}
        if rng.random() < 0.5:
            y_sources["b" if "a" in y_sources else "a"] = spare
        y = dict(lane=lane_y, **y_sources)
        if back == 0:
            first.append(y)
        else:
            fillers = [dict(lane=lane) for lane in rng.sample(others, rng.randint(0, 3))]
            fillers.insert(rng.randint(0, len(fillers)), y)
            groups.append((start + back, fillers))

        schedule = Schedule(rotation)
        issued = []
        previous = None
        for bound, specs in groups:
            if previous is not None and bound > previous + 1:
                build.program.append(Idle(bound - previous - 1))
            previous = bound
            build.begin()
            made = [build.op(pc=rng.randrange(512), **spec) for spec in specs]
            build.end()
            time_group(made, schedule.place(made, bound), issued, bound)
        rotation = schedule.rotation
    build.program.append(Drain())
    build.program.append(Check(CHECK_COUNTS))
    build.readout()
    return build.program


def preread(rng):
    # r0..r11 sit in bank 0; r9 and r10 hold p9 and p10 for the deadlock sequence below.
    build = Builder(rng)
    build.reserve([5, 6, 7, 9, 10, 20, 21, 22, 30, 31, 32])
    for arch in range(ARCH_REGS):
        if arch in (9, 10):
            build.load(arch, tag=arch)
        elif arch < 12:
            build.load(arch, bank=0)
        else:
            build.load(arch, bank=1 + arch % 5)
    bank0 = [arch for arch in range(12) if arch not in (5, 9, 10)]
    scratch = list(range(12, 24))
    pc = 0

    def take_pc():
        nonlocal pc
        pc += 1
        return pc

    # Pre-read in each readiness order, with a consumer of the pre-read micro-op.
    orders = ["old", "a_first", "b_first", "a_produced_first", "b_produced_first", "same_tag"] * 3
    rng.shuffle(orders)
    for order in orders:
        x_dst = rng.choice(scratch)
        x_bank = rng.randrange(LANES)
        y_lane_banks = [bank for bank in range(LANES) if bank != x_bank]
        if order == "old":
            a, b = rng.sample(bank0, 2)
        elif order in ("a_first", "b_first"):
            produced = rng.choice(bank0)
            old = rng.choice([arch for arch in bank0 if arch != produced])
            build.group([dict(dst=produced, a=rng.choice(scratch), bank=0, latency=rng.choice([3, 6, 10]),
                              pc=take_pc())])
            a, b = (old, produced) if order == "a_first" else (produced, old)
        elif order in ("a_produced_first", "b_produced_first"):
            first, second = rng.sample(bank0, 2)
            build.group([dict(dst=first, a=rng.choice(scratch), bank=0, latency=1, pc=take_pc())])
            build.program.append(Idle(12))
            build.group([dict(dst=second, a=rng.choice(scratch), bank=0, latency=rng.choice([4, 8]),
                              pc=take_pc())])
            a, b = (first, second) if order == "a_produced_first" else (second, first)
        else:
            a = b = rng.choice(bank0)
        build.group([dict(dst=x_dst, a=a, b=b, bank=x_bank, latency=rng.choice([1, 2, 3]), pc=take_pc())])
        y_dst = rng.choice([arch for arch in scratch if arch != x_dst])
        build.group([dict(dst=y_dst, a=x_dst, b=rng.choice(range(24, ARCH_REGS)),
                          bank=rng.choice(y_lane_banks), latency=1, pc=take_pc())])
        build.program.append(Drain())
    build.program.append(Check(CHECK_NO_REPLAY))

    # V writes p5 late; W (p20 <- p5, p9) and X (p30 <- p10, p20) both need a pre-read on lane 0.
    sequences = [(5, 20, 30, 40, True), (6, 21, 31, 90, False), (7, 22, 32, 160, True)]
    for v_tag, w_tag, x_tag, delay, same_group in sequences:
        v = dict(dst=5, a=rng.choice(range(24, ARCH_REGS)), tag=v_tag, latency=4, delay=delay, pc=400)
        w = dict(dst=20, a=5, b=9, tag=w_tag, latency=1, pc=401)
        x = dict(dst=30, a=10, b=20, tag=x_tag, latency=1, pc=402)
        if same_group:
            build.group([v, w, x])
        else:
            build.group([v])
            build.group([w, x])
        build.group([dict(dst=rng.choice(scratch), a=30, b=20, bank=rng.randrange(1, LANES), pc=403)])
        build.program.append(Drain())
    build.readout()
    return build.program


def deadlock(rng):
    # A late or long-latency producer holds a window full of its consumers, and the next
    # lines need more entries than are free.
    build = Builder(rng)
    build.load_all(spread)
    cold = list(range(8))
    consumers_set = list(range(16, ARCH_REGS))
    fresh = list(range(8, 15))
    pc = 0
    for consumers, latency, delay in [(16, 15, 0), (12, 4, 120), (16, 4, 200), (20, 15, 60)]:
        producer = 15
        build.group([dict(dst=producer, a=rng.choice(cold), latency=latency, delay=delay, pc=pc)])
        pc += 1
        targets = rng.sample(consumers_set, len(consumers_set))
        made = []
        for first in range(0, consumers, 4):
            specs = []
            for slot in range(min(4, consumers - first)):
                dst = targets[(first + slot) % len(targets)]
                specs.append(dict(dst=dst, a=producer if slot % 2 == 0 else rng.choice(cold),
                                  b=producer if slot % 2 == 1 else None,
                                  bank=(first + slot) % LANES, latency=1, pc=pc))
                pc += 1
                made.append(dst)
            build.group(specs)
        for _ in range(4):
            banks = rng.sample(range(LANES), 4)
            build.group([dict(dst=rng.choice(fresh), a=rng.choice(cold), b=rng.choice(cold),
                              bank=banks[slot], latency=1, pc=pc + slot) for slot in range(4)])
            pc += 4
        build.group([dict(dst=rng.choice(fresh), a=made[slot], b=made[-1 - slot],
                          bank=slot, latency=2, pc=pc + slot) for slot in range(4)])
        pc += 4
        build.program.append(Drain())
    build.program.append(Config(CONFIG_NO_PREDICTOR))
    for count in range(9, 16):
        for delay in (18, 19, 20):
            wake_in_eviction(build, count, delay)
    build.program.append(Config(CONFIG_RESET))
    build.readout()
    return build.program


def wake_in_eviction(build, count, delay):
    # Q (r20) writes back late. The window takes count consumers of Q on lanes 0 to 4, three
    # lines of them at most, and then W on lane 5, which also reads R (r21) and so comes a line
    # later and lands in window entry count. The consumers after W also read S (r22), so their
    # line comes after W's and does not fit. Sixteen refused cycles later W, the youngest waiting
    # entry, is evicted. The delays put Q's writeback around that cycle, so W may be woken and
    # evicted at once, and must still issue exactly once.
    build.program.append(Drain())
    build.group([dict(dst=20, a=0, bank=0, latency=1, delay=delay, pc=1),
                 dict(dst=21, a=1, bank=1, latency=4, pc=2),
                 dict(dst=22, a=2, bank=2, latency=5, pc=2)])
    lanes = list(range(5)) * 3
    for first in range(0, count, 4):
        build.group([dict(a=20, lane=lane, pc=3) for lane in lanes[first:min(first + 4, count)]])
    build.group([dict(a=20, b=21, lane=5, pc=4)])
    later = lanes[:17 - count]
    for first in range(0, len(later), 4):
        build.group([dict(a=20, b=22, lane=lane, pc=5) for lane in later[first:first + 4]])


def evict_wake(rng):
    # Two sweeps of wake_during_eviction, each closed by a check that reads the counters. C is
    # the oldest entry first, then the youngest when it wakes, with 0, 3 or 6 younger entries
    # evicted ahead of it.
    build = Builder(rng)
    build.load_all(spread)
    build.program.append(Config(CONFIG_NO_PREDICTOR))
    for turn in (-2, -1, 0, 1, 3, 5, 7, 8, 9, 11):
        wake_during_eviction(build, rng, turn, None)
    build.program.append(Drain())
    build.program.append(Check(CHECK_NO_REPLAY))
    for younger in (0, 3, 6):
        for turn in range(younger - 2, younger + 1):
            wake_during_eviction(build, rng, turn, younger)
    build.program.append(Drain())
    build.program.append(Check(CHECK_NO_REPLAY))
    build.program.append(Config(CONFIG_RESET))
    build.readout()
    return build.program


# The line after the window's sixteen entries is refused from 20 cycles after the producers'
# transfer, so the window evicts from cycle 36 on, one entry a cycle, eight in all.
EVICT_WAKE_FIRST = 36
EVICT_WAKE_BLOCKER_DELAY = 60


def wake_during_eviction(build, rng, turn, younger):
    # B (r20) writes back 60 cycles late and holds every entry but C, which reads P (r21) on
    # lane 5 and no other source. P writes back in W, so that C wakes in W + 1, turn cycles
    # after the first eviction, and C must issue in W + 5. With younger None, C is the oldest
    # entry. Otherwise P's latency of 5 puts C on a later line than the other readers of B,
    # and T (r23) puts younger readers of B after it, so that C is the youngest waiting entry
    # once they are evicted. Readers of B and S (r22) then form a line of eight that does not
    # fit.
    latency = 1 if younger is None else 5
    delay = EVICT_WAKE_FIRST + turn - latency - EARLIEST - 1
    build.program.append(Drain())
    build.begin()
    build.op(dst=20, a=0, bank=0, latency=1, delay=EVICT_WAKE_BLOCKER_DELAY, pc=rng.randrange(512),
             timing=TIMING_TRANSFER, offset=EARLIEST)
    producer = build.op(dst=21, a=1, bank=1, latency=latency, delay=delay, pc=rng.randrange(512),
                        timing=TIMING_TRANSFER, offset=EARLIEST)
    build.op(dst=22, a=2, bank=2, latency=8, pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
    build.op(dst=23, a=3, bank=3, latency=6, pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
    build.end()
    older = 15 - (younger or 0)
    specs = [dict(a=20, lane=index % LANES) for index in range(older)]
    consumer = dict(a=21, lane=5, timing=TIMING_WRITEBACK, reference=producer, offset=5)
    specs.insert(0 if younger is None else older, consumer)
    specs += [dict(a=20, b=23, lane=index % 5) for index in range(younger or 0)]
    specs += [dict(a=20, b=22, lane=index % 5) for index in range(8)]
    for first in range(0, len(specs), 4):
        build.group([dict(pc=rng.randrange(512), **spec) for spec in specs[first:first + 4]])


def lane_pack(rng):
    # Eight independent micro-ops on lanes 0..2 fill one line's worth of groups, and their
    # consumers on lanes 3..5 follow. Results arrive on time and never meet on a lane.
    build = Builder(rng)
    build.load_all(spread)
    cold = [0, 1, 2]
    producers = list(range(8, 16))
    consumers = list(range(16, 24))
    lanes = [0, 1, 2, 0, 1, 2, 0, 1]
    for repeat in range(16):
        for half in range(2):
            build.group([dict(dst=producers[4 * half + slot], a=cold[(4 * half + slot) % 3],
                              bank=lanes[4 * half + slot], latency=1, pc=4 * half + slot)
                         for slot in range(4)])
        order = rng.sample(producers, 8)
        consumer_banks = [3, 4, 5, 3, 4, 5, 3, 4]
        for half in range(2):
            build.group([dict(dst=consumers[4 * half + slot], a=order[2 * (4 * half + slot) % 8],
                              b=order[(2 * (4 * half + slot) + 1) % 8],
                              bank=consumer_banks[4 * half + slot], latency=1, pc=8 + 4 * half + slot)
                         for slot in range(4)])
        build.program.append(Drain())
    build.program.append(Check(CHECK_COUNTS))
    read_cycle_claims(build, rng)
    build.readout()
    build.program.append(Check(CHECK_NO_REPLAY))
    return build.program


def read_cycle_claims(build, rng):
    # Cases where a claim of a read cycle must hold in the window as the allocator made it.
    # r0..r5 sit one in each bank, and r24..r29 are a second register in each bank.
    old = {build.bank(arch): arch for arch in range(6)}
    second = {build.bank(arch): arch for arch in range(24, 30)}
    producers = list(range(8, 16))
    scratch = list(range(16, 24))
    counters = iter(range(256, 512))

    # producers take the registers in turn, so two in flight never share one
    def producer(lane, latency):
        producers.append(producers.pop(0))
        return build.op(dst=producers[0], bank=lane, latency=latency, pc=rng.randrange(512),
                        timing=TIMING_TRANSFER, offset=EARLIEST)

    def filler_group(lanes):
        build.group([dict(lane=lane, pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
                     for lane in lanes])

    build.program.append(Config(CONFIG_NO_PREDICTOR))
    for _ in range(3):
        # Late read for a port: A and B read their producers from the banks in one read cycle,
        # and B reads another register of the bank that A reads. B reads one cycle later, and
        # must not be selected before then.
        build.program.append(Drain())
        lane_p1, lane_p2, lane_a, lane_b, bank = rng.sample(range(LANES), 5)
        build.begin()
        p1 = producer(lane_p1, 6)
        p2 = producer(lane_p2, 6)
        build.end()
        build.begin()
        first = build.op(a=p1.dst_arch, b=old[bank], lane=lane_a, pc=rng.randrange(512),
                         timing=TIMING_BANK, reference=p1)
        build.end()
        build.begin()
        build.op(a=p2.dst_arch, b=second[bank], lane=lane_b, pc=rng.randrange(512),
                 timing=TIMING_AFTER, reference=first, offset=1)
        build.end()

    build.program.append(Drain())
    build.program.append(Config(CONFIG_RESET))
    build.program.append(Check(CHECK_COUNTS))

    for _ in range(3):
        # Pre-read on time: X reads an old register and the result of P, both in P's bank, and
        # its first line comes two lines after P's use line, where P's result is not yet in the
        # bank. Hinted bypass, P's result would need the use line itself, so X pre-reads, and
        # its line must come no earlier than the use line + 3, with its issue pass on the lane
        # one line later. Z, on X's lane three lines after X's first line, the line after that
        # issue pass, then keeps its own first line.
        build.program.append(Drain())
        lane_p, lane_x, spare_a, spare_b = rng.sample(range(LANES), 4)
        latency = rng.randint(2, 6)
        build.begin()
        p = producer(lane_p, latency)
        build.end()
        for _ in range(latency + 3):
            filler_group([spare_a, spare_b])
        build.begin()
        build.op(dst=rng.choice(scratch), a=old[lane_p], b=p.dst_arch, lane=lane_x, bank=lane_x,
                 pc=next(counters) ^ 1, timing=TIMING_BANK, reference=p, offset=1)
        build.end()
        filler_group([spare_a, spare_b])
        filler_group([spare_a, spare_b])
        build.begin()
        build.op(a=old[lane_x], lane=lane_x, pc=rng.randrange(512), timing=TIMING_TRANSFER, offset=EARLIEST)
        build.end()

    for _ in range(3):
        # Shared tag across groups: A and B, in consecutive groups, consume producers with one
        # use line and both read the same old register. They share its read and both take the
        # bypass.
        build.program.append(Drain())
        lane_p1, lane_p2, lane_a, lane_b, bank = rng.sample(range(LANES), 5)
        latency = rng.randint(4, 10)
        build.begin()
        p1 = producer(lane_p1, latency)
        p2 = producer(lane_p2, latency)
        build.end()
        for lane, source in ((lane_a, p1), (lane_b, p2)):
            build.begin()
            build.op(a=source.dst_arch, b=old[bank], lane=lane, pc=next(counters) ^ 0,
                     timing=TIMING_BYPASS, reference=source)
            build.end()

    for _ in range(3):
        # Two pre-reads on one lane in one group: the first takes the lane in the read cycle
        # after its line, so the second is placed two lines on, where its lane is free again.
        build.program.append(Drain())
        lane, other = rng.sample(range(LANES), 2)
        bank_a, bank_b = rng.sample(range(LANES), 2)
        build.begin()
        build.op(a=old[bank_a], b=second[bank_a], lane=lane, pc=rng.randrange(512), timing=TIMING_TRANSFER,
                 offset=EARLIEST + 1)
        build.op(a=old[bank_b], b=second[bank_b], lane=lane, pc=rng.randrange(512), timing=TIMING_TRANSFER,
                 offset=EARLIEST + 3)
        build.end()
    build.program.append(Drain())
    build.program.append(Check(CHECK_COUNTS))


def predictor_pairs(build, rng, counters, producers, spare=None):
    # A producer without sources whose result comes twelve cycles late, and in the same group
    # its consumer with a predictor entry of its own. Hinted bypass, the consumer misses once
    # and is replayed. Read from its bank, it waits. Either way it issues five cycles after
    # the writeback. Pairs go out three cycles apart, so no two outcomes share a cycle. A
    # producer has no outcome, so the entry of its own PC hash (from spare, eight rows behind
    # its consumer's) must stay as it was.
    for index, counter in enumerate(counters):
        if index == len(counters) // 2:
            # one micro-op alone, so the consumers take the other half of the reorder indices
            build.group([dict(lane=rng.randrange(LANES), pc=rng.randrange(512))])
        consumer_lane = index % LANES
        producer_lane = rng.choice([lane for lane in range(LANES) if lane != consumer_lane])
        side = (index // LANES) % 2
        build.begin()
        producer = build.op(dst=rng.choice(producers), bank=producer_lane, latency=1, delay=12,
                            pc=spare[(index - 8) % len(spare)] if spare else rng.randrange(512))
        source = dict(a=producer.dst_arch) if side == 0 else dict(b=producer.dst_arch)
        build.op(lane=consumer_lane, pc=counter ^ side, timing=TIMING_WRITEBACK, reference=producer,
                 offset=5, **source)
        build.end()
        build.program.append(Idle(2))
    build.program.append(Drain())


def predictor_counters(rng, offset):
    # One entry in each row of four, at every position in turn.
    return [4 * row + (3 * row + row // 8 + offset) % 4 for row in range(128)]


def predictor(rng):
    # Training: every entry misses once and then says bank. With pred_enable off, entries
    # that were never trained hint nothing either, and with it on again they are still fresh.
    build = Builder(rng)
    build.load_all(spread)
    producers = list(range(6, ARCH_REGS))
    trained = predictor_counters(rng, 0)
    fresh = predictor_counters(rng, 2)
    predictor_pairs(build, rng, trained, producers, fresh)
    build.program.append(Check(CHECK_COUNTS, replays=len(trained)))
    predictor_pairs(build, rng, trained, producers, fresh)
    build.program.append(Check(CHECK_COUNTS))
    build.program.append(Config(CONFIG_NO_PREDICTOR))
    predictor_pairs(build, rng, fresh, producers, fresh)
    build.program.append(Check(CHECK_COUNTS))
    build.program.append(Config(CONFIG_RESET))
    predictor_pairs(build, rng, fresh, producers, trained)
    build.program.append(Check(CHECK_COUNTS, replays=len(fresh)))
    build.program.append(Reset(4))
    return build.program


def predictor_reset(rng):
    # A core reset returns every trained entry to weakly bypass. Two rounds of training come
    # first, because two misses bring an entry to bank from any state.
    build = Builder(rng)
    build.load_all(spread)
    producers = list(range(6, ARCH_REGS))
    trained = predictor_counters(rng, 1)
    predictor_pairs(build, rng, trained, producers)
    build.program.append(Check(CHECK_COUNTS, replays=len(trained)))
    predictor_pairs(build, rng, trained, producers)
    build.program.append(Check(CHECK_COUNTS))
    build.program.append(Reset(4))
    predictor_pairs(build, rng, trained, producers)
    build.program.append(Check(CHECK_COUNTS, replays=len(trained)))
    return build.program


CASES = {
    "hold_drain": hold_drain,
    "producer_distance": producer_distance,
    "same_base": same_base,
    "preread": preread,
    "deadlock": deadlock,
    "lane_pack": lane_pack,
    "shared_tag": shared_tag,
    "predictor": predictor,
    "predictor_reset": predictor_reset,
    "evict_wake": evict_wake,
}


def case_text(name, seed):
    rng = random.Random(f"{seed}:{name}")
    program = CASES[name](rng)
    outcome = Model().run(program)
    words = encode(program, outcome)
    lines = [f"// Generated by model/gen_cases.py --seed {seed}; edit the generator, not this file."]
    lines += [f"{word:064x}" for word in words]
    return "\n".join(lines) + "\n", len(words), len(outcome.operands)


def main():
    parser = argparse.ArgumentParser(description="Write the directed test programs for the testbench.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with a fresh generation instead of writing them")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    stale = []
    for name in args.cases:
        text, records, micro_ops = case_text(name, args.seed)
        path = args.out / f"{name}.hex"
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
            continue
        path.write_text(text)
        print(f"{path}: {records} records, {micro_ops} micro-ops")
    if stale:
        print("out of date with the generator: " + ", ".join(stale))
        sys.exit(1)
    if args.check:
        print(f"{len(args.cases)} cases match the generator")


if __name__ == "__main__":
    main()
