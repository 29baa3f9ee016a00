"""P-384 arithmetic as the datapath does it, and plain references to check it."""

from pathlib import Path
import re

P = 2**384 - 2**128 - 2**96 + 2**32 - 1
N = 0xFFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF_C7634D81_F4372DDF_581A0DB2_48B0A77A_ECEC196A_CCC52973
A = P - 3
B = 0xB3312FA7_E23EE7E4_988E056B_E3F82D19_181D9C6E_FE814112_0314088F_5013875A_C656398D_8A2ED19D_2A85C8ED_D3EC2AEF
GX = 0xAA87CA22_BE8B0537_8EB1C71E_F320AD74_6E1D3B62_8BA79B98_59F741E0_82542A38_5502F25D_BF55296C_3A545E38_72760AB7
GY = 0x3617DE4A_96262C6F_5D9E98BF_9292DC29_F8F41DBD_289A147C_E9DA3113_B5F0B8C0_0A60B1CE_1D7E819D_7A431D7C_90EA0E5F
G = (GX, GY)

# Montgomery domain
BITS = 384
R = 1 << BITS
DIGIT_BITS = 32
DIGITS = BITS // DIGIT_BITS
DIGIT_MASK = (1 << DIGIT_BITS) - 1
WORDS = 6
WORD_MASK = (1 << 64) - 1


def quotient_factor(modulus):
    return (-pow(modulus, -1, 1 << DIGIT_BITS)) % (1 << DIGIT_BITS)


N_PRIME = {P: quotient_factor(P), N: quotient_factor(N)}
R2 = {P: R * R % P, N: R * R % N}
B_MONT = B * R % P


