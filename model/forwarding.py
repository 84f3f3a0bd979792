"""Forwarding entries"""

from dataclasses import dataclass

TABLE_ROWS = 256


@dataclass(frozen=True)
class Forward:
    egress: int = 0
    cut: bool = False
    slot_off: int = 0
    slot_len: int = 0
    reserved: int = 0

    def word(self):
        return ((self.reserved & 0xFF) << 24 | (self.slot_len & 0xFF) << 16
                | (self.slot_off & 0xFF) << 8 | (self.cut & 1) << 4 | (self.egress & 0xF))

    def egress_mask(self, ingress_port):
        return self.egress & ~(1 << ingress_port) & 0xF

    def in_slot(self, index):
        if index < self.slot_off:
            return False
        return self.slot_len == 0 or index < self.slot_off + self.slot_len


def forward_from_word(word):
    return Forward(
        egress=word & 0xF,
        cut=bool(word >> 4 & 1),
        slot_off=word >> 8 & 0xFF,
        slot_len=word >> 16 & 0xFF,
        reserved=word >> 24 & 0xFF,
    )
