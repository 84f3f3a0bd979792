"""Testbench case generator"""

import argparse
import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from . import ptp
from .array import (ADD, AND, CMP, MASK, MOV, NOP, OR, OUT, OUTEQ, SEL, SELLT, SHL, SHR, SUB, XOR,
                    A_D, A_IMM, A_LEFT, A_R0, A_R1, A_R2, A_R3, A_RIGHT, B_D, B_IMM, B_R0, B_R1,
                    WIN_0, WIN_1, WIN_ALWAYS, WIN_NEVER, Cell, Plane, decode_cell, plane_to_words)
from .casefile import CaseFrame, CaseWriter
from .chip import Chip, cls_address, ctx_address, default_fwd_address, forward_word, fwd_address
from .classifier import Entry
from .crc import append_fcs
from .rmii import PREAMBLE

GENERATOR = "model/gen_cases.py"
REPOSITORY = Path(__file__).resolve().parent.parent
ETHERTYPE_CYCLIC = 0x8892
ETHERTYPE_LOCAL = 0x88B5
ETHERTYPE_LOCAL2 = 0x88B6
ETHERTYPE_IPV4 = 0x0800
CYCLIC_DST = bytes.fromhex("010ecf000000")
PTP_DST = bytes.fromhex("011b19000000")
PDELAY_DST = bytes.fromhex("0180c200000e")


def cell(op, a=A_R0, b=B_IMM, dst=0, win=WIN_ALWAYS, last=False, imm=0):
    return Cell(op=op, a=a, b=b, dst=dst, win=win, last=last, imm=imm)


def plane(cells, w0=(0, 0), w1=(0, 0)):
    return Plane(w0_first=w0[0], w0_last=w0[1], w1_first=w1[0], w1_last=w1[1],
                 cells=tuple(cells))


def source_address(port):
    return bytes([0x02, 0x00, 0x5E, 0x00, 0x00, 0x10 + port])


# Frame builders

def ethernet_frame(dst, src, ethertype, body, length, rng, vlan=None):
    data = bytearray(dst + src)
    if vlan is not None:
        data += bytes([0x81, 0x00, vlan >> 8 & 0xFF, vlan & 0xFF])
    data += ethertype.to_bytes(2, "big") + bytes(body)
    if len(data) > length - 4:
        raise ValueError("frame body longer than the frame")
    data += bytes(rng.randrange(256) for _ in range(length - 4 - len(data)))
    return append_fcs(data)


def cyclic_frame(port, frame_id, length, rng, vlan=None, ethertype=ETHERTYPE_CYCLIC):
    return ethernet_frame(CYCLIC_DST, source_address(port), ethertype,
                          frame_id.to_bytes(2, "big"), length, rng, vlan)


def ptp_frame(port, message, sequence, correction, rng, vlan=None, transport=0, length=64):
    body_length = 20 if message in (ptp.PDELAY_REQ, ptp.PDELAY_RESP) else 10
    message_length = 34 + body_length
    header = bytearray()
    header += bytes([transport << 4 | message, 0x02])
    header += message_length.to_bytes(2, "big")
    header += bytes([0, 0]) + bytes([0x02, 0x00])
    header += correction.to_bytes(8, "big")
    header += bytes(4)
    header += bytes([0x02, 0x00, 0x5E, 0xFF, 0xFE, 0x00, 0x00, 0x10 + port]) + (1).to_bytes(2, "big")
    header += sequence.to_bytes(2, "big")
    header += bytes([0x00 if message == ptp.SYNC else 0x05, 0x00])
    body = bytes(rng.randrange(256) for _ in range(body_length))
    dst = PDELAY_DST if message in (ptp.PDELAY_REQ, ptp.PDELAY_RESP) else PTP_DST
    used = 14 + (4 if vlan is not None else 0) + message_length + 4
    length = max(length, used)
    return ethernet_frame(dst, source_address(port), ptp.ETHERTYPE_PTP,
                          bytes(header) + body + bytes(length - used), length, rng, vlan)


def ipv4_frame(port, tos, length, rng):
    total_length = length - 18
    header = bytearray([0x45, tos]) + total_length.to_bytes(2, "big")
    header += bytes([0x12, 0x34, 0x40, 0x00, 0x40, 0x11, 0x00, 0x00])
    header += bytes([192, 168, 0, 10 + port, 192, 168, 0, 1])
    return ethernet_frame(bytes.fromhex("02005e000001"), source_address(port), ETHERTYPE_IPV4,
                          header, length, rng)


