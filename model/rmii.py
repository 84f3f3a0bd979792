"""RMII framing"""

PREAMBLE = bytes([0x55] * 7 + [0xD5])


def byte_to_dibits(byte):
    return [(byte >> shift) & 3 for shift in (0, 2, 4, 6)]


def frame_to_dibits(frame):
    dibits = []
    for byte in PREAMBLE + bytes(frame):
        dibits.extend(byte_to_dibits(byte))
    return dibits


# Accept any preamble length of at least one 01 dibit before the SFD,
# which ends on the dibit 11.
def dibits_to_frame(dibits):
    index = 0
    seen_preamble = False
    while index < len(dibits):
        if dibits[index] == 1:
            seen_preamble = True
        elif dibits[index] == 3 and seen_preamble:
            break
        else:
            seen_preamble = False
        index += 1
    else:
        raise ValueError("no SFD")

    body = dibits[index + 1:]
    if len(body) % 4:
        raise ValueError("frame is not a whole number of bytes")
    return bytes(
        body[n] | body[n + 1] << 2 | body[n + 2] << 4 | body[n + 3] << 6
        for n in range(0, len(body), 4)
    )


def frame_time_bytes(length, gap):
    return gap + len(PREAMBLE) + length
