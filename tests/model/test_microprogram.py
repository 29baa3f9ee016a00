import random
import re
import unittest

from support import ROOT

from model import p384
from model import microprogram as mp

DOC = ROOT / "doc" / "microprograms.rst"


def simple_tables(text):
    """Data rows of every RST simple table, continuation lines joined."""
    lines = text.splitlines()
    rule = re.compile(r"=+( +=+)+")
    tables = []
    index = 0
    while index < len(lines):
        if not rule.fullmatch(lines[index]):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[index])]
        rules = [index]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if rule.fullmatch(lines[index]):
                rules.append(index)
            index += 1
        rows = []
        for line in lines[rules[1] + 1:rules[-1]]:
            cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
        tables.append(rows)
        index += 1
    return tables


def simple_table(text, first_cell):
    """The rows of the simple table that has a row starting with first_cell."""
    for rows in simple_tables(text):
        if any(row[0] == first_cell for row in rows):
            return rows
    raise AssertionError("no table with a row " + first_cell)


def slot_set(text):
    """'S2, S3', 'S1 to S9', 'every word (0 to 63)' or 'none' as word indices."""
    words = set()
    if text.startswith("every word"):
        return set(range(64))
    if text == "none":
        return words
    for part in text.split(","):
        match = re.fullmatch(r"\s*S(\d)(?: to S(\d))?\s*", part)
        if not match:
            raise AssertionError("cannot read slots '%s'" % text)
        last = int(match.group(2) or match.group(1))
        for slot in range(int(match.group(1)), last + 1):
            words.update(range(6 * slot, 6 * slot + 6))
    return words


class ListingShape(unittest.TestCase):
    def test_programs_present(self):
        listing = mp.Listing()
        for name in ("CLEAR", "POINT_CHECK", "KEYGEN", "ECDH", "SIGN", "LADDER", "MODMUL_P", "MODMUL_N",
                     "SMUL", "INVP"):
            self.assertIn(name, listing.labels)

    def test_bad_listing_is_refused(self):
        with self.assertRaises(mp.ListingError):
            mp.Listing.parse_instruction("012  MUL   S6, S9, p")
        with self.assertRaises(mp.ListingError):
            mp.Listing.parse_instruction("012  FOO   S6")


class Programs(unittest.TestCase):
    def setUp(self):
        self.text = DOC.read_text()

    def test_issue_counts_match_the_description(self):
        rows = {row[0]: row[1] for row in simple_table(self.text, "ladder step")}
        generator = random.Random(31)
        machine = mp.Machine()
        for name in ("KEYGEN", "ECDH", "SIGN", "POINT_CHECK"):
            machine.memory.clear()
            machine.memory.set_slot(5, generator.randrange(1, p384.N - 1))
            machine.memory.set_slot(4, generator.randrange(1, p384.N))
            machine.memory.set_slot(9, p384.GX)
            machine.multiplications = 0
            machine.run(name)
            self.assertEqual(machine.multiplications, int(rows[name].replace(",", "")), name)

    def test_erasure(self):
        rows = simple_table(self.text, "0")
        generator = random.Random(32)
        point = p384.affine_mult(generator.randrange(1, p384.N), p384.G)
        for row in rows:
            name, cleared = row[1], row[5]
            machine = mp.Machine()
            for slot in range(10):
                machine.memory.set_slot(slot, generator.randrange(1, p384.N - 1))
            machine.memory.words[60:64] = [1, 2, 3, 4]
            machine.memory.set_slot(9, point[0])
            machine.memory.set_slot(4, point[1])
            machine.run(name)
            for word in slot_set(cleared):
                self.assertEqual(machine.memory.words[word], 0, "%s word %d" % (name, word))

    def test_start_step_shortens_every_loop(self):
        for start_step in (0, 200, 383, 384, 500):
            seen = []
            machine = mp.Machine(start_step=start_step)
            machine.on_iteration = lambda address, iteration, memory: seen.append(iteration)
            machine.memory.set_slot(5, 12345)
            machine.run("LADDER")
            self.assertEqual(seen, list(range(start_step, 384)))

    def test_fix_and_unfix(self):
        machine = mp.Machine()
        for scalar in (1, 2, p384.R - p384.N - 1, p384.R - p384.N, p384.N - 2, p384.N - 1):
            machine.memory.set_slot(5, scalar)
            machine.execute(mp.Listing.parse_instruction("142  FIX   S5, S5, N, n"), False, None, True)
            self.assertEqual(machine.memory.slot(5), p384.ladder_scalar(scalar) - p384.R)
            machine.execute(mp.Listing.parse_instruction("056  UNFIX S5, S5, N, n"), False, None, True)
            self.assertEqual(machine.memory.slot(5), scalar)

    def test_zero_flags(self):
        # a key with e + r d = 0 mod n makes s zero, which SIGN reports
        generator = random.Random(33)
        nonce = generator.randrange(1, p384.N - 1)
        e = generator.getrandbits(384)
        r = p384.scalar_mult_x(nonce, p384.G) % p384.N
        key = (-e * pow(r, -1, p384.N)) % p384.N
        machine = mp.Machine()
        machine.memory.set_slot(4, key)
        machine.memory.set_slot(5, nonce)
        machine.memory.set_slot(9, e)
        status = machine.run("SIGN")
        self.assertEqual(status, 1 << mp.S_ZERO)
        self.assertEqual(mp.ListingEngine().signature(e.to_bytes(48, "big"), key, nonce), (0, 0))

    def test_modmul_programs(self):
        generator = random.Random(34)
        for name, modulus in (("MODMUL_P", p384.P), ("MODMUL_N", p384.N)):
            machine = mp.Machine()
            a, b = generator.randrange(modulus), generator.randrange(modulus)
            machine.memory.set_slot(0, a)
            machine.memory.set_slot(1, b)
            machine.run(name)
            self.assertEqual(machine.memory.slot(2), p384.mont_mul(a, b, modulus))
            self.assertEqual(machine.multiplications, 1)


if __name__ == "__main__":
    unittest.main()
