"""Frame header and word packing"""

from dataclasses import dataclass

HEADER_BYTES = 20
VLAN_TPID = 0x8100
MIN_LENGTH = 64
MAX_LENGTH = 1522


@dataclass(frozen=True)
class Header:
    tagged: bool
    ethertype: int
    frame_id: int


def parse_header(frame):
    if len(frame) < HEADER_BYTES:
        raise ValueError("frame shorter than the classification header")
    tagged = (frame[12] << 8 | frame[13]) == VLAN_TPID
    base = 16 if tagged else 12
    return Header(
        tagged=tagged,
        ethertype=frame[base] << 8 | frame[base + 1],
        frame_id=frame[base + 2] << 8 | frame[base + 3],
    )


# Count half-words from byte 20, FCS bytes included. A last odd byte
# forms a half-word whose lower byte reads as 0.
def payload_halfwords(frame):
    payload = bytes(frame[HEADER_BYTES:])
    if len(payload) % 2:
        payload += b"\x00"
    return [payload[n] << 8 | payload[n + 1] for n in range(0, len(payload), 2)]


def replace_payload(frame, halfwords):
    out = bytearray(frame)
    for index, value in enumerate(halfwords):
        position = HEADER_BYTES + 2 * index
        out[position] = value >> 8
        if position + 1 < len(out):
            out[position + 1] = value & 0xFF
    return bytes(out)


def pack_words(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[n:n + 4], "little") for n in range(0, len(padded), 4)]


def unpack_words(words, length):
    data = b"".join(word.to_bytes(4, "little") for word in words)
    return data[:length]


def length_ok(frame):
    return MIN_LENGTH <= len(frame) <= MAX_LENGTH
