from dataclasses import dataclass, field

# SIZES
LANES = 6
BANK_SIZE = 64
TAGS = LANES * BANK_SIZE
ARCH_REGS = 32
GROUP = 4
MASK64 = (1 << 64) - 1

# RESULT FUNCTION
# The testbench's lanes compute the same function, so it must change together with them.
SEQ_FACTOR = 0x9E3779B97F4A7C15
B_FACTOR = 0xBF58476D1CE4E5B9


def lane_result(seq, a, b):
    """Result of micro-op number seq with operands a and b (0 for an unused source)."""
    x = (a + ((seq + 1) * SEQ_FACTOR)) & MASK64
    x = ((x << 23) | (x >> 41)) & MASK64
    x ^= (b * B_FACTOR) & MASK64
    x ^= x >> 31
    return x


def bank_of(tag):
    return tag // BANK_SIZE


# PROGRAM ITEMS
@dataclass
class MicroOp:
    dst_arch: int = 0
    dst_tag: int = 0
    dst_used: bool = False
    src_a_arch: int = 0
    src_a_tag: int = 0
    src_a_used: bool = False
    src_b_arch: int = 0
    src_b_tag: int = 0
    src_b_used: bool = False
    lane: int = 0
    latency: int = 1
    pc_hash: int = 0
    extra_delay: int = 0   # cycles the testbench's lane adds to this result
    timing: int = 0        # TIMING_* kind of the issue cycle the testbench expects
    reference: object = None
    offset: int = 0
    index: int = -1        # position in the micro-op stream, set by Model.run


@dataclass
class Load:
    tag: int
    value: int
    arch: int = 0


@dataclass
class Group:
    ops: list = field(default_factory=list)


@dataclass
class Idle:
    cycles: int


@dataclass
class Drain:
    pass


@dataclass
class Check:
    kind: int
    replays: int = 0
    conflicts: int = 0


@dataclass
class Mark:
    kind: int


@dataclass
class Config:
    word: int


@dataclass
class Reset:
    cycles: int


# CHECK KINDS
# CHECK_COUNTS gives the exact bypass replays and port conflicts since the previous check.
CHECK_NO_REPLAY = 1
CHECK_COUNTS = 2

# TIMING KINDS
# How the testbench derives the issue cycle of a micro-op (interface specification, Schedule).
TIMING_NONE = 0
TIMING_TRANSFER = 1    # own transfer cycle + offset
TIMING_AFTER = 2       # issue of the reference + offset
TIMING_BYPASS = 3      # consumer of the reference, hinted bypass where it can be
TIMING_BANK = 4        # consumer of the reference that reads its bank
TIMING_WRITEBACK = 5   # writeback of the reference + offset

# MARK KINDS
MARK_WINDOW_START = 1
MARK_WINDOW_END = 2


class RenameError(Exception):
    pass


@dataclass
class Outcome:
    operands: list        # (opd_a, opd_b) per micro-op in stream order, 0 where unused
    registers: dict       # architectural register -> final value
    tag_values: dict      # physical register -> final value


class Model:
    """Walks a program and gives every micro-op's operands and the final register values.

    It also holds the stream to the rename rules of the specification that can be
    judged without timing, and raises RenameError on the first one broken.
    """

    def __init__(self):
        self.values = {}      # physical register -> value
        self.mapping = {}     # architectural register -> physical register
        self.seq = 0

    def load(self, item):
        if not 0 <= item.tag < TAGS:
            raise RenameError(f"load of tag {item.tag} out of range")
        if item.tag in self.mapping.values() and self.mapping.get(item.arch) != item.tag:
            raise RenameError(f"load of tag {item.tag} that another register maps")
        self.values[item.tag] = item.value & MASK64
        self.mapping[item.arch] = item.tag

    def _source(self, arch, tag, used, name):
        if not used:
            return 0
        if self.mapping.get(arch) != tag:
            raise RenameError(f"micro-op {self.seq}: source {name} tag {tag} is not the mapping of r{arch}")
        if tag not in self.values:
            raise RenameError(f"micro-op {self.seq}: source {name} tag {tag} was never written")
        return self.values[tag]

    def group(self, item):
        ops = item.ops
        if not 1 <= len(ops) <= GROUP:
            raise RenameError(f"group of {len(ops)} micro-ops")
        written_here = set()
        released_here = set()
        operands = []
        for op in ops:
            if not 0 <= op.lane < LANES:
                raise RenameError(f"micro-op {self.seq}: lane {op.lane}")
            if not 1 <= op.latency <= 15:
                raise RenameError(f"micro-op {self.seq}: latency {op.latency}")
            if not 0 <= op.extra_delay <= 255:
                raise RenameError(f"micro-op {self.seq}: extra delay {op.extra_delay}")
            a = self._source(op.src_a_arch, op.src_a_tag, op.src_a_used, "A")
            b = self._source(op.src_b_arch, op.src_b_tag, op.src_b_used, "B")
            operands.append((a, b))
            if op.dst_used:
                tag = op.dst_tag
                if not 0 <= tag < TAGS:
                    raise RenameError(f"micro-op {self.seq}: destination tag {tag}")
                if op.lane != bank_of(tag):
                    raise RenameError(f"micro-op {self.seq}: lane {op.lane} does not own tag {tag}")
                if tag in self.mapping.values() or tag in written_here or tag in released_here:
                    raise RenameError(f"micro-op {self.seq}: destination tag {tag} is still in use")
                previous = self.mapping.get(op.dst_arch)
                if previous is not None:
                    released_here.add(previous)
                self.mapping[op.dst_arch] = tag
                self.values[tag] = lane_result(self.seq, a, b)
                written_here.add(tag)
            self.seq += 1
        return operands

    def run(self, program):
        operands = []
        for item in program:
            if isinstance(item, Load):
                self.load(item)
            elif isinstance(item, Group):
                for position, op in enumerate(item.ops):
                    op.index = self.seq + position
                operands.extend(self.group(item))
        registers = {arch: self.values[tag] for arch, tag in self.mapping.items()}
        return Outcome(operands, registers, dict(self.values))


