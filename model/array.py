"""Offload array"""

from dataclasses import dataclass, field

PLANE_BITS = 512
CONTEXT_WORDS = 16
CELL_BITS = 30
SHARED_BITS = 32
MIN_CELLS = 8
MAX_CELLS = 16
PHASES = 6
PORTS = 4

# Instructions
NOP, MOV, ADD, SUB, AND, OR, XOR, CMP, MASK, SHL, SHR, SEL, OUT, OUTEQ, SELLT = range(15)
OP_NAMES = ["NOP", "MOV", "ADD", "SUB", "AND", "OR", "XOR", "CMP",
            "MASK", "SHL", "SHR", "SEL", "OUT", "OUTEQ", "SELLT", "NOP15"]

# Operand selects
A_R0, A_R1, A_R2, A_R3, A_LEFT, A_RIGHT, A_D, A_IMM = range(8)
B_IMM, B_D, B_R0, B_R1 = range(4)

# Windows
WIN_NEVER, WIN_0, WIN_1, WIN_ALWAYS = range(4)


@dataclass(frozen=True)
class Cell:
    op: int = NOP
    a: int = A_R0
    b: int = B_IMM
    dst: int = 0
    win: int = WIN_ALWAYS
    last: bool = False
    imm: int = 0

    def encode(self):
        return ((self.imm & 0xFFFF) << 14 | (self.last & 1) << 13 | (self.win & 3) << 11
                | (self.dst & 3) << 9 | (self.b & 3) << 7 | (self.a & 7) << 4 | (self.op & 0xF))


def decode_cell(bits):
    return Cell(
        op=bits & 0xF,
        a=bits >> 4 & 7,
        b=bits >> 7 & 3,
        dst=bits >> 9 & 3,
        win=bits >> 11 & 3,
        last=bool(bits >> 13 & 1),
        imm=bits >> 14 & 0xFFFF,
    )


@dataclass(frozen=True)
class Plane:
    w0_first: int = 0
    w0_last: int = 0
    w1_first: int = 0
    w1_last: int = 0
    cells: tuple = field(default_factory=tuple)

    def encode(self):
        if len(self.cells) > MAX_CELLS:
            raise ValueError("too many cells for a plane")
        value = (self.w1_last << 24 | self.w1_first << 16
                 | self.w0_last << 8 | self.w0_first)
        for index, cell in enumerate(self.cells):
            value |= cell.encode() << (SHARED_BITS + CELL_BITS * index)
        return value

    def words(self):
        return plane_to_words(self.encode())


def decode_plane(value, cells):
    return Plane(
        w0_first=value & 0xFF,
        w0_last=value >> 8 & 0xFF,
        w1_first=value >> 16 & 0xFF,
        w1_last=value >> 24 & 0xFF,
        cells=tuple(decode_cell(value >> (SHARED_BITS + CELL_BITS * c) & (1 << CELL_BITS) - 1)
                    for c in range(cells)),
    )


def plane_to_words(value):
    return [value >> (32 * w) & 0xFFFFFFFF for w in range(CONTEXT_WORDS)]


def words_to_plane(words):
    return sum((word & 0xFFFFFFFF) << (32 * w) for w, word in enumerate(words))


def window_open(plane, win, index):
    index = min(index, 255)
    if win == WIN_0:
        return plane.w0_first <= index <= plane.w0_last
    if win == WIN_1:
        return plane.w1_first <= index <= plane.w1_last
    return win == WIN_ALWAYS


class Bank:
    """Registers and flags of one port in every cell."""

    def __init__(self, cells):
        self.regs = [[0] * 4 for _ in range(cells)]
        self.eq = [False] * cells
        self.lt = [False] * cells


class OffloadArray:
    def __init__(self, cells=8):
        if not MIN_CELLS <= cells <= MAX_CELLS:
            raise ValueError(f"ARRAY_CELLS must be {MIN_CELLS} to {MAX_CELLS}")
        self.cells = cells
        self.planes = [decode_plane(0, cells) for _ in range(PORTS)]
        self.banks = [Bank(cells) for _ in range(PORTS)]

    def reload(self, port, plane_value):
        self.planes[port] = decode_plane(plane_value, self.cells)
        self.banks[port] = Bank(self.cells)

    def step(self, port, phase, index, d, out):
        plane = self.planes[port]
        bank = self.banks[port]
        cells = self.cells
        writes = []
        flags = []
        out_writer = None

        # Read every operand before any write
        for c, cell in enumerate(plane.cells):
            if not window_open(plane, cell.win, index):
                continue
            if cell.last and phase != PHASES - 1:
                continue

            own = bank.regs[c]
            left = (c - 1) % cells
            a = (own[0], own[1], own[2], own[3],
                 bank.regs[left][0], bank.regs[(c + 1) % cells][0],
                 d, cell.imm)[cell.a]
            b = (cell.imm, d, own[0], own[1])[cell.b]
            op = cell.op

            if op == MOV:
                writes.append((c, cell.dst, a))
            elif op == ADD:
                writes.append((c, cell.dst, (a + b) & 0xFFFF))
            elif op == SUB:
                writes.append((c, cell.dst, (a - b) & 0xFFFF))
            elif op == AND:
                writes.append((c, cell.dst, a & b))
            elif op == OR:
                writes.append((c, cell.dst, a | b))
            elif op == XOR:
                writes.append((c, cell.dst, a ^ b))
            elif op == CMP:
                flags.append((c, a == b, a < b))
            elif op == MASK:
                writes.append((c, cell.dst, a & ~b & 0xFFFF))
            elif op == SHL:
                writes.append((c, cell.dst, (a << (b & 0xF)) & 0xFFFF))
            elif op == SHR:
                writes.append((c, cell.dst, a >> (b & 0xF)))
            elif op == SEL:
                writes.append((c, cell.dst, a if bank.eq[left] else b))
            elif op == SELLT:
                writes.append((c, cell.dst, a if bank.lt[left] else b))
            elif op == OUT or (op == OUTEQ and bank.eq[left]):
                if out_writer is None:
                    out_writer = a

        # Write every result at the end of the step
        for c, dst, value in writes:
            bank.regs[c][dst] = value
        for c, eq, lt in flags:
            bank.eq[c] = eq
            bank.lt[c] = lt
        return out if out_writer is None else out_writer

    def halfword(self, port, index, d):
        out = d
        for phase in range(PHASES):
            out = self.step(port, phase, index, d, out)
        return out

    def run(self, port, halfwords, in_slot):
        return [self.halfword(port, index, d) if in_slot(index) else d
                for index, d in enumerate(halfwords)]
