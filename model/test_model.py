"""Reference model unit tests"""

import random
import zlib

import pytest

from . import ptp
from .array import (ADD, AND, CMP, MASK, MOV, NOP, OR, OUT, OUTEQ, SEL, SELLT, SHL, SHR, SUB, XOR,
                    A_D, A_IMM, A_LEFT, A_R0, A_RIGHT, B_D, B_IMM, B_R0, B_R1,
                    WIN_0, WIN_1, WIN_NEVER, Cell, OffloadArray, Plane,
                    decode_plane, plane_to_words, words_to_plane)
from .chip import Chip, cls_address, ctx_address, default_fwd_address, forward_word, fwd_address
from .classifier import Classifier, Entry
from .crc import RESIDUE, append_fcs, crc32, fcs_ok, residue
from .forwarding import Forward, forward_from_word
from .frame import Header, pack_words, parse_header, payload_halfwords, unpack_words
from .rmii import dibits_to_frame, frame_to_dibits


def run_halfwords(cells, halfwords, w0=(0, 255), w1=(0, 0), array_cells=12):
    array = OffloadArray(array_cells)
    program = Plane(w0[0], w0[1], w1[0], w1[1], tuple(cells))
    array.reload(0, program.encode())
    return array.run(0, halfwords, lambda index: True)


# Put the cell under test in cell 1 and read its r0 out through cell 0
def out_of(cell):
    return [Cell(OUT, a=A_RIGHT, last=True), cell]


# CRC

def test_crc_check_value():
    print("CRC-32 of '123456789' is 0xCBF43926")
    assert crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib():
    print("CRC-32 equals zlib.crc32 on random data")
    rng = random.Random(1)
    for length in (1, 17, 60, 1518):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert crc32(data) == zlib.crc32(data)


def test_crc_residue():
    print("a frame with its FCS leaves the residue 0xC704DD7B, a flipped bit does not")
    rng = random.Random(2)
    frame = append_fcs(bytes(rng.randrange(256) for _ in range(60)))
    assert residue(frame) == RESIDUE
    assert fcs_ok(frame)
    damaged = bytearray(frame)
    damaged[30] ^= 0x10
    assert not fcs_ok(bytes(damaged))


def test_fcs_byte_order():
    print("the FCS is sent least significant byte first")
    frame = append_fcs(b"123456789")
    assert frame[-4:] == bytes([0x26, 0x39, 0xF4, 0xCB])


# RMII and framing

def test_rmii_dibits():
    print("RMII sends the preamble, the SFD and every byte LSB first, two bits a cycle")
    dibits = frame_to_dibits(b"\xD5\x01")
    assert dibits[:28] == [1] * 28
    assert dibits[28:32] == [1, 1, 1, 3]
    assert dibits[32:36] == [1, 1, 1, 3]
    assert dibits[36:40] == [1, 0, 0, 0]
    assert dibits_to_frame(dibits) == b"\xD5\x01"


def test_word_packing():
    print("byte 4n+m goes into bits 8m+7:8m of word n")
    assert pack_words(bytes([1, 2, 3, 4, 5])) == [0x04030201, 0x00000005]
    assert unpack_words([0x04030201, 0x05], 5) == bytes([1, 2, 3, 4, 5])


def test_header_fields():
    print("EtherType and frame ID sit at 12/14 untagged and 16/18 tagged, payload at 20")
    untagged = bytes(12) + bytes([0x88, 0x92, 0x80, 0x01]) + bytes(4) + bytes([0xAB, 0xCD])
    tagged = bytes(12) + bytes([0x81, 0x00, 0x00, 0x05, 0x88, 0xF7, 0x00, 0x02, 0x12, 0x34])
    assert parse_header(untagged) == Header(False, 0x8892, 0x8001)
    assert parse_header(tagged).tagged
    assert (parse_header(tagged).ethertype, parse_header(tagged).frame_id) == (0x88F7, 0x0002)
    assert payload_halfwords(untagged) == [0xABCD]
    assert payload_halfwords(tagged)[0] == 0x1234


