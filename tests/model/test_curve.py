import hashlib
import random
import unittest

import support  # noqa: F401

from model import p384
from model import requests as rq
from model.engine import ReferenceEngine
from model.microprogram import ListingEngine, Machine

EDGE_SCALARS = (1, 2, 3, p384.N - 2)


class Ladder(unittest.TestCase):
    def test_fixed_scalar(self):
        for scalar in (1, 2, p384.R - p384.N - 1, p384.R - p384.N, p384.N - 1):
            fixed = p384.ladder_scalar(scalar)
            self.assertEqual(fixed >> 384, 1)
            self.assertEqual(fixed % p384.N, scalar)

    def test_ladder_against_double_and_add(self):
        generator = random.Random(21)
        scalars = list(EDGE_SCALARS) + [generator.randrange(1, p384.N - 1) for _ in range(4)]
        for scalar in scalars:
            self.assertEqual(p384.scalar_mult(scalar, p384.G), p384.affine_mult(scalar, p384.G), hex(scalar))

    def test_other_base_points(self):
        generator = random.Random(22)
        for _ in range(3):
            base = p384.affine_mult(generator.randrange(1, p384.N), p384.G)
            scalar = generator.randrange(1, p384.N - 1)
            self.assertEqual(p384.scalar_mult(scalar, base), p384.affine_mult(scalar, base))

    def test_scalar_n_minus_1(self):
        # R1 ends at infinity, so the x-coordinate is right and y-recovery gives (0, 0)
        self.assertEqual(p384.scalar_mult_x(p384.N - 1, p384.G), p384.GX)
        self.assertEqual(p384.scalar_mult(p384.N - 1, p384.G), (0, 0))
        self.assertEqual(ListingEngine().public_key(p384.N - 1), (0, 0))

    def test_listing_ladder_states_match_reference(self):
        generator = random.Random(23)
        scalar = generator.randrange(1, p384.N - 1)
        base = rq.review_points()["zero_x"]
        fixed = p384.ladder_scalar(scalar)
        base_mont = p384.to_mont(base[0], p384.P)
        expected = []
        state = p384.ladder_start(base_mont)
        for step in range(384):
            state = p384.ladder_step(state, (fixed >> (383 - step)) & 1, base_mont)
            expected.append(state)

        seen = []
        machine = Machine()
        ladder_loop = machine.listing.labels["SMUL_LOOP"]

        def record(address, iteration, memory):
            if address == ladder_loop:
                seen.append(tuple(memory.slot(index) for index in range(4)))

        machine.on_iteration = record
        machine.memory.set_slot(5, scalar)
        machine.memory.set_slot(9, base[0])
        machine.run("ECDH")
        self.assertEqual(seen, expected)


class Points(unittest.TestCase):
    def setUp(self):
        self.points = rq.review_points()

    def test_twist_point(self):
        x, y = self.points["twist"]
        self.assertIsNone(p384.sqrt_mod_p((1 - 3 + p384.B) % p384.P))
        self.assertEqual((-y * y) % p384.P, (1 - 3 + p384.B) % p384.P)
        self.assertFalse(p384.point_valid((x, y)))

    def test_review_points(self):
        self.assertFalse(p384.point_valid(self.points["off_curve"]))
        self.assertFalse(p384.point_valid(self.points["origin"]))
        self.assertTrue(p384.point_valid(self.points["zero_x"]))
        engine = ListingEngine()
        for name, point in self.points.items():
            self.assertEqual(engine.check_point(point), p384.point_valid(point), name)

    def test_coordinate_range(self):
        engine = ListingEngine()
        root = self.points["zero_x"][1]
        x, y = rq.small_y_point()
        self.assertTrue(engine.check_point((x, y)))
        self.assertFalse(engine.check_point((p384.P, root)))
        self.assertFalse(engine.check_point((x, y + p384.P)))

    def test_zero_x_base(self):
        # the additive differential addition stays correct with a base x of 0
        base = self.points["zero_x"]
        for scalar in (1, 2, 5, p384.N - 2, 0x1234567):
            self.assertEqual(p384.scalar_mult(scalar, base), p384.affine_mult(scalar, base))
            self.assertEqual(ListingEngine().dhe_secret(scalar, base), p384.affine_mult(scalar, base)[0])


class Operations(unittest.TestCase):
    def test_edge_scalars_through_listing(self):
        engine = ListingEngine()
        for scalar in EDGE_SCALARS:
            self.assertEqual(engine.public_key(scalar), p384.affine_mult(scalar, p384.G), hex(scalar))

    def test_sign_and_verify(self):
        generator = random.Random(24)
        listing = ListingEngine()
        reference = ReferenceEngine()
        for _ in range(2):
            key = generator.randrange(1, p384.N)
            nonce = generator.randrange(1, p384.N - 1)
            digest = hashlib.sha384(generator.randbytes(40)).digest()
            signature = p384.sign(digest, key, nonce)
            self.assertEqual(listing.signature(digest, key, nonce), signature)
            self.assertEqual(reference.signature(digest, key, nonce), signature)
            public = p384.affine_mult(key, p384.G)
            self.assertTrue(p384.verify(digest, public, signature))
            self.assertFalse(p384.verify(digest, public, (signature[0], signature[1] ^ 1)))

    def test_ecdh_agrees(self):
        generator = random.Random(25)
        first, second = generator.randrange(1, p384.N - 1), generator.randrange(1, p384.N - 1)
        engine = ListingEngine()
        first_public = engine.public_key(first)
        second_public = engine.public_key(second)
        self.assertEqual(engine.dhe_secret(first, second_public), engine.dhe_secret(second, first_public))
        self.assertEqual(engine.dhe_secret(first, second_public), p384.affine_mult(first * second % p384.N, p384.G)[0])

    def test_reference_engine_matches_listing_at_late_start(self):
        # both follow the same loop order only for the ladder, so compare the ladder alone
        for start_step in (380, 383):
            fixed_scalar = 0x1234567
            reference = p384.ladder(fixed_scalar, p384.GX, start_step)
            machine = Machine(start_step=start_step)
            machine.memory.set_slot(5, p384.ladder_scalar(fixed_scalar) & (p384.R - 1))
            state = p384.ladder_start(p384.to_mont(p384.GX, p384.P))
            for index, value in enumerate(state):
                machine.memory.set_slot(index, value)
            machine.memory.set_slot(4, p384.to_mont(p384.GX, p384.P))
            machine.run("LADDER")
            self.assertEqual(tuple(machine.memory.slot(index) for index in range(4)), reference)


if __name__ == "__main__":
    unittest.main()