def package_constants(path):
    """Read the localparams of the RTL package, so tests can hold them to the model."""
    text = Path(path).read_text()
    constants = {}
    for match in re.finditer(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'h([0-9A-Fa-f_]+)\s*;", text):
        constants[match.group(1)] = int(match.group(2).replace("_", ""), 16)
    return constants


# word and digit views
def to_words(value):
    """Six 64-bit words, least significant first, as the field memory holds them."""
    return [(value >> (64 * index)) & WORD_MASK for index in range(WORDS)]


def from_words(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & WORD_MASK) << (64 * index)
    return value


def digits(value):
    return [(value >> (DIGIT_BITS * index)) & DIGIT_MASK for index in range(DIGITS)]


def to_bytes(value, length=48):
    return value.to_bytes(length, "big")


def from_bytes(data):
    return int.from_bytes(data, "big")


# Montgomery multiplication
def mont_mul_trace(a, b, modulus):
    """Word-serial Montgomery product with 32-bit digits of a.

    Returns the reduced product and the accumulator after each digit. For
    digit i the accumulator first takes a(i)*b, then q(i)*m with q(i) from its
    low digit, and is shifted down one digit.
    """
    if not (0 <= a < modulus and 0 <= b < modulus):
        raise ValueError("operands must be reduced")
    factor = N_PRIME[modulus]
    accumulator = 0
    trace = []
    for digit in digits(a):
        accumulator += digit * b
        quotient = ((accumulator & DIGIT_MASK) * factor) & DIGIT_MASK
        accumulator += quotient * modulus
        assert accumulator & DIGIT_MASK == 0
        accumulator >>= DIGIT_BITS
        trace.append(accumulator)
    assert accumulator < 2 * modulus
    if accumulator >= modulus:
        accumulator -= modulus
    return accumulator, trace


def mont_mul(a, b, modulus):
    return mont_mul_trace(a, b, modulus)[0]


def mod_add(a, b, modulus):
    total = a + b
    return total - modulus if total >= modulus else total


def mod_sub(a, b, modulus):
    difference = a - b
    return difference + modulus if difference < 0 else difference


def to_mont(value, modulus):
    return mont_mul(value % modulus, R2[modulus], modulus)


def from_mont(value, modulus):
    return mont_mul(value, 1, modulus)


def mont_pow(base, exponent, modulus, bits=BITS, start_step=0):
    """Left-to-right square and multiply in the Montgomery domain.

    Step j handles exponent bit bits-1-j. A start step skips the first steps,
    so the result is then no longer base^exponent.
    """
    result = R % modulus
    for step in range(start_step, bits):
        result = mont_mul(result, result, modulus)
        if (exponent >> (bits - 1 - step)) & 1:
            result = mont_mul(result, base, modulus)
    return result


def mont_inverse(value, modulus, start_step=0):
    """Fermat inversion of a Montgomery-domain value, result in the domain."""
    return mont_pow(value, modulus - 2, modulus, start_step=start_step)


# affine reference, plain integers
def on_curve(point):
    x, y = point
    return (y * y - (x * x * x + A * x + B)) % P == 0


def point_valid(point):
    """The requester-key check: both coordinates below p and on the curve."""
    x, y = point
    return 0 <= x < P and 0 <= y < P and on_curve(point)


def affine_add(first, second):
    if first is None:
        return second
    if second is None:
        return first
    if first[0] == second[0]:
        if (first[1] + second[1]) % P == 0:
            return None
        slope = (3 * first[0] * first[0] + A) * pow(2 * first[1], -1, P) % P
    else:
        slope = (second[1] - first[1]) * pow(second[0] - first[0], -1, P) % P
    x = (slope * slope - first[0] - second[0]) % P
    return (x, (slope * (first[0] - x) - first[1]) % P)


def affine_mult(scalar, point):
    """Plain double-and-add, the reference for the ladder."""
    result = None
    for bit in bin(scalar)[2:] if scalar > 0 else "":
        result = affine_add(result, result)
        if bit == "1":
            result = affine_add(result, point)
    return result


def sqrt_mod_p(value):
    """Square root mod p (p = 3 mod 4), or None."""
    root = pow(value, (P + 1) // 4, P)
    return root if root * root % P == value % P else None


# x-only ladder in the Montgomery domain
def ladder_scalar(scalar):
    """The fixed 385-bit scalar: k + n, or k + 2n when k + n has no bit 384."""
    fixed = scalar + N
    if fixed >> BITS == 0:
        fixed += N
    assert fixed >> BITS == 1
    return fixed


def ladder_double(x, z, b_mont=B_MONT):
    """Brier-Joye doubling, a = -3, Montgomery-domain X and Z."""
    m = lambda u, v: mont_mul(u, v, P)
    add = lambda u, v: mod_add(u, v, P)
    sub = lambda u, v: mod_sub(u, v, P)
    xx = m(x, x)
    zz = m(z, z)
    three_zz = add(add(zz, zz), zz)
    t = add(xx, three_zz)                  # X^2 - aZ^2
    t2 = m(t, t)
    xz = m(x, z)
    bzz = m(b_mont, zz)
    bxz3 = m(bzz, xz)                      # b X Z^3
    eight = add(bxz3, bxz3)
    eight = add(eight, eight)
    eight = add(eight, eight)
    x_out = sub(t2, eight)
    u = sub(xx, three_zz)                  # X^2 + aZ^2
    v = add(m(x, u), m(bzz, z))            # X^3 + aXZ^2 + bZ^3
    zv = m(z, v)
    z_out = add(zv, zv)
    z_out = add(z_out, z_out)
    return x_out, z_out


def ladder_add(x1, z1, x2, z2, base_x, b_mont=B_MONT):
    """Additive Brier-Joye differential addition with an affine difference."""
    m = lambda u, v: mont_mul(u, v, P)
    add = lambda u, v: mod_add(u, v, P)
    sub = lambda u, v: mod_sub(u, v, P)
    x1z2 = m(x1, z2)
    x2z1 = m(x2, z1)
    x1x2 = m(x1, x2)
    z1z2 = m(z1, z2)
    three = add(add(z1z2, z1z2), z1z2)
    first = m(add(x1z2, x2z1), sub(x1x2, three))
    first = add(first, first)
    second = m(m(b_mont, z1z2), z1z2)
    second = add(second, second)
    second = add(second, second)
    difference = sub(x1z2, x2z1)
    z_out = m(difference, difference)
    x_out = sub(add(first, second), m(base_x, z_out))
    return x_out, z_out


def ladder_start(base_x_mont):
    """R0 = P, R1 = 2P, for the top bit of the fixed scalar."""
    one = R % P
    x2, z2 = ladder_double(base_x_mont, one)
    return (base_x_mont, one, x2, z2)


def ladder_step(state, bit, base_x_mont):
    """One step on (X1, Z1, X2, Z2): the addressed swap by bit, then add and double."""
    x1, z1, x2, z2 = state
    if bit:
        sum_point = ladder_add(x1, z1, x2, z2, base_x_mont)
        double = ladder_double(x2, z2)
        return (sum_point[0], sum_point[1], double[0], double[1])
    sum_point = ladder_add(x1, z1, x2, z2, base_x_mont)
    double = ladder_double(x1, z1)
    return (double[0], double[1], sum_point[0], sum_point[1])


def ladder(scalar, base_x, start_step=0):
    """The 384-step ladder from bit 383 of the fixed scalar down to bit 0."""
    fixed = ladder_scalar(scalar)
    base_x_mont = to_mont(base_x, P)
    state = ladder_start(base_x_mont)
    for step in range(start_step, BITS):
        state = ladder_step(state, (fixed >> (BITS - 1 - step)) & 1, base_x_mont)
    return state


def affine_x(x_mont, z_mont, start_step=0):
    """X / Z by Fermat inversion, so Z = 0 gives 0 as the datapath does."""
    return from_mont(mont_mul(x_mont, mont_inverse(z_mont, P, start_step), P), P)


def recover_y(state, point, start_step=0):
    """Okeya-Sakurai y-recovery of Q = (X1:Z1) given Q + P = (X2:Z2) and P.

    A zero Z gives a zero denominator, whose Fermat inverse is 0, so an end
    state at infinity comes out as (0, 0).
    """
    x1, z1, x2, z2 = state
    px = to_mont(point[0], P)
    py = to_mont(point[1], P)
    m = lambda u, v: mont_mul(u, v, P)
    add = lambda u, v: mod_add(u, v, P)
    sub = lambda u, v: mod_sub(u, v, P)
    a_mont = to_mont(A, P)
    pz1 = m(px, z1)
    numerator = add(m(m(add(B_MONT, B_MONT), m(z1, z1)), z2),
                    m(z2, m(add(m(a_mont, z1), m(px, x1)), add(pz1, x1))))
    difference = sub(pz1, x1)
    numerator = sub(numerator, m(x2, m(difference, difference)))
    denominator = m(m(add(py, py), m(z1, z1)), z2)
    inverse = mont_inverse(denominator, P, start_step)
    x = m(m(m(m(add(py, py), z1), z2), x1), inverse)
    y = m(numerator, inverse)
    return (from_mont(x, P), from_mont(y, P))


def scalar_mult(scalar, point):
    """Affine k*P by the ladder and y-recovery."""
    state = ladder(scalar, point[0])
    return recover_y(state, point)


def scalar_mult_x(scalar, point):
    x1, z1, _, _ = ladder(scalar, point[0])
    return affine_x(x1, z1)


# ECDSA and ECDH
def sign(digest, key, nonce):
    """ECDSA signature (r, s) of a 48-byte digest, or None if r or s is 0."""
    e = from_bytes(digest) if isinstance(digest, (bytes, bytearray)) else digest
    x = scalar_mult_x(nonce, G)
    r = x % N
    if r == 0:
        return None
    s = pow(nonce, -1, N) * (e + r * key) % N
    if s == 0:
        return None
    return r, s


def verify(digest, public, signature):
    """Textbook ECDSA verification in affine arithmetic."""
    e = from_bytes(digest) if isinstance(digest, (bytes, bytearray)) else digest
    r, s = signature
    if not (1 <= r < N and 1 <= s < N):
        return False
    w = pow(s, -1, N)
    point = affine_add(affine_mult(e * w % N, G), affine_mult(r * w % N, public))
    return point is not None and point[0] % N == r


def ecdh(scalar, point):
    """x-coordinate of k*Q, the DHE secret."""
    return scalar_mult_x(scalar, point)


def scalar_in_range(value):
    """DRBG scalars: [1, n-2]."""
    return 1 <= value <= N - 2


def key_in_range(value):
    """Signing keys: [1, n-1]."""
    return 1 <= value <= N - 1