def runt_frame(port, length, rng):
    data = bytes(rng.randrange(256) for _ in range(length - 4))
    return append_fcs(data)


class Case:
    def __init__(self, name, seed, comments=(), cells=8):
        self.name = name
        self.cells = cells
        self.rng = random.Random(seed)
        self.writer = CaseWriter(name, GENERATOR, comments)
        self.chip = Chip(cells)
        self.port_free = [0] * 4
        self.busy_until = 0

    # Configuration
    def write(self, address, data, note=""):
        self.writer.write_register(address, data, note)
        self.chip.write(address, data)

    def context(self, number, program):
        for word, value in enumerate(plane_to_words(program.encode())):
            self.write(ctx_address(number, word), value, f"CTX{number}_0" if word == 0 else "")

    def raw_context(self, number, value):
        for word, data in enumerate(plane_to_words(value)):
            self.write(ctx_address(number, word), data, f"CTX{number}_0" if word == 0 else "")

    def entry(self, index, ethertype, fid_lo, fid_hi, context, base, rows, enable=True):
        entry = Entry(ethertype, fid_lo, fid_hi, context, base, rows, enable)
        self.write(cls_address(index, 0), entry.ethertype_word(), f"CLS{index}")
        self.write(cls_address(index, 1), entry.fid_word())
        self.write(cls_address(index, 2), entry.cfg_word())

    def row(self, number, egress, cut, slot_off=0, slot_len=0, reserved=0):
        word = forward_word(egress, cut, slot_off, slot_len) | reserved << 24
        self.write(fwd_address(number), word, f"FWD{number}")

    def default(self, port, egress, cut):
        self.write(default_fwd_address(port), forward_word(egress, cut), f"DEFAULT_FWD{port}")

    # Frames
    def frame(self, port, data, gap=12, rx_error=False, fcs_corrupt=False, note=""):
        result = self.chip.receive(port, data, rx_error=rx_error, fcs_corrupt=fcs_corrupt)

        # Check that the expected bytes do not depend on the wire FCS, since
        # the testbench corrupts the FCS its own way.
        if fcs_corrupt and not result.dropped_at_ingress:
            clean = self.chip.frame_path(port, data, True)
            assert clean.output == result.output, f"{self.name}: output depends on the FCS"

        self.writer.add_frame(CaseFrame(
            port=port, data=bytes(data), gap=gap, mask=result.mask, cut=result.cut,
            expect_bad=result.expect_bad, ptp_event=result.ptp_event, rx_error=rx_error,
            fcs_corrupt=fcs_corrupt, output=result.output, note=note))
        start = self.port_free[port] + gap
        self.port_free[port] = start + len(PREAMBLE) + len(data)
        self.busy_until = max(self.busy_until, self.port_free[port])
        return result

    # Start the frame only after every frame so far has left its port
    def frame_after(self, port, data, spacing=120, **options):
        start = max(self.busy_until + spacing, self.port_free[port] + 12)
        return self.frame(port, data, gap=start - self.port_free[port], **options)

    def save(self, directory):
        count = self.writer.save(directory / f"{self.name}.hex")
        print(f"{self.name}.hex: {count} frames, {len(self.writer.config)} register writes")
        return count


# Workload contexts

def offset_program(cells):
    program = [
        cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
        cell(ADD, a=A_D, b=B_IMM, imm=0x0040),
        cell(OUT, a=A_RIGHT, win=WIN_1, last=True),
        cell(XOR, a=A_D, b=B_IMM, imm=0x00FF),
        cell(ADD, a=A_LEFT, b=B_D),
    ]
    program += [cell(MOV, a=A_LEFT)] * (cells - len(program))
    return plane(program, w0=(0, 15), w1=(16, 19))


def compare_program(cells):
    program = [
        cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
        cell(AND, a=A_D, b=B_IMM, imm=0x0FFF),
        cell(CMP, a=A_D, b=B_IMM, imm=0x0800),
        cell(OUTEQ, a=A_IMM, imm=0xFFFF),
        cell(SEL, a=A_D, b=B_IMM, imm=0x0FFF),
        cell(OUT, a=A_LEFT, win=WIN_1, last=True),
        cell(SHL, a=A_D, b=B_IMM, imm=1),
        cell(SHR, a=A_LEFT, b=B_IMM, imm=2),
    ]
    program += [cell(SUB, a=A_LEFT, b=B_D)] * (cells - len(program))
    return plane(program, w0=(0, 9), w1=(10, 19))


