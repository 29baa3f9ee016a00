#!/usr/bin/env python3
"""Writes transcript_ops.txt, the operation list of the transcript unit test.

Usage: gen_transcript.py OUTPUT
The list is fixed by the seed below, so the committed file can be checked against a fresh run.

Operations, one a line (numbers in hex are marked):
  A n word        append n bytes from the 64-bit word (hex), first byte in bits 63:56
  C cmd kind      transcript command
  P kind beats b  forwarded message of that many beats, b valid bytes in the last (0 for 8),
                  followed by one "B word" line a beat
  G w0 .. w5      six digest beats (hex), last on the sixth
  G2 w0 .. w5     two digests back to back, on this line and the next, each logged and
                  acknowledged as it arrives
  PC kind beats b cmd k   a forwarded message as P, with a command given once its first
                  beat is taken
  X beats at      stray digest beats, last on beat "at" (-1 for none), each on a "B word" line
  Q n             the message sink takes n more beats and then stalls (-1: no limit)
  W               wait for a digest, log it and acknowledge it
  F               log the fill
  H               log the chain hash
  R               reset once the link is idle
  RM cycles       reset that many cycles after the previous command, whatever is in flight
"""

import random
import sys

SEED = 20260101

CLEAR_ALL, VCA_END, CLEAR_TAIL, CHECKPOINT, RESTORE, HASH_TAIL, HASH_SESSION, LATCH_CHAIN_HASH = range(8)


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def word(self):
        return self.rng.getrandbits(64)

    def append(self, count, word=None):
        self.lines.append("A %d %016x" % (count, self.word() if word is None else word))

    def append_bytes(self, total):
        """Appends of random sizes that add up to total bytes."""
        while total > 0:
            count = min(total, self.rng.randint(1, 8))
            self.append(count)
            total -= count

    def command(self, code, kind=0):
        self.lines.append("C %d %d" % (code, kind))

    def forward(self, kind, length):
        beats = (length + 7) // 8
        self.lines.append("P %d %d %d" % (kind, beats, length % 8))
        for _ in range(beats):
            self.lines.append("B %016x" % self.word())

    def forward_with_command(self, kind, length, code, command_kind=0):
        beats = (length + 7) // 8
        self.lines.append("PC %d %d %d %d %d" % (kind, beats, length % 8, code, command_kind))
        for _ in range(beats):
            self.lines.append("B %016x" % self.word())

    def digest(self):
        self.lines.append("G " + " ".join("%016x" % self.word() for _ in range(6)))

    def two_digests(self):
        self.lines.append("G2 " + " ".join("%016x" % self.word() for _ in range(6)))
        self.lines.append("G2 " + " ".join("%016x" % self.word() for _ in range(6)))

    def stray(self, beats, last_at):
        self.lines.append("X %d %d" % (beats, last_at))
        for _ in range(beats):
            self.lines.append("B %016x" % self.word())

    def plain(self, text):
        self.lines.append(text)