# Classifier and forwarding

def test_classifier_lowest_index():
    print("the lowest matching enabled entry wins")
    classifier = Classifier()
    entries = [Entry(0x8892, 0x8000, 0x8FFF, 1, 0x10, 0, False),
               Entry(0x8892, 0x8100, 0x81FF, 2, 0x20, 0, True),
               Entry(0x8892, 0x8000, 0x8FFF, 3, 0x30, 0, True)]
    for index, entry in enumerate(entries):
        classifier.write(index, 0, entry.ethertype_word())
        classifier.write(index, 1, entry.fid_word())
        classifier.write(index, 2, entry.cfg_word())
    assert classifier.lookup(0x8892, 0x8150).index == 1
    assert classifier.lookup(0x8892, 0x8250).index == 2
    assert classifier.lookup(0x8892, 0x9000) is None
    assert classifier.lookup(0x88F7, 0x8150) is None


def test_classifier_shadow():
    print("the first two words of an entry wait for the write of CLS_CFG")
    classifier = Classifier()
    classifier.write(0, 0, 0x8892)
    classifier.write(0, 1, 0x80FF8000)
    assert classifier.lookup(0x8892, 0x8001) is None
    classifier.write(0, 2, 1 << 31 | 7)
    assert classifier.lookup(0x8892, 0x8001).context == 7
    assert classifier.read(0, 1) == 0x80FF8000


@pytest.mark.parametrize("frame_id, rows, base, row", [
    (0x8002, 15, 0x50, 0x52),
    (0x8010, 3, 0x50, 0x50),
    (0x8000, 0, 0x50, 0x50),
    (0x8FFF, 0, 0x50, 0x50),
    (0x8003, 15, 0xFE, 0x01),
    (0x80FF, 255, 0x00, 0xFF),
])
def test_row_rule(frame_id, rows, base, row):
    print(f"frame ID {frame_id:#06x} with BASE {base:#x} and ROWS {rows} reaches row {row:#x}")
    entry = Entry(0x8892, 0x8000, 0x8FFF, 0, base, rows, True)
    assert entry.row(frame_id) == row


def test_forward_fields():
    print("the forwarding word holds EGRESS, CUT, SLOT_OFF and SLOT_LEN")
    word = forward_word(0b1011, True, 3, 5) | 0xA5 << 24
    assert word == 0xA505031B
    entry = forward_from_word(word)
    assert entry.egress_mask(0) == 0b1010
    assert [index for index in range(12) if entry.in_slot(index)] == [3, 4, 5, 6, 7]
    assert Forward(slot_off=10).in_slot(300) and not Forward(slot_off=10).in_slot(9)


# Array encoding

def test_cell_field_positions():
    print("cell c uses plane bits 32+30c+29:32+30c with OP at 3:0 and IMM at 29:14")
    cell = Cell(op=SUB, a=A_RIGHT, b=B_R1, dst=2, win=WIN_1, last=True, imm=0xBEEF)
    assert cell.encode() == 0xBEEF << 14 | 1 << 13 | 2 << 11 | 2 << 9 | 3 << 7 | 5 << 4 | 3
    program = Plane(1, 2, 3, 4, (Cell(), cell))
    value = program.encode()
    assert value & 0xFFFFFFFF == 0x04030201
    assert value >> 62 & (1 << 30) - 1 == cell.encode()
    assert decode_plane(value, 12).cells[1] == cell


def test_context_words():
    print("context word w holds plane bits 32w+31:32w")
    value = (0x1234 << 480) | 0xCAFE
    words = plane_to_words(value)
    assert words[0] == 0xCAFE and words[15] == 0x1234 << 0
    assert words_to_plane(words) == value


@pytest.mark.parametrize("cells", [8, 12, 16])
def test_plane_fits(cells):
    print(f"{cells} cells fit into 512 bits")
    program = Plane(0, 0, 0, 0, tuple(Cell(op=OUT, a=A_IMM, imm=0xFFFF, win=3, last=True)
                                      for _ in range(cells)))
    assert program.encode() < 1 << 512