def rotate_program(cells):
    program = [cell(OUT, a=A_LEFT, win=WIN_0, last=True), cell(MOV, a=A_D)]
    program += [cell(MOV, a=A_LEFT)] * (cells - len(program))
    return plane(program, w0=(0, 19))


def key_program(cells):
    program = [
        cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
        cell(XOR, a=A_D, b=B_IMM, imm=0x5AA5),
        cell(SHL, a=A_LEFT, b=B_IMM, imm=3),
        cell(SUB, a=A_LEFT, b=B_D),
        cell(OUT, a=A_LEFT, win=WIN_1, last=True),
        cell(ADD, a=A_R0, b=B_D),
    ]
    program += [cell(OR, a=A_LEFT, b=B_D)] * (cells - len(program))
    return plane(program, w0=(0, 7), w1=(8, 19))


def increment_program(cells):
    return plane([cell(OUT, a=A_RIGHT, last=True), cell(ADD, a=A_D, b=B_IMM, imm=1)])


def workload(cells):
    case = Case("workload", 1001, [
        "Every port cuts through 110 back-to-back 64-byte cyclic frames (gap 12),",
        "port 0 to 2, 2 to 0, 1 to 3 and 3 to 1. Every frame hits its own",
        "port's classifier entry, so the plane is reloaded once per frame.",
    ], cells)

    # Configure contexts, rows and entries
    programs = [offset_program, compare_program, rotate_program, key_program]
    egress = {0: 2, 1: 3, 2: 0, 3: 1}
    for port in range(4):
        case.context(port, programs[port](cells))
        case.row(0x10 + port, 1 << egress[port], cut=True)
    for port in range(4):
        fid_lo = 0x8000 + 0x100 * port
        case.entry(port, ETHERTYPE_CYCLIC, fid_lo, fid_lo + 0xFF, port, 0x10 + port, 0)

    # Send the frames
    for sequence in range(110):
        for port in range(4):
            frame_id = 0x8000 + 0x100 * port + (sequence & 0xFF)
            result = case.frame(port, cyclic_frame(port, frame_id, 64, case.rng), gap=12)
            assert result.hit and result.cut and result.mask == 1 << egress[port]
    return case


def ptp_case(cells):
    case = Case("ptp", 1002, [
        "PTP event frames (Sync, Delay_Req, Pdelay_Req, Pdelay_Resp) and general",
        "frames (Follow_Up, Delay_Resp), tagged and untagged. Misses take the default",
        "entry: port 0 to 1 and port 2 to 3 cut through, port 1 to 0 and port 3 to 2",
        "store and forward. Frames with transportSpecific 1 (frame ID 0x1xxx) hit",
        "entry 0 (cut-through, context 2), and transportSpecific 2 hits entry 1",
        "(store-and-forward); their context rewrites half-words 10 to 13 only, clear",
        "of the correctionField. Expected outputs hold the input correctionField.",
    ], cells)

    # Configure defaults, rows and entries
    case.default(0, 0b0010, cut=True)
    case.default(1, 0b0001, cut=False)
    case.default(2, 0b1000, cut=True)
    case.default(3, 0b0100, cut=False)
    case.context(2, plane([cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
                           cell(ADD, a=A_D, b=B_IMM, imm=0x0101)], w0=(10, 13)))
    case.row(0x10, 0b0011, cut=True)
    case.row(0x11, 0b0011, cut=False)
    case.entry(0, ptp.ETHERTYPE_PTP, 0x1000, 0x1FFF, 2, 0x10, 0)
    case.entry(1, ptp.ETHERTYPE_PTP, 0x2000, 0x2FFF, 2, 0x11, 0)

    # Send the same sequence on every port
    corrections = [0, 0x0000000012345678, 0xFFFFFFFFFFFFF000, 0x7FFFFFFFFFFF0000,
                   0x0000000100000000, 0x00000000FFFF8000]
    delay_resp = 9
    sequence_plan = [
        (ptp.SYNC, None, False), (ptp.FOLLOW_UP, None, False), (ptp.DELAY_REQ, 100, False),
        (ptp.PDELAY_REQ, None, False), (ptp.PDELAY_RESP, 100, False), (ptp.SYNC, 100, False),
        (ptp.FOLLOW_UP, 100, False), (ptp.PDELAY_REQ, 100, False), (delay_resp, None, False),
        (ptp.SYNC, None, True), (ptp.DELAY_REQ, 100, True), (ptp.FOLLOW_UP, None, True),
    ]
    for port in range(4):
        transport = 1 if port == 0 else 2 if port == 1 else 0
        for index, (message, vlan, hit) in enumerate(sequence_plan):
            correction = corrections[index % len(corrections)]
            length = 90 if index == 3 else 64
            frame = ptp_frame(port, message, 0x100 * port + index, correction, case.rng,
                              vlan=vlan, transport=transport if hit else 0, length=length)
            result = case.frame(port, frame, gap=12 if index % 3 else 40,
                                note=f"message {message}" + (" tagged" if vlan else ""))
            assert result.mask
    return case


