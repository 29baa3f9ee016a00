"""Requester-side messages, for the model's tests and the bench vectors."""

from . import p384


def get_version(version=0x10):
    return bytes([version, 0x84, 0, 0])


def get_capabilities(flags=0x000082C6, ct_exponent=12, version=0x11):
    return bytes([version, 0xE1, 0, 0, 0, ct_exponent, 0, 0]) + flags.to_bytes(4, "little")


def algorithm_structure(kind, supported, extended=0):
    return bytes([kind, 0x20 | extended]) + supported.to_bytes(2, "little") + bytes(4 * extended)


DEFAULT_STRUCTURES = (
    (2, 0x0018),   # secp256r1, secp384r1
    (3, 0x0003),   # AES-128-GCM, AES-256-GCM
    (4, 0x0080),   # ECDSA P-384 for the requester
    (5, 0x0001),   # SPDM key schedule
)


def negotiate_algorithms(base_asym=0x00000090, base_hash=0x00000003, measurement=0x01,
                         structures=DEFAULT_STRUCTURES, ext_asym=0, ext_hash=0, length=None):
    body = bytes([measurement, 0]) + base_asym.to_bytes(4, "little") + base_hash.to_bytes(4, "little")
    body += bytes(12) + bytes([ext_asym, ext_hash, 0, 0]) + bytes(4 * (ext_asym + ext_hash))
    tables = b"".join(algorithm_structure(*structure) for structure in structures)
    total = 4 + 2 + len(body) + len(tables)
    if length is None:
        length = total
    return bytes([0x11, 0xE3, len(structures), 0]) + length.to_bytes(2, "little") + body + tables


def get_digests():
    return bytes([0x11, 0x81, 0, 0])


def get_certificate(offset, length, slot=0):
    return bytes([0x11, 0x82, slot, 0]) + offset.to_bytes(2, "little") + length.to_bytes(2, "little")


def get_measurements(operation, signed=False, nonce=bytes(32), slot=0):
    if not signed:
        return bytes([0x11, 0xE0, 0, operation])
    return bytes([0x11, 0xE0, 1, operation]) + bytes(nonce) + bytes([slot])


def key_exchange(point, summary_type=0, slot=0, session_id=0xFFFE, random_data=bytes(32), opaque=b""):
    message = bytes([0x11, 0xE4, summary_type, slot]) + session_id.to_bytes(2, "little") + bytes(2)
    message += bytes(random_data) + p384.to_bytes(point[0]) + p384.to_bytes(point[1])
    return message + len(opaque).to_bytes(2, "little") + bytes(opaque)


def opaque_filling(object_words):
    """OpaqueData that makes KEY_EXCHANGE a DOE object of `object_words` DWORDs."""
    return bytes((index * 5 + 1) & 0xFF for index in range(4 * (object_words - 2) - 138))


def vca():
    """The usual VCA sequence."""
    return [get_version(), get_capabilities(), negotiate_algorithms()]


# requester key used by the scenarios
REQUESTER_KEY = 0x5A17C0FFEE_0000_1111_2222_3333_4444_5555_6666_7777_8888_9999_AAAA_BBBB_CCCC_DDDD_EEEE_FFFF_0123_4567_89AB_CDEF


def requester_point():
    return p384.affine_mult(REQUESTER_KEY, p384.G)


def review_points():
    """The design review's requester points, by name."""
    twist_y = p384.sqrt_mod_p((-(1 - 3 + p384.B)) % p384.P)
    return {
        "twist": (1, twist_y),
        "off_curve": (p384.GX, (p384.GY + 1) % p384.P),
        "zero_x": (0, p384.sqrt_mod_p(p384.B)),
        "origin": (0, 0),
    }


def small_y_point():
    """A curve point with a small y, so that y + p still fits in 48 bytes."""
    for y in range(1, 100):
        roots = cubic_roots((p384.B - y * y) % p384.P)
        if roots:
            return min(roots), y
    raise RuntimeError("no point found")


def cubic_roots(constant):
    """Roots of x^3 - 3x + constant mod p, by gcd with x^p - x and random splits."""
    modulus = [constant, p384.P - 3, 0, 1]
    power = poly_power([0, 1], p384.P, modulus)
    common = poly_gcd(modulus, poly_sub(power, [0, 1]))
    roots = []
    split(common, roots, 1)
    return sorted(roots)


def split(factor, roots, seed):
    degree = len(factor) - 1
    if degree == 0:
        return
    if degree == 1:
        roots.append((-factor[0] * pow(factor[1], -1, p384.P)) % p384.P)
        return
    while True:
        seed += 1
        half = poly_power([seed, 1], (p384.P - 1) // 2, factor)
        part = poly_gcd(factor, poly_sub(half, [1]))
        if 0 < len(part) - 1 < degree:
            split(part, roots, seed)
            split(poly_divide(factor, part)[0], roots, seed)
            return


def poly_trim(poly):
    poly = [value % p384.P for value in poly]
    while len(poly) > 1 and poly[-1] == 0:
        poly.pop()
    return poly


def poly_sub(first, second):
    size = max(len(first), len(second))
    return poly_trim([(first[i] if i < len(first) else 0) - (second[i] if i < len(second) else 0) for i in range(size)])


def poly_multiply(first, second):
    result = [0] * (len(first) + len(second) - 1)
    for i, a in enumerate(first):
        for j, b in enumerate(second):
            result[i + j] += a * b
    return poly_trim(result)


def poly_divide(numerator, denominator):
    numerator = poly_trim(numerator)
    denominator = poly_trim(denominator)
    inverse = pow(denominator[-1], -1, p384.P)
    quotient = [0] * max(1, len(numerator) - len(denominator) + 1)
    while len(numerator) >= len(denominator) and numerator != [0]:
        shift = len(numerator) - len(denominator)
        factor = numerator[-1] * inverse % p384.P
        quotient[shift] = factor
        numerator = poly_sub(numerator, [0] * shift + [factor * value for value in denominator])
    return poly_trim(quotient), numerator


def poly_power(base, exponent, modulus):
    result = [1]
    base = poly_divide(base, modulus)[1]
    while exponent:
        if exponent & 1:
            result = poly_divide(poly_multiply(result, base), modulus)[1]
        base = poly_divide(poly_multiply(base, base), modulus)[1]
        exponent >>= 1
    return result


def poly_gcd(first, second):
    first, second = poly_trim(first), poly_trim(second)
    while second != [0]:
        first, second = second, poly_divide(first, second)[1]
    inverse = pow(first[-1], -1, p384.P)
    return poly_trim([value * inverse for value in first])