# FILE FORMAT
# One 256-bit record a line for $readmemh. Field positions are shared with the testbench.
KIND_END, KIND_LOAD, KIND_UOP, KIND_IDLE, KIND_DRAIN, KIND_CHECK, KIND_MARK, KIND_CONFIG, KIND_RESET = range(9)

FIELDS = {
    "kind": (252, 4),
    "last": (251, 1),
    "src_a_arch": (245, 5),
    "src_a_tag": (236, 9),
    "src_a_used": (235, 1),
    "src_b_arch": (230, 5),
    "src_b_tag": (221, 9),
    "src_b_used": (220, 1),
    "dst_arch": (215, 5),
    "dst_tag": (206, 9),
    "dst_used": (205, 1),
    "lane": (202, 3),
    "latency": (198, 4),
    "pc_hash": (189, 9),
    "extra_delay": (181, 8),
    "timing": (178, 3),
    "reference": (170, 8),
    "offset": (162, 8),
    "expect_a": (64, 64),
    "expect_b": (0, 64),
    "argument": (0, 16),
    "replays": (16, 16),
    "conflicts": (32, 16),
    "value": (0, 64),
}


def pack(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        if not 0 <= int(value) < (1 << width):
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word |= int(value) << low
    return word


def encode(program, outcome):
    """Records of a program, with the expected operands from outcome."""
    words = []
    expected = iter(outcome.operands)
    for item in program:
        if isinstance(item, Load):
            words.append(pack(kind=KIND_LOAD, dst_arch=item.arch, dst_tag=item.tag, value=item.value))
        elif isinstance(item, Group):
            for index, op in enumerate(item.ops):
                a, b = next(expected)
                distance = 0
                if op.timing in (TIMING_AFTER, TIMING_BYPASS, TIMING_BANK, TIMING_WRITEBACK):
                    distance = op.index - op.reference.index
                    if not 0 < distance < 256:
                        raise ValueError(f"micro-op {op.index}: reference {distance} micro-ops back")
                words.append(pack(
                    kind=KIND_UOP, last=int(index == len(item.ops) - 1),
                    src_a_arch=op.src_a_arch, src_a_tag=op.src_a_tag, src_a_used=int(op.src_a_used),
                    src_b_arch=op.src_b_arch, src_b_tag=op.src_b_tag, src_b_used=int(op.src_b_used),
                    dst_arch=op.dst_arch, dst_tag=op.dst_tag, dst_used=int(op.dst_used),
                    lane=op.lane, latency=op.latency, pc_hash=op.pc_hash,
                    extra_delay=op.extra_delay, timing=op.timing, reference=distance, offset=op.offset,
                    expect_a=a, expect_b=b))
        elif isinstance(item, Idle):
            words.append(pack(kind=KIND_IDLE, argument=item.cycles))
        elif isinstance(item, Drain):
            words.append(pack(kind=KIND_DRAIN))
        elif isinstance(item, Check):
            words.append(pack(kind=KIND_CHECK, argument=item.kind, replays=item.replays,
                              conflicts=item.conflicts))
        elif isinstance(item, Mark):
            words.append(pack(kind=KIND_MARK, argument=item.kind))
        elif isinstance(item, Config):
            words.append(pack(kind=KIND_CONFIG, argument=item.word))
        elif isinstance(item, Reset):
            words.append(pack(kind=KIND_RESET, argument=item.cycles))
        else:
            raise TypeError(item)
    words.append(pack(kind=KIND_END))
    return words


def decode(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}