def errors(cells):
    case = Case("errors", 1003, [
        "Good frames interleaved with corrupted-FCS, rx_er, short (40 bytes), long",
        "(1530 bytes) and runt (16 bytes) frames, ending with frames of only the",
        "header (20 and 21 bytes). Ports 0 and 1 cut through (bad",
        "frames leave with an inverted FCS), ports 2 and 3 store and forward (bad",
        "frames are dropped). Frames noted as hit use entry 0 (ports 0 and 1) or",
        "entry 1 (ports 2 and 3), whose context adds 1 to every half-word.",
    ], cells)

    # Configure defaults, rows and entries
    case.default(0, 0b0010, cut=True)
    case.default(1, 0b0001, cut=True)
    case.default(2, 0b1000, cut=False)
    case.default(3, 0b0100, cut=False)
    case.context(3, increment_program(cells))
    case.row(0x20, 0b0011, cut=True)
    case.row(0x21, 0b1100, cut=False)
    case.entry(0, ETHERTYPE_CYCLIC, 0x8000, 0x80FF, 3, 0x20, 0)
    case.entry(1, ETHERTYPE_CYCLIC, 0x8100, 0x81FF, 3, 0x21, 0)

    # Send the frame sequence on every port
    plan = [
        ("good", 64, {}), ("fcs", 64, {"fcs_corrupt": True}), ("good", 64, {}),
        ("rx_er", 64, {"rx_error": True}), ("hit", 64, {}), ("hit fcs", 66, {"fcs_corrupt": True}),
        ("good", 64, {}), ("runt", 16, {}), ("good", 65, {}), ("short", 40, {}),
        ("hit rx_er", 96, {"rx_error": True}), ("good", 64, {}), ("hit", 128, {}),
        ("fcs", 200, {"fcs_corrupt": True}), ("good", 64, {}),
        ("header", 20, {}), ("hit header", 20, {}), ("hit header", 21, {}), ("good", 64, {}),
    ]
    for port in range(4):
        fid_base = 0x8000 if port < 2 else 0x8100
        items = list(plan)
        if port in (0, 2):
            items.insert(12, ("long", 1530, {}))
        for index, (kind, length, options) in enumerate(items):
            if kind == "runt":
                frame = runt_frame(port, length, case.rng)
            elif kind.startswith("hit"):
                frame = cyclic_frame(port, fid_base + index, length, case.rng)
            else:
                frame = cyclic_frame(port, 0x9000 + index, length, case.rng)
            case.frame(port, frame, gap=12 if index % 2 else 24, note=kind, **options)

    # Record the counters the frames leave behind
    names = ("RX_FRAMES", "RX_BAD", "RX_DROP", "TX_FRAMES", "TX_DROP", "CUT_THROUGH")
    case.writer.comments.append("Counters after the case, per port 0 to 3:")
    for name in names:
        values = ", ".join(str(case.chip.counter(port, name)) for port in range(4))
        case.writer.comments.append(f"  {name}: {values}")
    return case


