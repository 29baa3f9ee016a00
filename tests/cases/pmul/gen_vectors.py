#!/usr/bin/env python3
"""Writes vectors.hex, the cases of the point-multiply unit test.

Each case is a field-memory image, a program and the image and status that
the microprogram listing gives for it. Every case of a full program is also
checked here against plain P-384 arithmetic before it is written.
Run without arguments to rewrite vectors.hex, or with --check to compare.
"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "unit" / "pmul"))

import golden as g  # noqa: E402

OUTPUT = HERE / "vectors.hex"
RECORD_WORDS = 133

PROGRAM = {name: number for number, name in g.PROGRAMS.items()}


def slot_value(memory, slot):
    return g.value_of(memory[6 * slot:6 * slot + 6])


def put(memory, slot, value):
    memory[6 * slot:6 * slot + 6] = g.words_of(value)


def noise(rng):
    return [rng.getrandbits(64) for _ in range(64)]


def sqrt_mod_p(value):
    root = pow(value, (g.P + 1) // 4, g.P)
    assert root * root % g.P == value
    return root


def make_cases():
    rng = random.Random(384)
    code, labels = g.parse_listing()
    cases = []

    def add(name, program, memory, start_step=0, group=0, check=None):
        machine = g.Machine(code, labels, memory)
        status = machine.run(program, start_step)
        if check is not None:
            check(machine.memory, status)
        cases.append({
            "name": name,
            "program": PROGRAM[program],
            "start_step": start_step,
            "status": status,
            "group": group,
            "before": list(memory),
            "after": list(machine.memory),
        })

    # single multiplications, one with an unreduced a
    for name, program, modulus, a in (("mmp_rand", "MODMUL_P", g.P, None),
                                      ("mmn_rand", "MODMUL_N", g.N, None),
                                      ("mmp_amax", "MODMUL_P", g.P, g.R - 1),
                                      ("mmn_amax", "MODMUL_N", g.N, g.R - 1)):
        memory = noise(rng)
        a = rng.getrandbits(384) if a is None else a
        b = rng.randrange(modulus) if "rand" in name else modulus - 1
        put(memory, 0, a)
        put(memory, 1, b)

        def check(after, status, a=a, b=b, modulus=modulus):
            assert slot_value(after, 2) == a * b * pow(g.R, -1, modulus) % modulus

        add(name, program, memory, group=10 + len(cases) % 2, check=check)

    # single ladder steps from a random projective state, bit 0 and bit 1
    for name, bit in (("step_b0", 0), ("step_b1", 1)):
        memory = noise(rng)
        for slot in range(4):
            put(memory, slot, rng.randrange(g.P))
        put(memory, 4, rng.randrange(g.P))
        scalar = rng.getrandbits(384) & ~1 | bit
        put(memory, 5, scalar)
        add(name, "LADDER", memory, start_step=383, group=20)

    # two steps of a true ladder on G, checked against 2 G and 3 G
    memory = noise(rng)
    x_mont = g.GX * g.R % g.P
    one = g.R % g.P
    put(memory, 0, x_mont)
    put(memory, 1, one)
    double = g.scalar_mult(2, (g.GX, g.GY))
    put(memory, 2, double[0] * g.R % g.P)
    put(memory, 3, one)
    put(memory, 4, x_mont)
    put(memory, 5, 0b01)

    # bits 1 and 0 of the scalar take (G, 2G) to (2G, 3G) and then to (5G, 6G)
    def check_steps(after, status):
        for slot, multiple in ((0, 5), (2, 6)):
            x = slot_value(after, slot) * pow(slot_value(after, slot + 1), -1, g.P) % g.P
            assert x == g.scalar_mult(multiple, (g.GX, g.GY))[0]

    add("step_g2", "LADDER", memory, start_step=382, check=check_steps)

    # point check, the review's points included
    root_b = sqrt_mod_p(g.B)
    points = (("pc_g", (g.GX, g.GY), 1),
              ("pc_x0", (0, root_b), 1),
              ("pc_yoff", (g.GX, g.GY + 1), 0),
              ("pc_zero", (0, 0), 0),
              ("pc_one", (1, 5), 0),
              ("pc_xbig", (g.GX + g.P, g.GY), 0),
              ("pc_ybig", (g.GX, g.P + g.GY), 0))
    for name, point, valid in points:
        memory = noise(rng)
        put(memory, 9, point[0] % g.R)
        put(memory, 4, point[1] % g.R)

        def check(after, status, valid=valid):
            assert status & 1 == valid

        add(name, "POINT_CHECK", memory, group=30, check=check)

    # key generation, two scalars and the range ends
    for name, scalar in (("kg_rand", rng.randrange(1, g.N - 1)),
                         ("kg_one", 1),
                         ("kg_nm2", g.N - 2)):
        memory = noise(rng)
        put(memory, 5, scalar)

        def check(after, status, scalar=scalar):
            point = g.scalar_mult(scalar, (g.GX, g.GY))
            assert (slot_value(after, 0), slot_value(after, 1)) == point
            assert slot_value(after, 5) == scalar

        add(name, "KEYGEN", memory, group=40, check=check)

    # shared secret, one with a point of x = 0
    for name, scalar, point in (("dh_rand", rng.randrange(1, g.N - 1),
                                 g.scalar_mult(rng.randrange(1, g.N), (g.GX, g.GY))),
                                ("dh_x0", rng.randrange(1, g.N - 1), (0, root_b))):
        memory = noise(rng)
        put(memory, 5, scalar)
        put(memory, 9, point[0])

        def check(after, status, scalar=scalar, point=point):
            assert slot_value(after, 0) == g.scalar_mult(scalar, point)[0]
            assert all(w == 0 for w in after[6:60])

        add(name, "ECDH", memory, group=50, check=check)

    # signatures, one with s = 0
    key = rng.randrange(1, g.N)
    nonce = rng.randrange(1, g.N - 1)
    r_of_nonce = g.ecdsa_sign(key, 0, nonce)[0]
    for name, d, e, k in (("sg_rand", rng.randrange(1, g.N), rng.getrandbits(384), rng.randrange(1, g.N - 1)),
                          ("sg_big_e", rng.randrange(1, g.N), g.R - 1, 2),
                          ("sg_szero", key, (-r_of_nonce * key) % g.N, nonce)):
        memory = noise(rng)
        put(memory, 4, d)
        put(memory, 5, k)
        put(memory, 9, e)

        def check(after, status, d=d, e=e, k=k):
            r, s = g.ecdsa_sign(d, e, k)
            assert (slot_value(after, 0), slot_value(after, 1)) == (r, s)
            assert status == (4 if s == 0 else 0)
            assert all(w == 0 for w in after[12:60])

        add(name, "SIGN", memory, group=60, check=check)

    # a signature in a short debug run, every loop from its last iteration
    memory = noise(rng)
    put(memory, 4, rng.randrange(1, g.N))
    put(memory, 5, rng.randrange(1, g.N - 1))
    put(memory, 9, rng.getrandbits(384))
    add("sg_short", "SIGN", memory, start_step=383)

    # erasure
    add("clear", "CLEAR", noise(rng), group=70,
        check=lambda after, status: all(w == 0 for w in after))
    return cases


def render(cases):
    lines = ["// Generated by tests/cases/pmul/gen_vectors.py from the microprogram listing. Do not edit.",
             "%016x" % len(cases)]
    for case in cases:
        name = case["name"].encode().ljust(8, b" ")[:8]
        lines.append("// %s" % case["name"])
        lines.append("%016x" % case["program"])
        lines.append("%016x" % case["start_step"])
        lines.append("%016x" % case["status"])
        lines.append("%016x" % int.from_bytes(name, "big"))
        lines.append("%016x" % case["group"])
        lines.extend("%016x" % w for w in case["before"])
        lines.extend("%016x" % w for w in case["after"])
    return "\n".join(lines) + "\n"


def main():
    text = render(make_cases())
    if "--check" in sys.argv:
        if not OUTPUT.exists() or OUTPUT.read_text() != text:
            print("vectors.hex is out of date with the listing; run gen_vectors.py")
            return 1
        print("vectors.hex matches the listing")
        return 0
    OUTPUT.write_text(text)
    print("wrote %s" % OUTPUT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
