"""Classifier"""

from dataclasses import dataclass

ENTRIES = 16


@dataclass(frozen=True)
class Entry:
    ethertype: int = 0
    fid_lo: int = 0
    fid_hi: int = 0
    context: int = 0
    base: int = 0
    rows: int = 0
    enable: bool = False

    def matches(self, ethertype, frame_id):
        return (self.enable and self.ethertype == ethertype
                and self.fid_lo <= frame_id <= self.fid_hi)

    def row(self, frame_id):
        offset = (frame_id - self.fid_lo) & 0xFFFF
        if offset > self.rows:
            offset = 0
        return (self.base + offset) % 256

    # Register images
    def ethertype_word(self):
        return self.ethertype & 0xFFFF

    def fid_word(self):
        return (self.fid_hi & 0xFFFF) << 16 | (self.fid_lo & 0xFFFF)

    def cfg_word(self):
        return ((self.enable & 1) << 31 | (self.rows & 0xFF) << 16
                | (self.base & 0xFF) << 8 | (self.context & 0x3F))


def entry_from_words(ethertype_word, fid_word, cfg_word):
    return Entry(
        ethertype=ethertype_word & 0xFFFF,
        fid_lo=fid_word & 0xFFFF,
        fid_hi=fid_word >> 16 & 0xFFFF,
        context=cfg_word & 0x3F,
        base=cfg_word >> 8 & 0xFF,
        rows=cfg_word >> 16 & 0xFF,
        enable=bool(cfg_word >> 31 & 1),
    )


@dataclass(frozen=True)
class Match:
    index: int
    context: int
    row: int


class Classifier:
    def __init__(self):
        self.active = [Entry() for _ in range(ENTRIES)]
        self.shadow_ethertype = [0] * ENTRIES
        self.shadow_fid = [0] * ENTRIES

    # Commit the two shadow words with the third
    def write(self, entry, word, data):
        if word == 0:
            self.shadow_ethertype[entry] = data & 0xFFFF
        elif word == 1:
            self.shadow_fid[entry] = data & 0xFFFFFFFF
        elif word == 2:
            self.active[entry] = entry_from_words(
                self.shadow_ethertype[entry], self.shadow_fid[entry], data)

    def read(self, entry, word):
        active = self.active[entry]
        return (active.ethertype_word(), active.fid_word(), active.cfg_word(), 0)[word]

    def lookup(self, ethertype, frame_id):
        for index, entry in enumerate(self.active):
            if entry.matches(ethertype, frame_id):
                return Match(index, entry.context, entry.row(frame_id))
        return None