def build(rng):
    out = Writer(rng)

    out.plain("# digest beats before any message are dropped, then a chain hash is taken")
    out.digest()
    out.plain("W")
    out.stray(3, -1)
    out.plain("W")
    out.forward(0, 10)
    out.digest()
    out.plain("W")
    out.command(LATCH_CHAIN_HASH)
    out.plain("H")

    out.plain("# HASH_TAIL of every length modulo 8")
    for length in list(range(1, 25)) + [61, 100, 255, 256, 257, 1000]:
        out.command(CLEAR_ALL)
        out.append_bytes(length)
        out.command(HASH_TAIL, rng.randint(0, 2))
        out.plain("F")
    out.command(CLEAR_ALL)
    out.command(HASH_TAIL)
    out.plain("F")

    out.plain("# HASH_TAIL of tails at every start offset and of every length modulo 8, empty ones included")
    for vca in list(range(0, 17)) + [43]:
        for tail in list(range(0, 18)) + [31, 100]:
            out.command(CLEAR_ALL)
            out.append_bytes(vca)
            out.command(VCA_END)
            out.append_bytes(tail)
            out.command(HASH_TAIL, rng.randint(0, 2))

    out.plain("# HASH_TAIL up to the last byte of the log, from every start offset")
    out.command(CLEAR_ALL)
    for _ in range(475):
        out.append(8)
    out.command(CHECKPOINT)
    for offset in range(8):
        out.command(RESTORE)
        out.append_bytes(offset)
        out.command(VCA_END)
        out.append_bytes(4096 - 3800 - offset + rng.randint(0, 9))
        out.plain("F")
        out.command(HASH_TAIL, rng.randint(0, 2))

    out.plain("# HASH_SESSION with the VCA end at every offset and tails of every length")
    for vca in list(range(0, 17)) + [40, 216]:
        for tail in [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 17, 100]:
            if rng.random() < 0.5 and vca > 8 and tail > 9:
                continue
            out.command(CLEAR_ALL)
            out.append_bytes(vca)
            out.command(VCA_END)
            out.append_bytes(tail)
            out.command(HASH_SESSION, rng.randint(0, 2))

    out.plain("# checkpoint and restore")
    out.command(CLEAR_ALL)
    out.append_bytes(13)
    out.command(VCA_END)
    out.append_bytes(7)
    out.command(CHECKPOINT)
    out.append_bytes(29)
    out.plain("F")
    out.command(RESTORE)
    out.plain("F")
    out.command(HASH_SESSION, 2)
    out.append_bytes(5)
    out.command(HASH_TAIL)
    out.command(CHECKPOINT)
    out.append_bytes(30)
    out.command(CLEAR_TAIL)
    out.plain("F")
    out.append_bytes(20)
    out.command(RESTORE)
    out.plain("F")
    out.command(HASH_TAIL)
    out.command(CHECKPOINT)
    out.command(CLEAR_ALL)
    out.append_bytes(11)
    out.command(RESTORE)
    out.plain("F")
    out.append_bytes(9)
    out.command(HASH_TAIL)

    out.plain("# restore drops a held digest and reopens the discard window")
    out.command(CHECKPOINT)
    out.digest()
    out.command(RESTORE)
    out.plain("W")
    out.digest()
    out.plain("W")
    out.command(HASH_TAIL, 1)
    out.digest()
    out.plain("W")

    out.plain("# stray digest beats")
    out.stray(3, 2)
    out.digest()
    out.plain("W")
    out.stray(7, 6)
    out.digest()
    out.plain("W")
    out.stray(3, -1)
    out.command(HASH_TAIL)
    out.digest()
    out.plain("W")
    out.stray(2, -1)
    out.forward(1, 48)
    out.digest()
    out.plain("W")
    out.command(LATCH_CHAIN_HASH)
    out.plain("H")
    out.two_digests()
    out.command(LATCH_CHAIN_HASH)
    out.plain("H")
    out.stray(12, 11)
    out.plain("W")
    out.digest()
    out.plain("W")

    out.plain("# a restore while the last beat of a message still waits on the link")
    out.command(CLEAR_ALL)
    out.append_bytes(20)
    out.plain("Q 1")
    out.command(HASH_TAIL)
    out.command(CHECKPOINT)
    out.command(RESTORE)
    out.plain("Q -1")
    out.digest()
    out.plain("W")
    out.command(HASH_TAIL)
    out.digest()
    out.plain("W")

    out.plain("# commands taken while a forwarded message is open")
    for length, code in [(40, HASH_TAIL), (17, HASH_SESSION), (64, CHECKPOINT), (9, HASH_TAIL)]:
        out.append_bytes(rng.randint(1, 30))
        out.forward_with_command(rng.randint(0, 2), length, code, rng.randint(0, 2))

    out.plain("# overflow at exactly 4,096 bytes and one word more")
    out.command(CLEAR_ALL)
    for _ in range(512):
        out.append(8)
    out.plain("F")
    out.command(HASH_TAIL)
    out.append(8)
    out.plain("F")
    out.command(HASH_TAIL)
    out.command(VCA_END)
    out.command(HASH_TAIL)
    out.command(HASH_SESSION, 1)
    out.command(CLEAR_ALL)
    out.append_bytes(300)
    out.command(VCA_END)
    out.append_bytes(4093 - 300)
    out.plain("F")
    out.append(8)
    out.plain("F")
    out.command(HASH_SESSION)
    out.command(CLEAR_TAIL)
    out.plain("F")
    out.append_bytes(3795)
    out.plain("F")
    out.append(5)
    out.plain("F")
    out.command(HASH_TAIL)

    out.plain("# byte counts outside 1 to 8")
    out.command(CLEAR_ALL)
    for count in [3, 0, 9, 5, 15, 0, 1, 12]:
        out.append(count)
    out.plain("F")
    out.command(HASH_TAIL)

    out.plain("# reset in mid-message")
    out.command(CLEAR_ALL)
    out.append_bytes(300)
    out.command(HASH_TAIL)
    out.plain("RM 9")
    out.digest()
    out.plain("W")
    out.plain("H")
    out.plain("F")
    out.append_bytes(21)
    out.command(HASH_TAIL)
    out.digest()
    out.plain("W")
    out.command(LATCH_CHAIN_HASH)
    out.plain("H")
    out.command(CLEAR_ALL)
    out.append_bytes(64)
    out.command(HASH_SESSION)
    out.plain("RM 3")
    out.append_bytes(3)
    out.command(HASH_TAIL)
    out.plain("R")
    out.forward(2, 19)
    out.digest()
    out.plain("W")
    out.command(LATCH_CHAIN_HASH)

    out.plain("# random mix")
    for _ in range(700):
        pick = rng.random()
        if pick < 0.45:
            out.append(rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 0, 9]))
        elif pick < 0.55:
            out.command(rng.choice([VCA_END, CHECKPOINT, RESTORE, CLEAR_TAIL]))
        elif pick < 0.58:
            out.command(CLEAR_ALL)
        elif pick < 0.68:
            out.command(rng.choice([HASH_TAIL, HASH_SESSION]), rng.randint(0, 3))
        elif pick < 0.76:
            out.forward(rng.randint(0, 3), rng.randint(1, 40))
        elif pick < 0.82:
            out.digest()
            out.plain("W")
        elif pick < 0.84:
            out.two_digests()
        elif pick < 0.87:
            out.command(LATCH_CHAIN_HASH)
            out.plain("H")
        else:
            out.plain("F")
    out.plain("F")
    return out.lines


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    lines = build(random.Random(SEED))
    with open(sys.argv[1], "w") as handle:
        handle.write("# Generated by gen_transcript.py from seed %d; do not edit.\n" % SEED)
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
