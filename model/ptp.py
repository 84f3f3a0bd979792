"""PTP correction field"""

from .frame import parse_header

ETHERTYPE_PTP = 0x88F7
SYNC, DELAY_REQ, PDELAY_REQ, PDELAY_RESP = 0, 1, 2, 3
FOLLOW_UP = 8
CORRECTION_BYTES = 8
MASK64 = (1 << 64) - 1
MASK96 = (1 << 96) - 1


def ptp_start(frame):
    return 18 if parse_header(frame).tagged else 14


def is_event(frame):
    if len(frame) < 20:
        return False
    header = parse_header(frame)
    return header.ethertype == ETHERTYPE_PTP and (header.frame_id >> 8 & 0xF) <= PDELAY_RESP


def correction_offset(frame):
    return ptp_start(frame) + 8


def read_correction(frame):
    offset = correction_offset(frame)
    return int.from_bytes(frame[offset:offset + CORRECTION_BYTES], "big")


def write_correction(frame, value):
    offset = correction_offset(frame)
    out = bytearray(frame)
    out[offset:offset + CORRECTION_BYTES] = (value & MASK64).to_bytes(CORRECTION_BYTES, "big")
    return bytes(out)


def stamp(ns, frac=0):
    return (ns & MASK64) << 32 | (frac & 0xFFFFFFFF)


# Take {ns[47:0], frac[31:16]} of the 96-bit difference, in 2^-16 ns
def residence_units(ingress_stamp, egress_stamp):
    difference = (egress_stamp - ingress_stamp) & MASK96
    return difference >> 16 & MASK64


def add_residence(frame, ingress_stamp, egress_stamp):
    if not is_event(frame):
        return bytes(frame)
    units = residence_units(ingress_stamp, egress_stamp)
    return write_correction(frame, read_correction(frame) + units)
