"""Ethernet CRC-32"""

POLY_REFLECTED = 0xEDB88320
RESIDUE = 0xC704DD7B


def _make_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ POLY_REFLECTED if value & 1 else value >> 1
        table.append(value)
    return table


_TABLE = _make_table()


def crc_register(data, register=0xFFFFFFFF):
    for byte in data:
        register = (register >> 8) ^ _TABLE[(register ^ byte) & 0xFF]
    return register


def crc32(data):
    return crc_register(data) ^ 0xFFFFFFFF


def fcs_bytes(data):
    return crc32(data).to_bytes(4, "little")


def append_fcs(data):
    return bytes(data) + fcs_bytes(data)


def bit_reverse32(value):
    return int(f"{value:032b}"[::-1], 2)


# The register is kept reflected, so it is turned around before it is
# compared with the residue in its usual MSB-first form.
def residue(frame):
    return bit_reverse32(crc_register(frame))


def fcs_ok(frame):
    return len(frame) >= 4 and residue(frame) == RESIDUE