def test_array_cell_limits():
    print("ARRAY_CELLS outside 8 to 16 is refused")
    for cells in (7, 17):
        with pytest.raises(ValueError):
            OffloadArray(cells)


# Array instructions

@pytest.mark.parametrize("op, b, imm, d, expected", [
    (MOV, B_IMM, 0, 0x1234, 0x1234),
    (ADD, B_IMM, 0xF000, 0x2001, 0x1001),
    (SUB, B_IMM, 0x0002, 0x0001, 0xFFFF),
    (AND, B_IMM, 0x0FF0, 0x1234, 0x0230),
    (OR, B_IMM, 0x8001, 0x1234, 0x9235),
    (XOR, B_IMM, 0xFFFF, 0x1234, 0xEDCB),
    (MASK, B_IMM, 0x00FF, 0x1234, 0x1200),
    (SHL, B_IMM, 0xFFF4, 0x1234, 0x2340),
    (SHR, B_IMM, 0x0003, 0x8000, 0x1000),
    (SHR, B_D, 0, 0x8003, 0x1000),
    (SEL, B_IMM, 0x5555, 0x1234, 0x5555),
])
def test_instruction(op, b, imm, d, expected):
    print(f"instruction {op} with D {d:#06x} leaves {expected:#06x} in r0")
    cells = out_of(Cell(op=op, a=A_D, b=b, imm=imm))
    assert run_halfwords(cells, [d]) == [expected]


def test_cmp_flags_and_sel():
    print("CMP sets eq and lt from unsigned operands, SEL picks A while eq is set")
    array = OffloadArray(8)
    array.reload(0, Plane(0, 0, 0, 0, (Cell(CMP, a=A_D, b=B_IMM, imm=0x8000),)).encode())
    array.halfword(0, 0, 0x7FFF)
    assert (array.banks[0].eq[0], array.banks[0].lt[0]) == (False, True)
    array.halfword(0, 1, 0x8000)
    assert (array.banks[0].eq[0], array.banks[0].lt[0]) == (True, False)

    array.reload(0, Plane(0, 0, 0, 0, (Cell(OUT, a=A_RIGHT, last=True),
                                       Cell(SEL, a=A_D, b=B_IMM, imm=0x5555))).encode())
    array.banks[0].eq[0] = True
    assert array.halfword(0, 0, 0x1234) == 0x1234


def test_flags_of_left_neighbor():
    print("SEL, SELLT and OUTEQ test the flags of the left neighbor, so a compare feeds the next cell")
    cells = [Cell(CMP, a=A_D, b=B_IMM, imm=0x0100), Cell(SELLT, a=A_IMM, b=B_D, imm=0x7777),
             Cell(OUT, a=A_LEFT, last=True)]
    assert run_halfwords(cells, [0x0010, 0x0200]) == [0x7777, 0x0200]


def test_outeq_without_eq():
    print("OUTEQ writes nothing while eq is clear, so a higher cell's OUT is kept")
    cells = [Cell(OUTEQ, a=A_IMM, imm=0xDEAD), Cell(OUT, a=A_IMM, imm=0x0001)]
    assert run_halfwords(cells, [0x1234]) == [0x0001]


def test_other_destinations():
    print("a result written to r1 to r3 leaves r0 alone, and B can read own r0 and r1")
    assert run_halfwords(out_of(Cell(ADD, a=A_D, b=B_IMM, dst=1, imm=1)), [0x1234]) == [0]
    accumulate = out_of(Cell(ADD, a=A_D, b=B_R0))
    assert run_halfwords(accumulate, [0x0010]) == [0x0050]
    assert run_halfwords(out_of(Cell(SUB, a=A_IMM, b=B_R1, imm=9)), [0x0010]) == [9]


