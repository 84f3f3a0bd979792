"""Register map and frame path"""

from dataclasses import dataclass

from . import ptp
from .array import CONTEXT_WORDS, OffloadArray, words_to_plane
from .classifier import Classifier
from .crc import fcs_ok
from .forwarding import TABLE_ROWS, Forward, forward_from_word
from .frame import HEADER_BYTES, length_ok, parse_header, payload_halfwords, replace_payload

PORTS = 4
CONTEXTS = 64

# Register addresses
ADDR_DEFAULT_FWD = 0x0008
ADDR_COUNTERS = 0x0040
ADDR_CLS = 0x0100
ADDR_FWD = 0x1000
ADDR_CTX = 0x2000

COUNTER_NAMES = ("RX_FRAMES", "RX_BAD", "RX_DROP", "TX_FRAMES",
                 "TX_DROP", "TX_UNDERRUN", "CUT_THROUGH")


def default_fwd_address(port):
    return ADDR_DEFAULT_FWD + port


def counter_address(port, index):
    return ADDR_COUNTERS + 8 * port + index


def cls_address(entry, word):
    return ADDR_CLS + 4 * entry + word


def fwd_address(row):
    return ADDR_FWD + row


def ctx_address(context, word):
    return ADDR_CTX + CONTEXT_WORDS * context + word


@dataclass(frozen=True)
class Result:
    mask: int
    cut: bool
    bad: bool
    expect_bad: bool
    ptp_event: bool
    output: bytes
    hit: bool
    context: int | None
    row: int | None
    dropped_at_ingress: bool


class Chip:
    def __init__(self, cells=8):
        self.cells = cells
        self.array = OffloadArray(cells)
        self.classifier = Classifier()
        self.default_fwd = [0] * PORTS
        self.fwd = [0] * TABLE_ROWS
        self.contexts = [[0] * CONTEXT_WORDS for _ in range(CONTEXTS)]
        self.other = {}
        self.counters = [[0] * len(COUNTER_NAMES) for _ in range(PORTS)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if ADDR_DEFAULT_FWD <= address < ADDR_DEFAULT_FWD + PORTS:
            self.default_fwd[address - ADDR_DEFAULT_FWD] = data
        elif ADDR_COUNTERS <= address < ADDR_COUNTERS + 8 * PORTS:
            port, index = divmod(address - ADDR_COUNTERS, 8)
            if index < len(COUNTER_NAMES):
                self.counters[port][index] = 0
        elif ADDR_CLS <= address < ADDR_CLS + 4 * 16:
            entry, word = divmod(address - ADDR_CLS, 4)
            self.classifier.write(entry, word, data)
        elif ADDR_FWD <= address < ADDR_FWD + TABLE_ROWS:
            self.fwd[address - ADDR_FWD] = data
        elif ADDR_CTX <= address < ADDR_CTX + CONTEXTS * CONTEXT_WORDS:
            context, word = divmod(address - ADDR_CTX, CONTEXT_WORDS)
            self.contexts[context][word] = data
        else:
            self.other[address] = data

    def count(self, port, name, amount=1):
        index = COUNTER_NAMES.index(name)
        self.counters[port][index] = (self.counters[port][index] + amount) & 0xFFFFFFFF

    def counter(self, port, name):
        return self.counters[port][COUNTER_NAMES.index(name)]

    # Follow one frame from ingress to the egress pins. The frame is given
    # with its correct FCS, and fcs_corrupt inverts that FCS on the wire.
    def receive(self, port, frame, rx_error=False, fcs_corrupt=False):
        frame = bytes(frame)
        wire = corrupt_fcs(frame) if fcs_corrupt else frame
        bad = rx_error or not fcs_ok(wire) or not length_ok(wire)

        # Drop a frame shorter than the header
        if len(wire) < HEADER_BYTES:
            self.count(port, "RX_DROP")
            return Result(0, False, True, False, False, frame[:max(len(frame) - 4, 0)],
                          False, None, None, True)
        self.count(port, "RX_FRAMES")
        if bad:
            self.count(port, "RX_BAD")

        result = self.frame_path(port, wire, bad)

        # Count at egress
        for egress in range(PORTS):
            if result.mask >> egress & 1:
                self.count(egress, "TX_FRAMES")
                if result.cut:
                    self.count(egress, "CUT_THROUGH")
        if not result.cut and bad:
            forward_mask = self.forward_entry(port, wire).egress_mask(port)
            for egress in range(PORTS):
                if forward_mask >> egress & 1:
                    self.count(egress, "TX_DROP")
        return result

    def forward_entry(self, port, wire):
        header = parse_header(wire)
        match = self.classifier.lookup(header.ethertype, header.frame_id)
        if match is None:
            return forward_from_word(self.default_fwd[port])
        return forward_from_word(self.fwd[match.row])

    def frame_path(self, port, wire, bad):
        header = parse_header(wire)
        match = self.classifier.lookup(header.ethertype, header.frame_id)

        # Run the payload through the array on a hit
        if match is None:
            forward = forward_from_word(self.default_fwd[port])
            processed = wire
        else:
            forward = forward_from_word(self.fwd[match.row])
            self.array.reload(port, words_to_plane(self.contexts[match.context]))
            halfwords = self.array.run(port, payload_halfwords(wire), forward.in_slot)
            processed = replace_payload(wire, halfwords)

        # Drop a bad store-and-forward frame at egress
        mask = forward.egress_mask(port)
        if not forward.cut and bad:
            mask = 0

        return Result(
            mask=mask,
            cut=forward.cut,
            bad=bad,
            expect_bad=bool(mask) and bad,
            ptp_event=ptp.is_event(wire),
            output=processed[:-4],
            hit=match is not None,
            context=None if match is None else match.context,
            row=None if match is None else match.row,
            dropped_at_ingress=False,
        )


def corrupt_fcs(frame):
    return bytes(frame[:-4]) + bytes(byte ^ 0xFF for byte in frame[-4:])


def forward_word(egress, cut, slot_off=0, slot_len=0):
    return Forward(egress, cut, slot_off, slot_len).word()