def lookup(cells):
    case = Case("lookup", 1004, [
        "Classifier and forwarding table. Every frame enters on port 0 (one on",
        "port 1) after the previous one has left, so frames reach each egress in",
        "file order. Every row of an entry's range has its own SLOT_OFF and context 5",
        "adds 1 to the stepped half-words, so the output shows which row was used.",
    ], cells)

    # Configure contexts
    case.context(5, increment_program(cells))
    case.context(6, plane([cell(OUT, a=A_IMM, win=WIN_0, last=True, imm=0xEEEE),
                           cell(ADD, a=A_R0, b=B_D),
                           cell(OUT, a=A_LEFT, last=True)], w0=(5, 6)))
    case.default(0, 0b1000, cut=True)
    case.default(1, 0b0100, cut=False)

    # Configure rows, a distinct slot each
    slot = iter(range(5, 200))

    def rows(base, count, special=None):
        special = special or {}
        for offset in range(count):
            number = (base + offset) % 256
            egress, cut = special.get(offset, (0b0010, True))
            case.row(number, egress, cut, slot_off=next(slot), slot_len=1)

    case.row(0x02, 0b1110, True, slot_off=next(slot), slot_len=1)
    rows(0x20, 4, {2: (0b0100, True)})
    rows(0x30, 4, {2: (0b1010, True)})
    rows(0x40, 2, {0: (0b1000, True)})
    rows(0x50, 16, {2: (0b0110, True), 7: (0b1100, True), 1: (0b0100, False)})
    rows(0x60, 1, {0: (0b1110, True)})
    rows(0x68, 1, {0: (0b0100, True)})
    rows(0x70, 4, {0: (0b1000, False)})
    rows(0xFE, 4, {3: (0b1100, True)})
    case.row(0x90, 0b0010, True, slot_off=3, slot_len=5)
    case.row(0x91, 0b0100, True, slot_off=10, slot_len=0)
    case.row(0x92, 0b1000, True, slot_off=0, slot_len=1)
    case.row(0xA0, 0b0001, True, slot_off=0, slot_len=0)
    case.row(0xA1, 0b0110, True, slot_off=2, slot_len=3, reserved=0xA5)

    # Configure entries
    case.entry(0, ptp.ETHERTYPE_PTP, 0x0000, 0x0003, 5, 0x20, 3)
    case.entry(1, ptp.ETHERTYPE_PTP, 0x0200, 0x0203, 5, 0x30, 3)
    case.entry(2, ETHERTYPE_IPV4, 0x4000, 0x4FFF, 5, 0x40, 0)
    case.entry(3, ETHERTYPE_CYCLIC, 0x8000, 0x800F, 5, 0x50, 15)
    case.entry(4, ETHERTYPE_CYCLIC, 0x8100, 0x81FF, 5, 0x60, 0, enable=False)
    case.entry(5, ETHERTYPE_CYCLIC, 0x8100, 0x81FF, 5, 0x68, 0)
    case.entry(6, ETHERTYPE_CYCLIC, 0x8000, 0x8FFF, 5, 0x70, 3)
    case.entry(7, ETHERTYPE_LOCAL, 0xB000, 0xB0FF, 6, 0x90, 0)
    case.entry(8, ETHERTYPE_LOCAL, 0xB100, 0xB1FF, 6, 0x91, 0)
    case.entry(9, ETHERTYPE_LOCAL, 0xB200, 0xB2FF, 5, 0x92, 0)
    case.entry(10, ETHERTYPE_LOCAL, 0xC000, 0xC00F, 5, 0xFE, 15)
    case.entry(11, ETHERTYPE_LOCAL, 0xD000, 0xD0FF, 5, 0xA0, 0)
    case.entry(12, ETHERTYPE_LOCAL, 0xD100, 0xD1FF, 5, 0xA1, 0)

    # Send one frame at a time
    rng = case.rng
    frames = [
        (0, cyclic_frame(0, 0x1234, 64, rng, ethertype=ETHERTYPE_LOCAL2), "miss, DEFAULT_FWD0", None),
        (0, cyclic_frame(0, 0x9002, 64, rng), "miss on frame ID", None),
        (0, ptp_frame(0, ptp.SYNC, 1, 0, rng), "Sync 0x0002 to row 0x22", 0x22),
        (0, ptp_frame(0, ptp.PDELAY_REQ, 2, 0, rng), "Pdelay_Req 0x0202 to row 0x32", 0x32),
        (0, ipv4_frame(0, 0x02, 80, rng), "IPv4 0x4502 to row 0x40", 0x40),
        (0, cyclic_frame(0, 0x8002, 64, rng), "cyclic 0x8002 to row 0x52", 0x52),
        (0, cyclic_frame(0, 0x8007, 64, rng, vlan=0x6064), "tagged cyclic to row 0x57", 0x57),
        (0, cyclic_frame(0, 0x8001, 64, rng), "row 0x51, store and forward", 0x51),
        (0, cyclic_frame(0, 0x8150, 64, rng), "entry 5 over disabled 4 and over 6", 0x68),
        (0, cyclic_frame(0, 0x8003, 64, rng, vlan=0x0005), "entry 3 over 6, tagged", 0x53),
        (0, cyclic_frame(0, 0x8200, 64, rng), "entry 6, offset over ROWS", 0x70),
        (0, ipv4_frame(0, 0x00, 100, rng), "IPv4 0x4500, wide range, ROWS 0", 0x40),
        (0, ptp_frame(0, ptp.DELAY_REQ, 3, 0, rng), "Delay_Req 0x0102, miss", None),
        (0, cyclic_frame(0, 0xB010, 64, rng, ethertype=ETHERTYPE_LOCAL), "slot 3 to 7", 0x90),
        (0, cyclic_frame(0, 0xB110, 80, rng, ethertype=ETHERTYPE_LOCAL), "slot 10 to end", 0x91),
        (0, cyclic_frame(0, 0xB210, 64, rng, ethertype=ETHERTYPE_LOCAL), "slot 0, one half-word", 0x92),
        (0, cyclic_frame(0, 0xC003, 64, rng, ethertype=ETHERTYPE_LOCAL), "row wraps to 0x01", 0x01),
        (0, cyclic_frame(0, 0xD004, 64, rng, ethertype=ETHERTYPE_LOCAL), "row egress is the ingress port", 0xA0),
        (0, cyclic_frame(0, 0xD104, 64, rng, ethertype=ETHERTYPE_LOCAL, vlan=0x2001), "reserved bits set", 0xA1),
        (1, cyclic_frame(1, 0x5555, 64, rng, ethertype=ETHERTYPE_LOCAL2), "miss, DEFAULT_FWD1", None),
        (0, cyclic_frame(0, 0x800F, 64, rng), "last row of entry 3", 0x5F),
    ]
    for port, frame, note, row in frames:
        result = case.frame_after(port, frame, note=note)
        assert result.row == row, f"{note}: row {result.row}"
    return case


