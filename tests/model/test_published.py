import hashlib
import unittest

from support import fixture

from model import p384
from model.microprogram import ListingEngine


class Rfc6979(unittest.TestCase):
    def setUp(self):
        self.values = fixture("rfc6979_p384.txt")
        self.engine = ListingEngine()

    def test_public_key(self):
        public = (self.values["ux"], self.values["uy"])
        self.assertEqual(p384.affine_mult(self.values["x"], p384.G), public)
        self.assertEqual(self.engine.public_key(self.values["x"]), public)

    def test_signatures(self):
        public = (self.values["ux"], self.values["uy"])
        for message in ("sample", "test"):
            digest = hashlib.sha384(message.encode()).digest()
            expected = (self.values[message + ".r"], self.values[message + ".s"])
            nonce = self.values[message + ".k"]
            self.assertEqual(self.engine.signature(digest, self.values["x"], nonce), expected, message)
            self.assertEqual(p384.sign(digest, self.values["x"], nonce), expected, message)
            self.assertTrue(p384.verify(digest, public, expected))


class Rfc5903(unittest.TestCase):
    def setUp(self):
        self.values = fixture("rfc5903_p384.txt")
        self.engine = ListingEngine()

    def test_public_values(self):
        self.assertEqual(self.engine.public_key(self.values["i"]), (self.values["gix"], self.values["giy"]))
        self.assertEqual(self.engine.public_key(self.values["r"]), (self.values["grx"], self.values["gry"]))

    def test_shared_secret(self):
        gi = (self.values["gix"], self.values["giy"])
        gr = (self.values["grx"], self.values["gry"])
        self.assertEqual(self.engine.dhe_secret(self.values["i"], gr), self.values["girx"])
        self.assertEqual(self.engine.dhe_secret(self.values["r"], gi), self.values["girx"])
        self.assertEqual(p384.affine_mult(self.values["i"], gr), (self.values["girx"], self.values["giry"]))


if __name__ == "__main__":
    unittest.main()