def test_reload_clears_registers():
    print("a reload clears the registers of its port")
    array = OffloadArray(12)
    program = Plane(0, 255, 0, 0, tuple(out_of(Cell(ADD, a=A_R0, b=B_IMM, imm=1)))).encode()
    array.reload(1, program)
    assert array.run(1, [0, 0], lambda index: True) == [5, 11]
    array.reload(1, program)
    assert array.run(1, [0], lambda index: True) == [5]


# Array timing rules

def test_neighbor_reads_before_step():
    print("a ring of MOVs rotates by one cell a step, wrap included")
    cells = [Cell(OUT, a=A_LEFT, last=True), Cell(MOV, a=A_D)]
    cells += [Cell(MOV, a=A_LEFT)] * 10
    assert run_halfwords(cells, [0x1111, 0x2222, 0x3333]) == [0, 0x1111, 0x2222]


def test_wrap_both_ways():
    print("cell 0 reads cell 11 as its left neighbor and cell 11 reads cell 0 as its right")
    cells = [Cell(ADD, a=A_LEFT, b=B_D), Cell(OUT, a=A_LEFT, last=True)]
    cells += [Cell(NOP)] * 9 + [Cell(MOV, a=A_RIGHT)]
    assert run_halfwords(cells, [0x0100]) == [0x0300]
    assert run_halfwords(cells[:7] + cells[-1:], [0x0100], array_cells=8) == [0x0300]


def test_out_priority():
    print("the lowest cell that writes the port output wins")
    cells = [Cell(NOP), Cell(OUT, a=A_IMM, imm=2), Cell(OUT, a=A_IMM, imm=3, last=True)]
    assert run_halfwords(cells, [0x1234]) == [2]


def test_last_phase_only():
    print("LAST runs a cell in phase 5 only, otherwise in all six phases")
    every = out_of(Cell(ADD, a=A_R0, b=B_IMM, imm=1))
    once = out_of(Cell(ADD, a=A_R0, b=B_IMM, imm=1, last=True))
    assert run_halfwords(every, [0, 0]) == [5, 11]
    assert run_halfwords(once, [0, 0]) == [0, 1]


def test_windows_and_saturation():
    print("windows are inclusive and the index saturates at 255")
    cells = [Cell(OUT, a=A_IMM, imm=0xAAAA, win=WIN_0), Cell(OUT, a=A_IMM, imm=0xBBBB, win=WIN_1),
             Cell(OUT, a=A_IMM, imm=0xCCCC, win=WIN_NEVER)]
    result = run_halfwords(cells, [0] * 300, w0=(2, 3), w1=(254, 255))
    assert result[:5] == [0, 0, 0xAAAA, 0xAAAA, 0]
    assert result[253] == 0 and set(result[254:]) == {0xBBBB}


def test_bits_above_last_cell():
    print("fields above the last cell are ignored")
    value = Cell(OUT, a=A_IMM, imm=0xF00D).encode() << (32 + 30 * 12)
    array = OffloadArray(12)
    array.reload(0, value)
    assert array.halfword(0, 0, 0x1234) == 0x1234
    array = OffloadArray(13)
    array.reload(0, value)
    assert array.halfword(0, 0, 0x1234) == 0xF00D


# Frame path

def configured_chip():
    chip = Chip(12)
    program = Plane(0, 255, 0, 0, tuple(out_of(Cell(ADD, a=A_D, b=B_IMM, imm=1))))
    for word, data in enumerate(plane_to_words(program.encode())):
        chip.write(ctx_address(4, word), data)
    chip.write(fwd_address(0x10), forward_word(0b0100, True, 1, 2))
    chip.write(fwd_address(0x11), forward_word(0b1000, False))
    chip.write(default_fwd_address(0), forward_word(0b0010, True))
    entry = Entry(0x8892, 0x8000, 0x8001, 4, 0x10, 1, True)
    chip.write(cls_address(0, 0), entry.ethertype_word())
    chip.write(cls_address(0, 1), entry.fid_word())
    chip.write(cls_address(0, 2), entry.cfg_word())
    return chip