def mixed(cells):
    case = Case("mixed", 1005, [
        "One burst from port 0 to port 2, back to back (gap 12) and cut through:",
        "a tagged 64-byte frame, seven untagged ones, a second tagged frame and",
        "seven more untagged ones. Every frame hits entry 0 (context 0).",
    ], cells)
    case.context(0, offset_program(cells))
    case.row(0x10, 0b0100, cut=True)
    case.entry(0, ETHERTYPE_CYCLIC, 0x8000, 0x80FF, 0, 0x10, 0)
    for index in range(16):
        vlan = 0x0100 + index if index in (0, 8) else None
        result = case.frame(0, cyclic_frame(0, 0x8000 + index, 64, case.rng, vlan=vlan),
                            gap=12, note="tagged" if vlan else "")
        assert result.hit and result.mask == 0b0100
    return case


def retarget(cells, use_new):
    old_context, new_context = 8, 9
    context = new_context if use_new else old_context
    case = Case("retarget_new" if use_new else "retarget_old", 1006, [
        "Live retarget of entry 0. retarget_old.hex and retarget_new.hex hold the same",
        "frames and configuration except the context in CLS0_CFG (8 in the old file,",
        "9 in the new one) and the expected outputs. Context 8 adds 0x1111 to",
        "half-words 0 to 19 and context 9 XORs them with 0xA5A5. Write the CLS0_CFG",
        "word of retarget_new.hex while traffic runs. Every received frame must",
        "equal one of the two expected outputs, and a frame looked up before the",
        "write must equal the old one.",
        f"This file expects context {context}.",
    ], cells)
    case.context(old_context, plane([cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
                                     cell(ADD, a=A_D, b=B_IMM, imm=0x1111)], w0=(0, 19)))
    case.context(new_context, plane([cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
                                     cell(XOR, a=A_D, b=B_IMM, imm=0xA5A5)], w0=(0, 19)))
    case.row(0x30, 0b0011, cut=True)
    case.entry(0, ETHERTYPE_CYCLIC, 0x8000, 0x80FF, context, 0x30, 0)
    for sequence in range(60):
        for port in (0, 1):
            case.frame(port, cyclic_frame(port, 0x8000 + sequence, 64, case.rng), gap=12)
    return case


