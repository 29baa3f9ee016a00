"""Point-multiply operations as the responder asks for them."""

from . import p384


class ReferenceEngine:
    """The operations from the model's own ladder and Fermat inversion.

    A start step skips the first steps of every ladder and exponentiation
    loop. With a start step of 0 the results are the true keys, secrets and
    signatures; with a later one they follow this model's loop order only,
    so debug-state vectors come from the microprogram interpreter instead.
    """

    def __init__(self, start_step=0):
        self.start_step = start_step

    def check_point(self, point):
        return p384.point_valid(point)

    def public_key(self, scalar):
        state = p384.ladder(scalar, p384.GX, self.start_step)
        return p384.recover_y(state, p384.G, self.start_step)

    def dhe_secret(self, scalar, point):
        x1, z1, _, _ = p384.ladder(scalar, point[0], self.start_step)
        return p384.affine_x(x1, z1, self.start_step)

    def signature(self, digest, key, nonce):
        """(r, s) for a given nonce; r or s may be 0, which the caller redraws."""
        e = p384.from_bytes(digest) % p384.N
        x1, z1, _, _ = p384.ladder(nonce, p384.GX, self.start_step)
        r = p384.affine_x(x1, z1, self.start_step) % p384.N
        nonce_mont = p384.to_mont(nonce, p384.N)
        inverse = p384.mont_inverse(nonce_mont, p384.N, self.start_step)
        sum_mont = p384.mod_add(p384.to_mont(e, p384.N),
                                p384.mont_mul(p384.to_mont(r, p384.N), p384.to_mont(key, p384.N), p384.N),
                                p384.N)
        s = p384.from_mont(p384.mont_mul(inverse, sum_mont, p384.N), p384.N)
        return r, s
