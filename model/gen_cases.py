#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tonsberg_model import (  # noqa: E402
    ARCH_REGS, BANK_SIZE, CHECK_NO_REPLAY, LANES, MARK_WINDOW_END, MARK_WINDOW_START,
    Check, Drain, Group, Idle, Load, Mark, MicroOp, Model, bank_of, encode)

DEFAULT_SEED = 20261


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

    def op(self, dst=None, a=None, b=None, bank=None, tag=None, lane=None, latency=1, delay=0, pc=0):
        op = MicroOp(latency=latency, extra_delay=delay, pc_hash=pc & 511)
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

    def group(self, specs):
        self.begin()
        for spec in specs:
            self.op(**spec)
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
    # Producers write r16..r31 and fillers r8..r15; fillers read only r0..r7, which stay old.
    build = Builder(rng)
    build.load_all(spread)
    cold = list(range(8))
    filler_targets = list(range(8, 16))
    producer_targets = list(range(16, ARCH_REGS))
    pc = 0

    def filler(count, avoid_lanes=()):
        nonlocal pc
        banks = [bank for bank in range(LANES) if bank not in avoid_lanes]
        specs = []
        for _ in range(count):
            specs.append(dict(dst=rng.choice(filler_targets), a=rng.choice(cold),
                              b=rng.choice(cold) if rng.random() < 0.5 else None,
                              bank=rng.choice(banks), latency=rng.randint(1, 4), pc=pc))
            pc += 1
        return specs

    distances = [1, 2, 3, 4] * 7
    rng.shuffle(distances)
    for distance in distances:
        producer = rng.choice(producer_targets)
        latency = rng.choice([1, 2, 3, 4, 6, 8, 12, 15])
        specs = filler(3)
        position = rng.randrange(4)
        specs.insert(position, dict(dst=producer, a=rng.choice(cold + producer_targets),
                                    b=rng.choice(cold), latency=latency, pc=pc))
        pc += 1
        build.group(specs)
        for _ in range(distance - 1):
            build.group(filler(4))
        specs = filler(3)
        consumer = rng.choice([arch for arch in producer_targets if arch != producer])
        second = rng.choice(cold + producer_targets)
        if rng.random() < 0.5:
            consumer_spec = dict(dst=consumer, a=producer, b=second, latency=rng.randint(1, 4), pc=pc)
        else:
            consumer_spec = dict(dst=consumer, a=second, b=producer, latency=rng.randint(1, 4), pc=pc)
        pc += 1
        specs.insert(rng.randrange(4), consumer_spec)
        build.group(specs)
        if rng.random() < 0.25:
            build.program.append(Idle(rng.randint(1, 6)))
    build.readout()
    return build.program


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
        build.group(specs)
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
    build.readout()
    return build.program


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
    build.readout()
    build.program.append(Check(CHECK_NO_REPLAY))
    return build.program


CASES = {
    "hold_drain": hold_drain,
    "producer_distance": producer_distance,
    "same_base": same_base,
    "preread": preread,
    "deadlock": deadlock,
    "lane_pack": lane_pack,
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