# Array programs, one context each

def array_programs(cells):
    last_cell = cells - 1
    programs = []

    # Arithmetic, both windows, OUT priority
    programs.append(("add sub mov, windows, priority", plane([
        cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
        cell(ADD, a=A_D, b=B_IMM, imm=0x1357),
        cell(OUT, a=A_RIGHT, win=WIN_1, last=True),
        cell(SUB, a=A_IMM, b=B_D, imm=0x0100),
        cell(OUT, a=A_IMM, last=True, imm=0xC0DE),
        cell(MOV, a=A_D),
        cell(OUT, a=A_LEFT, last=True),
    ], w0=(0, 5), w1=(6, 11))))

    # Logic chain through the neighbor links
    programs.append(("and or xor mask chain", plane([
        cell(NOP),
        cell(AND, a=A_D, b=B_IMM, imm=0x0FF0),
        cell(OR, a=A_LEFT, b=B_IMM, imm=0x8001),
        cell(XOR, a=A_LEFT, b=B_D),
        cell(MASK, a=A_LEFT, b=B_IMM, imm=0x00F0),
        cell(OUT, a=A_LEFT, last=True),
    ])))

    # Shifts by immediate and by data
    programs.append(("shl shr", plane([
        cell(NOP),
        cell(SHL, a=A_D, b=B_IMM, imm=0xFFF3),
        cell(SHR, a=A_LEFT, b=B_D),
        cell(OUT, a=A_LEFT, win=WIN_1, last=True),
        cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
        cell(SHR, a=A_D, b=B_IMM, imm=0x0004),
    ], w0=(0, 3), w1=(2, 9))))

    # Wrap links in both directions
    wrap = [cell(ADD, a=A_LEFT, b=B_D), cell(OUT, a=A_LEFT, last=True)]
    wrap += [cell(NOP)] * (last_cell - len(wrap)) + [cell(MOV, a=A_RIGHT)]
    programs.append(("neighbor wrap both ways", plane(wrap)))

    # Delay line around the ring
    ring = [cell(OUT, a=A_LEFT, last=True), cell(ADD, a=A_D, b=B_IMM, imm=0x0101)]
    ring += [cell(MOV, a=A_LEFT)] * (cells - len(ring))
    programs.append(("ring rotation", plane(ring)))

    # Step counting with LAST
    programs.append(("last, step count", plane([
        cell(OUT, a=A_RIGHT, win=WIN_1, last=True),
        cell(ADD, a=A_R0, b=B_IMM, imm=1),
        cell(ADD, a=A_R0, b=B_IMM, win=WIN_0, last=True, imm=0x0100),
        cell(OUT, a=A_LEFT, win=WIN_0),
        cell(OUT, a=A_IMM, last=True, imm=0x5A5A),
        cell(OUT, a=A_IMM, win=WIN_NEVER, imm=0xBAD0),
        cell(OUT, a=A_D),
    ], w0=(2, 6), w1=(8, 12))))

    # Flags, other registers and operand selects
    programs.append(("cmp sel outeq, r1 to r3", plane([
        cell(OUTEQ, a=A_IMM, imm=0xDEAD),
        cell(CMP, a=A_D, b=B_D),
        cell(SEL, a=A_D, b=B_IMM, imm=0x2222),
        cell(OUT, a=A_LEFT, win=WIN_0, last=True),
        cell(ADD, a=A_R1, b=B_IMM, dst=1, imm=1),
        cell(OUT, a=A_LEFT, win=WIN_1, last=True),
        cell(ADD, a=A_R2, b=B_D, dst=2),
        cell(ADD, a=A_R3, b=B_R1, dst=3),
        cell(CMP, a=A_LEFT, b=B_IMM, imm=0x0040),
        cell(SELLT, a=A_D, b=B_R0),
        cell(SUB, a=A_LEFT, b=B_R1),
        cell(OUT, a=A_LEFT, last=True),
    ][:cells], w0=(0, 9), w1=(10, 14))))

    # Index saturation and an empty window
    programs.append(("window saturation", plane([
        cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
        cell(XOR, a=A_D, b=B_IMM, imm=0xFFFF),
        cell(OUT, a=A_IMM, win=WIN_1, last=True, imm=0x0001),
    ], w0=(250, 255), w1=(200, 100))))

    # Reserved opcodes
    programs.append(("reserved opcodes", plane([
        cell(OUT, a=A_RIGHT, win=WIN_0, last=True),
        cell(14, a=A_D, b=B_IMM, imm=0x1111),
        cell(15, a=A_D, b=B_D),
        cell(OUT, a=A_LEFT, win=WIN_1, last=True),
        cell(NOP, a=A_IMM, imm=0xFFFF),
    ], w0=(0, 3), w1=(4, 7))))

    # Fields beyond the last cell, which the array ignores
    beyond = plane([cell(ADD, a=A_D, b=B_IMM, imm=7)]).encode()
    for index in range(cells, 16):
        beyond |= cell(OUT, a=A_IMM, imm=0xF00D).encode() << (32 + 30 * index)
    programs.append(("bits above the last cell", beyond))

    # Every cell writes the output in every phase
    programs.append(("all cells out", plane(
        [cell(OUT, a=A_IMM, imm=0x1000 + index) for index in range(cells)])))

    # Less-than flag straight after a reload
    programs.append(("sellt after reload", plane([
        cell(NOP),
        cell(CMP, a=A_D, b=B_IMM, win=WIN_1, imm=0x8000),
        cell(SELLT, a=A_IMM, b=B_D, imm=0x0F0F),
        cell(OUT, a=A_LEFT, last=True),
    ], w1=(4, 255))))

    # Last cell's field, then its control bits and its immediate complemented. The three
    # frames carry the same payload, so a field part that never loads makes two of them equal.
    field = cell(OUT, a=A_IMM, imm=0x5A3C)
    control_mask = (1 << 14) - 1
    variants = [("last cell out", field.encode()),
                ("last cell control inverted", field.encode() ^ control_mask),
                ("last cell immediate inverted", field.encode() ^ 0xFFFF << 14)]
    for name, bits in variants:
        program = plane([cell(NOP)] * last_cell + [decode_cell(bits)])
        programs.append((name, program))
    return programs