def cyclic(frame_id, length=64):
    body = bytes(12) + bytes([0x88, 0x92]) + frame_id.to_bytes(2, "big")
    return append_fcs(body + bytes(range(length - 4 - len(body))))


def test_egress_drops_fcs():
    print("egress sends the frame without its received FCS, with the slot applied")
    result = configured_chip().receive(0, cyclic(0x8000))
    assert result.mask == 0b0100 and result.cut and not result.expect_bad
    assert len(result.output) == 60
    frame = cyclic(0x8000)
    assert payload_halfwords(result.output)[:4] == [
        payload_halfwords(frame)[0], payload_halfwords(frame)[1] + 1,
        payload_halfwords(frame)[2] + 1, payload_halfwords(frame)[3]]


def test_miss_takes_default():
    print("a miss takes DEFAULT_FWD and passes unchanged")
    frame = cyclic(0x9000)
    result = configured_chip().receive(0, frame)
    assert result.mask == 0b0010 and not result.hit and result.output == frame[:-4]


def test_bad_frames():
    print("a bad cut-through frame leaves with the bad mark, a bad store-and-forward one is dropped")
    chip = configured_chip()
    assert chip.receive(0, cyclic(0x8000), fcs_corrupt=True).expect_bad
    assert chip.receive(0, cyclic(0x8000), rx_error=True).expect_bad
    assert chip.receive(0, cyclic(0x8000, 40)).expect_bad
    assert chip.receive(0, cyclic(0x8001), fcs_corrupt=True).mask == 0
    assert chip.receive(0, cyclic(0x8001)).mask == 0b1000
    assert chip.counter(3, "TX_DROP") == 1


def test_runt_dropped():
    print("a frame shorter than the header is dropped at ingress and counted")
    chip = configured_chip()
    result = chip.receive(0, append_fcs(bytes(12)))
    assert result.mask == 0 and result.dropped_at_ingress
    assert chip.counter(0, "RX_DROP") == 1 and chip.counter(0, "RX_FRAMES") == 0


# PTP

def ptp_message(message, correction, tagged=False):
    tag = bytes([0x81, 0x00, 0x00, 0x07]) if tagged else b""
    header = bytes([message, 0x02]) + bytes(6) + correction.to_bytes(8, "big") + bytes(18)
    return append_fcs(bytes(12) + tag + bytes([0x88, 0xF7]) + header + bytes(10))


def test_ptp_event_types():
    print("messageType 0 to 3 are events, Follow_Up is not, transportSpecific is ignored")
    assert ptp.is_event(ptp_message(0x00, 0))
    assert ptp.is_event(ptp_message(0x13, 0))
    assert not ptp.is_event(ptp_message(0x08, 0))
    assert ptp.correction_offset(ptp_message(0, 0)) == 22
    assert ptp.correction_offset(ptp_message(0, 0, tagged=True)) == 26


def test_correction_add():
    print("the residence time {ns[47:0], frac[31:16]} is added modulo 2^64")
    ingress = ptp.stamp(1000, 0x80000000)
    egress = ptp.stamp(1500, 0x40000000)
    units = ptp.residence_units(ingress, egress)
    assert units == 499 << 16 | 0xC000
    frame = ptp_message(0x02, 0xFFFFFFFFFFFF0000, tagged=True)
    updated = ptp.add_residence(frame, ingress, egress)
    assert ptp.read_correction(updated) == (0xFFFFFFFFFFFF0000 + units) & ((1 << 64) - 1)
    follow_up = ptp_message(0x08, 5)
    assert ptp.add_residence(follow_up, ingress, egress) == follow_up


def test_residence_across_wrap():
    print("a residence taken across the wrap of ns[31:0] is still positive")
    ingress = ptp.stamp(0xFFFFFF00)
    egress = ptp.stamp(0x100000100)
    assert ptp.residence_units(ingress, egress) == 0x200 << 16
