import hashlib
import random
import unittest

from support import ROOT, fixture

from model import p384
from model.microprogram import multiply


def probable_prime(value):
    """Miller-Rabin with fixed bases."""
    if value % 2 == 0:
        return False
    odd, shifts = value - 1, 0
    while odd % 2 == 0:
        odd //= 2
        shifts += 1
    for base in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43, 47, 53):
        x = pow(base, odd, value)
        if x in (1, value - 1):
            continue
        for _ in range(shifts - 1):
            x = x * x % value
            if x == value - 1:
                break
        else:
            return False
    return True


class CurveConstants(unittest.TestCase):
    def setUp(self):
        self.curve = fixture("p384_curve.txt")

    def test_model_matches_published_values(self):
        self.assertEqual(p384.P, self.curve["p"])
        self.assertEqual(p384.N, self.curve["n"])
        self.assertEqual(p384.B, self.curve["b"])
        self.assertEqual((p384.GX, p384.GY), (self.curve["gx"], self.curve["gy"]))

    def test_b_follows_from_the_seed(self):
        # curve generation from the seed: c from SHA-1, then b^2 c = -27 mod p
        seed = self.curve["seed"].to_bytes(20, "big")
        seed_value = int.from_bytes(seed, "big")
        c = int.from_bytes(hashlib.sha1(seed).digest(), "big") & ((1 << 63) - 1)
        for offset in (1, 2):
            word = ((seed_value + offset) % (1 << 160)).to_bytes(20, "big")
            c = (c << 160) | int.from_bytes(hashlib.sha1(word).digest(), "big")
        self.assertEqual((self.curve["b"] ** 2 * c + 27) % self.curve["p"], 0)

    def test_group(self):
        self.assertTrue(probable_prime(p384.P))
        self.assertTrue(probable_prime(p384.N))
        self.assertTrue(p384.on_curve(p384.G))
        self.assertIsNone(p384.affine_mult(p384.N, p384.G))
        self.assertEqual(p384.affine_mult(p384.N - 1, p384.G), (p384.GX, p384.P - p384.GY))

    def test_rtl_package_matches_model(self):
        constants = p384.package_constants(ROOT / "rtl" / "spdm_pkg.sv")
        expected = {
            "P384_P": p384.P, "P384_N": p384.N, "P384_B": p384.B, "P384_GX": p384.GX, "P384_GY": p384.GY,
            "N_PRIME_N": p384.N_PRIME[p384.N], "R2_MOD_P": p384.R2[p384.P], "R2_MOD_N": p384.R2[p384.N],
            "B_MONT": p384.B_MONT,
        }
        for name, value in expected.items():
            self.assertIn(name, constants)
            self.assertEqual(constants[name], value, name)


class Montgomery(unittest.TestCase):
    def operands(self, modulus, seed):
        generator = random.Random(seed)
        edges = [0, 1, 2, modulus - 1, modulus - 2, p384.R % modulus]
        pairs = [(a, b) for a in edges for b in edges]
        return pairs + [(generator.randrange(modulus), generator.randrange(modulus)) for _ in range(300)]

    def test_quotient_factor(self):
        self.assertEqual(p384.N_PRIME[p384.P], 1)
        self.assertEqual(p384.N_PRIME[p384.N], 0xE88FDC45)
        for modulus in (p384.P, p384.N):
            self.assertEqual((p384.N_PRIME[modulus] * modulus + 1) % (1 << 32), 0)

    def test_product_and_digit_trace(self):
        for modulus in (p384.P, p384.N):
            r_inverse = pow(p384.R, -1, modulus)
            for a, b in self.operands(modulus, modulus & 0xFFFF):
                result, trace = p384.mont_mul_trace(a, b, modulus)
                self.assertEqual(result, a * b * r_inverse % modulus)
                self.assertEqual(len(trace), 12)
                for index, accumulator in enumerate(trace):
                    shift = 32 * (index + 1)
                    low = a & ((1 << shift) - 1)
                    self.assertLess(accumulator, 2 * modulus)
                    self.assertEqual((accumulator << shift) % modulus, low * b % modulus)
                self.assertIn(trace[-1], (result, result + modulus))

    def test_listing_multiply_takes_any_a(self):
        generator = random.Random(7)
        for modulus in (p384.P, p384.N):
            r_inverse = pow(p384.R, -1, modulus)
            for _ in range(200):
                a = generator.randrange(modulus, p384.R) if generator.random() < 0.5 else generator.randrange(p384.R)
                b = generator.randrange(modulus)
                self.assertEqual(multiply(a, b, modulus), a * b * r_inverse % modulus)
            self.assertEqual(multiply(p384.R - 1, modulus - 1, modulus), (p384.R - 1) * (modulus - 1) * r_inverse % modulus)

    def test_domain_round_trip_and_inverse(self):
        generator = random.Random(8)
        for modulus in (p384.P, p384.N):
            for _ in range(20):
                value = generator.randrange(1, modulus)
                mont = p384.to_mont(value, modulus)
                self.assertEqual(mont, value * p384.R % modulus)
                self.assertEqual(p384.from_mont(mont, modulus), value)
                inverse = p384.from_mont(p384.mont_inverse(mont, modulus), modulus)
                self.assertEqual(inverse * value % modulus, 1)
            self.assertEqual(p384.mont_inverse(0, modulus), 0)

    def test_add_and_subtract(self):
        generator = random.Random(9)
        for modulus in (p384.P, p384.N):
            for _ in range(200):
                a, b = generator.randrange(modulus), generator.randrange(modulus)
                self.assertEqual(p384.mod_add(a, b, modulus), (a + b) % modulus)
                self.assertEqual(p384.mod_sub(a, b, modulus), (a - b) % modulus)

    def test_words(self):
        value = p384.GX
        words = p384.to_words(value)
        self.assertEqual(words[0], 0x3A545E3872760AB7)
        self.assertEqual(words[5], 0xAA87CA22BE8B0537)
        self.assertEqual(p384.from_words(words), value)


if __name__ == "__main__":
    unittest.main()