def array_case(cells):
    case = Case("array", 1007, [
        "Directed array programs. Program k is context k, hit through entry k",
        "(EtherType 0x88B5, frame IDs 0xA0k0 and 0xA0k1, ROWS 1). Ports 0 and 1",
        "use frame ID 0xA0k0 (row 0x80+2k, port 0 to 1 and 1 to 0), ports 2 and 3",
        "use 0xA0k1 (row 0x81+2k, port 2 to 3 and 3 to 2). Every port sends the",
        "same payloads in the same order, so the frames of port 0 alone give the",
        "single-port run and all four ports the busy run, with the same outputs.",
    ], cells)
    programs = array_programs(cells)
    for number, (name, program) in enumerate(programs):
        if isinstance(program, int):
            case.raw_context(number, program)
        else:
            case.context(number, program)
    for number in range(len(programs)):
        case.row(0x80 + 2 * number, 0b0011, cut=True)
        case.row(0x81 + 2 * number, 0b1100, cut=True)
    for number in range(len(programs)):
        fid = 0xA000 + 0x10 * number
        case.entry(number, ETHERTYPE_LOCAL, fid, fid + 1, number, 0x80 + 2 * number, 1)

    # Build one payload list and send it on every port
    lengths = {"window saturation": [600]}
    shared = {}
    plan = []
    for number, (name, _) in enumerate(programs):
        for length in lengths.get(name, [64, 128]):
            payload = bytes(case.rng.randrange(256) for _ in range(length - 20))
            if name.startswith("last cell"):
                payload = shared.setdefault(length, payload)
            plan.append((number, name, length, payload))
    for number, name, length, payload in plan:
        for port in range(4):
            fid = 0xA000 + 0x10 * number + (port >> 1)
            frame = ethernet_frame(CYCLIC_DST, bytes(6), ETHERTYPE_LOCAL,
                                   fid.to_bytes(2, "big") + payload, length, case.rng)
            result = case.frame(port, frame, gap=12, note=name)
            assert result.hit and result.context == number
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--cells", type=int, default=8, help="ARRAY_CELLS of the design")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    cases = [workload, ptp_case, errors, lookup, mixed,
             lambda cells: retarget(cells, False), lambda cells: retarget(cells, True),
             array_case]
    for build in cases:
        build(arguments.cells).save(arguments.out)


if __name__ == "__main__":
    main()
