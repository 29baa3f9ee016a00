"""Writes the bench vectors (tests/cases/bench) and the model's own cases (tests/cases/model).

Usage: python3 -m model.generate [--out DIR]

The long_* scenarios run every loop at full length, millions of cycles in
the bench, for runs outside the 50,000-cycle tests.
"""

import argparse
import random
from pathlib import Path

from . import p384
from . import requests as rq
from .links import doe_words, value_beats
from .microprogram import FieldMemory, ListingEngine, Machine, multiply
from .scenario import Scenario, test_store
from .spdm import CERT_WORDS, LOG_WORDS, CertStore, words_of

DEBUG_STEP = 383
VAULT_KEY = 0x2B1D_5EED_0F0F_0F0F_1234_5678_9ABC_DEF0_1357_9BDF_2468_ACE0_0BAD_F00D_CAFE_BEEF_D00D_FEED_0123_4567_89AB_CDEF_FEDC_BA98
TEST_KEY = 0x0DEB_0600_1111_2222_3333_4444_5555_6666_7777_8888_9999_AAAA_BBBB_CCCC_DDDD_EEEE_FFFF_0000_1234_5678_9ABC_DEF0_0F1E_2D3C
PROGRAMS = ["CLEAR", "POINT_CHECK", "KEYGEN", "ECDH", "SIGN", "LADDER", "MODMUL_P", "MODMUL_N"]


def hex_line(*values):
    return " ".join("%x" % value for value in values)


# set-ups
def connected(scenario, store=None, vault=True, measurement=0x01):
    scenario.load_store(store or test_store())
    scenario.lock()
    if vault:
        scenario.vault_key(VAULT_KEY)
    scenario.exchange(rq.get_version())
    scenario.exchange(rq.get_capabilities())
    scenario.exchange(rq.negotiate_algorithms(measurement=measurement))


def reach(scenario, state):
    """Restart the connection and go to a state by the VCA order."""
    steps = {"NOT_STARTED": 0, "AFTER_VERSION": 1, "AFTER_CAPABILITIES": 2, "NEGOTIATED": 3}[state]
    if steps == 0:
        # a GET_VERSION with the wrong version restarts and stays in NOT_STARTED
        scenario.exchange(rq.get_version(0x11))
        return
    for message in rq.vca()[:steps]:
        scenario.exchange(message)


def bad_point():
    return rq.review_points()["off_curve"]


# scenarios
def basic():
    scenario = Scenario(seed=11)
    connected(scenario)
    chain_length = scenario.store.chain_bytes
    scenario.exchange(rq.get_digests())
    scenario.exchange(rq.get_certificate(0, 0x100))
    scenario.exchange(rq.get_certificate(0x100, 0xFFFF))
    scenario.exchange(rq.get_certificate(chain_length - 1, 8))
    scenario.exchange(rq.get_measurements(0))
    scenario.exchange(rq.get_measurements(0xFF))
    scenario.exchange(rq.get_measurements(2))
    return scenario


def states():
    scenario = Scenario(seed=12)
    scenario.load_store(test_store())
    scenario.lock()
    scenario.vault_key(VAULT_KEY)
    requests = [
        rq.get_version(),
        rq.get_capabilities(),
        rq.negotiate_algorithms(),
        rq.get_digests(),
        rq.get_certificate(0, 64),
        rq.get_measurements(1),
        rq.key_exchange(bad_point()),
        bytes([0x11, 0x83, 0, 0]) + bytes(32),
        bytes([0x11, 0xE5, 0, 0]),
    ]
    for state in ("NOT_STARTED", "AFTER_VERSION", "AFTER_CAPABILITIES", "NEGOTIATED"):
        for request in requests:
            reach(scenario, state)
            scenario.exchange(request)
    return scenario


def errors():
    scenario = Scenario(seed=13)
    connected(scenario)
    chain_length = scenario.store.chain_bytes
    negotiated = [
        rq.get_digests() + bytes(4),
        rq.get_certificate(0, 16)[:4],
        rq.get_certificate(0, 16, slot=1),
        rq.get_certificate(chain_length, 16),
        rq.get_measurements(9),
        rq.get_measurements(1, signed=True, slot=1),
        rq.get_measurements(1, signed=True)[:36],
        rq.key_exchange(bad_point(), slot=1),
        rq.key_exchange(bad_point(), summary_type=2),
        rq.key_exchange(bad_point(), opaque=b"\x01\x02\x03\x04\x05")[:-4],
        rq.key_exchange(bad_point())[:136],
        bytes([0x12, 0x81, 0, 0]),
        bytes([0x10, 0xE0, 0, 0]),
        bytes([0x11, 0x7F, 0, 0]),
        bytes([0x11, 0xFE, 0, 0]),
    ]
    for message in negotiated:
        scenario.exchange(message)

    # DOE-level discards
    good = rq.get_digests()
    scenario.exchange(words=[0x00010002, 3, int.from_bytes(good, "little")])
    scenario.exchange(words=[0x00020001, 3, int.from_bytes(good, "little")])
    scenario.exchange(words=[0x00010001, 4, int.from_bytes(good, "little")])
    scenario.exchange(words=[0x00010001, 2])
    scenario.exchange(good)

    # objects up to 258 DWORDs fill the receive buffer, longer ones are dropped
    for size in (257, 258):
        scenario.exchange(rq.key_exchange(bad_point(), opaque=rq.opaque_filling(size)))
    longest = doe_words(rq.key_exchange(bad_point(), opaque=rq.opaque_filling(258)))
    scenario.exchange(rq.key_exchange(bad_point(), opaque=rq.opaque_filling(259)))
    scenario.exchange(words=longest + [0])
    scenario.exchange(words=longest[:-1])
    scenario.exchange(good)

    # GET_VERSION errors restart the connection
    scenario.exchange(rq.get_version(0x11))
    scenario.exchange(rq.get_capabilities())
    scenario.exchange(rq.get_version() + bytes(4))
    scenario.exchange(rq.get_capabilities())
    scenario.exchange(rq.get_version())
    scenario.exchange(rq.get_capabilities()[:4])
    scenario.exchange(rq.get_capabilities(version=0x10))
    scenario.exchange(rq.get_capabilities())

    # NEGOTIATE_ALGORITHMS parameters, each after a fresh VCA
    variants = [
        rq.negotiate_algorithms(length=30),
        rq.negotiate_algorithms(structures=rq.DEFAULT_STRUCTURES * 7),
        rq.negotiate_algorithms(length=52),
        rq.negotiate_algorithms(structures=((3, 2), (2, 0x10))),
        rq.negotiate_algorithms(structures=((2, 0x10), (6, 1))),
        rq.negotiate_algorithms(structures=((2, 0x10), (2, 0x10))),
        rq.negotiate_algorithms(base_asym=0x10),
        rq.negotiate_algorithms(base_hash=0x01),
        rq.negotiate_algorithms()[:-4] + bytes([5, 0x30, 1, 0]),
        rq.negotiate_algorithms(ext_asym=1, ext_hash=2, structures=((2, 0x10, 1), (3, 2), (5, 1, 2))),
    ]
    for variant in variants:
        scenario.exchange(rq.get_version())
        scenario.exchange(rq.get_capabilities())
        scenario.exchange(variant)

    # selections that turn a later request away
    scenario.exchange(rq.get_version())
    scenario.exchange(rq.get_capabilities())
    scenario.exchange(rq.negotiate_algorithms(measurement=0, structures=((2, 0x08), (3, 1), (5, 1))))
    scenario.exchange(rq.get_measurements(0))
    scenario.exchange(rq.key_exchange(bad_point()))
    scenario.exchange(rq.key_exchange(bad_point(), summary_type=1))
    return scenario


def store_not_ready():
    scenario = Scenario(seed=14)
    store = test_store()
    scenario.load_store(store)
    scenario.vault_key(VAULT_KEY)
    for message in rq.vca():
        scenario.exchange(message)
    for message in (rq.get_digests(), rq.get_certificate(0, 16), rq.get_measurements(0), rq.key_exchange(bad_point())):
        scenario.exchange(message)
    scenario.lock()
    scenario.exchange(rq.get_digests())
    return scenario


def refused_store(scenario, store):
    """LOCK with a layout that must be refused, then the requests that need the store."""
    scenario.load_store(store)
    scenario.lock()
    scenario.vault_key(VAULT_KEY)
    for message in rq.vca():
        scenario.exchange(message)
    for message in (rq.get_digests(), rq.get_certificate(0, 16), rq.get_measurements(0), rq.key_exchange(bad_point())):
        scenario.exchange(message)


def store_invalid():
    scenario = Scenario(seed=15)
    store = test_store()
    store.meas_count += 1
    refused_store(scenario, store)
    return scenario


def store_start():
    """Where the measurement blocks may start, at the edges of LOCK's layout rules.

    With no blocks the layout is valid whatever MEAS_WORD holds, here word 0 inside the chain. With
    blocks from word floor(C / 8), the chain's last word, when C is not a multiple of 8, the layout is
    invalid: the blocks must start at or after word ceil(C / 8).
    """
    scenario = Scenario(seed=18)
    test = test_store()
    chain = test.chain()
    assert len(chain) % 8 != 0
    store = CertStore(chain, [], meas_word=0)
    assert store.layout_valid()
    scenario.load_store(store)
    scenario.lock()
    for message in rq.vca():
        scenario.exchange(message)
    for message in (rq.get_digests(), rq.get_certificate(len(chain) - 16, 16), rq.get_measurements(0)):
        scenario.exchange(message)

    scenario.core_reset()
    store = CertStore(chain, test.blocks(), meas_word=len(chain) // 8)
    assert not store.layout_valid() and store.blocks() is not None
    refused_store(scenario, store)
    return scenario


def key_frame(value):
    return [(beat, index == 0, index == 5) for index, beat in enumerate(value_beats(value))]


def key_vault():
    """Key framing, seen through a KEY_EXCHANGE that fails at the point check.

    The probe gets ERROR Busy with no key, Unspecified with a bad one, and
    InvalidRequest (from the point check) with a good one.
    """
    scenario = Scenario(seed=16)
    store = test_store()
    scenario.load_store(store)
    scenario.lock()
    for message in rq.vca():
        scenario.exchange(message)
    probe = rq.key_exchange(bad_point())
    key_beats = value_beats(VAULT_KEY)

    scenario.exchange(probe)
    scenario.key([(key_beats[3], False, False), (key_beats[4], False, False), (key_beats[5], False, True)])
    scenario.exchange(probe)
    scenario.key([(beat, index == 0, index == 5) for index, beat in enumerate(value_beats(0))])
    scenario.exchange(probe)
    scenario.key([(beat, index == 0, index == 5) for index, beat in enumerate(key_beats)])
    scenario.exchange(probe)
    scenario.key([(beat, index == 0, index == 5) for index, beat in enumerate(value_beats(p384.N))])
    scenario.exchange(probe)
    scenario.key([(beat, index == 0, index == 5) for index, beat in enumerate(value_beats(p384.N - 1))])
    scenario.exchange(probe)
    scenario.key([(key_beats[0], True, False), (key_beats[1], False, False), (key_beats[2], False, True)])
    scenario.exchange(probe)
    scenario.key([(key_beats[0], True, False), (key_beats[1], False, False)]
                 + [(beat, index == 0, index == 5) for index, beat in enumerate(key_beats)])
    scenario.exchange(probe)
    scenario.key([(beat, index == 0, False) for index, beat in enumerate(key_beats)] + [(1, False, True)])
    scenario.exchange(probe)

    # key_first forgets the stored key before the new one is complete
    scenario.vault_key(VAULT_KEY)
    scenario.exchange(probe)
    scenario.key(key_frame(VAULT_KEY)[:3])
    scenario.exchange(probe)
    scenario.key(key_frame(VAULT_KEY)[3:])
    scenario.exchange(probe)

    # a bad key replaced in mid-frame by a good one, then the reverse
    scenario.key(key_frame(0)[:4] + key_frame(VAULT_KEY))
    scenario.exchange(probe)
    scenario.key(key_frame(VAULT_KEY)[:5] + key_frame(p384.N))
    scenario.exchange(probe)

    # a frame cut by a core reset: its last beats are dropped
    scenario.vault_key(VAULT_KEY)
    scenario.key(key_frame(VAULT_KEY)[:2])
    scenario.core_reset()
    scenario.key(key_frame(VAULT_KEY)[2:])
    scenario.set_layout(store)
    scenario.lock()
    for message in rq.vca():
        scenario.exchange(message)
    scenario.exchange(probe)
    scenario.vault_key(VAULT_KEY)
    scenario.exchange(probe)

    # debug entry forgets the vault key until a test key is loaded
    scenario.debug(DEBUG_STEP)
    scenario.exchange(probe)
    scenario.test_key(TEST_KEY)
    scenario.exchange(probe)
    return scenario


def fill_plan(target_words, sizes, limit=40):
    """Counts of measurement pairs whose packed total is exactly target_words."""
    for total in range(limit + 1):
        for all_blocks in range(total + 1):
            for single in range(total - all_blocks + 1):
                count_only = total - all_blocks - single
                length = all_blocks * sizes["all"] + single * sizes["single"] + count_only * sizes["count"]
                if words_of(length) == target_words:
                    return all_blocks, single, count_only
    raise RuntimeError("no fill found")


def transcript_fill(over):
    """The measurement log brought to exactly the store's size, or one word past it."""
    scenario = Scenario(seed=17 + over)
    connected(scenario)
    sizes = {"all": 4 + 42 + 3 * 55, "single": 4 + 42 + 55, "count": 4 + 42}
    plan = fill_plan(LOG_WORDS + over, sizes)
    messages = ([rq.get_measurements(0xFF)] * plan[0] + [rq.get_measurements(1)] * plan[1]
                + [rq.get_measurements(0)] * plan[2])
    for message in messages:
        scenario.exchange(message)
    scenario.exchange(rq.get_measurements(0))
    scenario.exchange(rq.get_measurements(0xFF))
    return scenario


def chain_lengths():
    """SHA messages of every length mod 8, from the lock-time chain hash."""
    scenario = Scenario(seed=19)
    for residue in range(8):
        scenario.core_reset()
        chain = patterned_chain(53 + 9 * residue)
        store = CertStore(chain, [])
        scenario.load_store(store)
        scenario.lock()
        for message in rq.vca():
            scenario.exchange(message)
        scenario.exchange(rq.get_digests())
    return scenario


def patterned_chain(length):
    body = bytes((index * 7 + 3) & 0xFF for index in range(length - 52))
    return length.to_bytes(2, "little") + bytes(2) + p384.to_bytes(0x5A5A) + body


def debug_measurements(prefixes, seed=None):
    """Signed MEASUREMENTS in the debug state, each after some other requests."""
    scenario = Scenario(seed=20 + len(prefixes) if seed is None else seed)
    connected(scenario, vault=False)
    scenario.debug(DEBUG_STEP, TEST_KEY)
    for prefix, operation in prefixes:
        for message in prefix:
            scenario.exchange(message)
        scenario.exchange(rq.get_measurements(operation, signed=True, nonce=bytes(range(32))))
    return scenario


def debug_log_reset_a():
    """GET_CERTIFICATE, GET_DIGESTS and an unsupported request empty the log, a GET_MEASUREMENTS ERROR does not."""
    return debug_measurements([
        ([rq.get_measurements(1), rq.get_certificate(0, 64), rq.get_measurements(2)], 3),
        ([rq.get_measurements(1), rq.get_digests(), rq.get_measurements(0), rq.get_measurements(9)], 2),
        ([rq.get_measurements(1), bytes([0x11, 0x83, 0, 0]) + bytes(32)], 0xFF),
    ], seed=45)


def debug_log_reset_b():
    """KEY_EXCHANGE, answered or refused, and an out-of-order GET_CAPABILITIES empty the log."""
    return debug_measurements([
        ([rq.get_measurements(1), rq.key_exchange(rq.requester_point()), rq.get_measurements(0)], 0xFF),
        ([rq.get_measurements(2), rq.key_exchange(bad_point())], 1),
        ([rq.get_measurements(1), rq.get_capabilities()], 3),
    ], seed=46)


def store_full():
    """A chain that fills the whole certificate store, then a CHAIN_BYTES one byte over."""
    scenario = Scenario(seed=44)
    store = CertStore(patterned_chain(CERT_WORDS * 8), [])
    scenario.load_store(store)
    scenario.lock()
    for message in rq.vca():
        scenario.exchange(message)
    scenario.exchange(rq.get_digests())
    scenario.exchange(rq.get_certificate(CERT_WORDS * 8 - 1024, 1024))
    scenario.exchange(rq.get_certificate(CERT_WORDS * 8 - 1, 16))
    scenario.exchange(rq.get_measurements(0))

    scenario.core_reset()
    store.chain_bytes += 1
    scenario.set_layout(store)
    scenario.lock()
    for message in rq.vca():
        scenario.exchange(message)
    scenario.exchange(rq.get_digests())
    return scenario


def debug_key_exchange(summary_type, opaque, point=None, longest=False):
    scenario = Scenario(seed=30 + summary_type)
    connected(scenario, vault=False)
    scenario.debug(DEBUG_STEP, TEST_KEY)
    scenario.exchange(rq.get_measurements(0))
    scenario.exchange(rq.key_exchange(point or rq.requester_point(), summary_type=summary_type,
                                      random_data=bytes(range(32, 64)), opaque=opaque))
    scenario.exchange(rq.get_digests())
    if longest:
        # only here, since the plain file must end within the 50,000-cycle bench run
        scenario.exchange(rq.key_exchange(point or rq.requester_point(), summary_type=summary_type,
                                          opaque=rq.opaque_filling(258)))
    return scenario


def debug_redraw():
    """Dropped DRBG values before k_e, and a nonce redrawn because s came out 0."""
    probe = Scenario(seed=40)
    connected(probe, vault=False)
    probe.debug(DEBUG_STEP, 1)
    calls = []
    engine = probe.responder.engine
    original = engine.signature

    def spy(digest, key, nonce):
        calls.append((p384.from_bytes(digest), nonce, original(digest, key, nonce)))
        return calls[-1][2]

    engine.signature = spy
    probe.exchange(rq.get_measurements(0xFF, signed=True))
    e, _, (r, _) = calls[0]
    crafted = (-e * pow(r, -1, p384.N)) % p384.N

    scenario = Scenario(seed=40)
    connected(scenario, vault=False)
    scenario.debug(DEBUG_STEP, crafted)
    record = scenario.exchange(rq.get_measurements(0xFF, signed=True))
    assert len(record.rng_beats) == 4 + 12, "the crafted key must force one redraw"
    return scenario


def debug_redraw_exchange():
    scenario = Scenario(seed=41)
    connected(scenario, vault=False)
    scenario.debug(DEBUG_STEP, TEST_KEY)
    dropped = (0, p384.N - 1, p384.N, p384.R - 1)
    scenario.drbg.queue_random(4)
    for value in dropped + (p384.N - 2,):
        scenario.drbg.queue_value(value)
    record = scenario.exchange(rq.key_exchange(rq.requester_point()))
    assert record.rng_beats[4:34] == sum((value_beats(value) for value in dropped + (p384.N - 2,)), [])
    return scenario


def debug_points():
    scenario = Scenario(seed=42)
    connected(scenario, vault=False)
    scenario.debug(DEBUG_STEP, TEST_KEY)
    points = rq.review_points()
    for name in ("twist", "off_curve", "origin"):
        scenario.exchange(rq.key_exchange(points[name]))
    scenario.exchange(rq.key_exchange((p384.P, points["zero_x"][1])))
    x, y = rq.small_y_point()
    scenario.exchange(rq.key_exchange((x, y + p384.P)))
    scenario.exchange(rq.key_exchange(points["zero_x"]))
    return scenario


def abort():
    scenario = Scenario(seed=43)
    connected(scenario, vault=False)
    scenario.debug(DEBUG_STEP, TEST_KEY)
    scenario.exchange(rq.get_measurements(1))
    scenario.aborted(rq.get_measurements(2, signed=True), 5)
    scenario.aborted(rq.get_version(), 2)
    scenario.aborted(rq.key_exchange(rq.requester_point()), 20)
    scenario.exchange(rq.get_measurements(3))
    scenario.exchange(rq.get_measurements(0xFF, signed=True))
    return scenario


def long_runs():
    measurement = Scenario(seed=50)
    connected(measurement)
    measurement.exchange(rq.get_measurements(1))
    measurement.exchange(rq.get_measurements(0xFF, signed=True, nonce=bytes(range(32))))

    exchange = Scenario(seed=51)
    connected(exchange)
    exchange.exchange(rq.key_exchange(rq.requester_point(), summary_type=0xFF, opaque=bytes(range(20))))

    zero_x = Scenario(seed=52)
    connected(zero_x)
    zero_x.drbg.queue_random(4)
    for value in (p384.N - 1, p384.N - 2):
        zero_x.drbg.queue_value(value)
    zero_x.exchange(rq.key_exchange(rq.review_points()["zero_x"]))
    return {"long_signed_measurements": measurement, "long_key_exchange": exchange, "long_zero_x": zero_x}


# arithmetic vectors
def operand_cases(modulus, count, generator):
    edges = [0, 1, 2, modulus - 1, modulus - 2, p384.R % modulus, p384.R2[modulus], (1 << 383) % modulus]
    cases = [(a, b) for a in edges[:4] for b in edges[:4]]
    cases += [(edges[index], edges[-1 - index]) for index in range(len(edges))]
    cases += [(p384.R - 1, modulus - 1), (modulus, modulus - 1), (p384.R - 1, 1)]
    cases += [(generator.randrange(modulus), generator.randrange(modulus)) for _ in range(count)]
    return cases


def modmul_lines(modulus, seed):
    generator = random.Random(seed)
    return [hex_line(a, b, multiply(a, b, modulus)) for a, b in operand_cases(modulus, 40, generator)]


def trace_lines(modulus, seed):
    generator = random.Random(seed)
    lines = []
    for a, b in operand_cases(modulus, 8, generator):
        if a >= modulus or b >= modulus:
            continue
        result, trace = p384.mont_mul_trace(a, b, modulus)
        lines.append(hex_line(a, b, *trace, result))
    return lines


def ladder_states(generator):
    """Ladder states from real runs, with the base point they belong to."""
    states = []
    bases = [p384.G, rq.review_points()["zero_x"], p384.affine_mult(generator.randrange(1, p384.N), p384.G)]
    for base in bases:
        base_mont = p384.to_mont(base[0], p384.P)
        scalar = p384.ladder_scalar(generator.randrange(1, p384.N - 1))
        state = p384.ladder_start(base_mont)
        for step in range(p384.BITS):
            if step in (0, 1, 191, 382):
                states.append((base_mont, state))
            state = p384.ladder_step(state, (scalar >> (p384.BITS - 1 - step)) & 1, base_mont)
    return states


def ladder_lines(seed):
    """One LADDER iteration at start step 383: the bit is bit 0 of S5."""
    generator = random.Random(seed)
    machine = Machine(start_step=383)
    lines = []
    for base_mont, state in ladder_states(generator):
        for bit in (0, 1):
            scalar = (generator.getrandbits(p384.BITS) & ~1) | bit
            machine.memory = FieldMemory()
            for index, value in enumerate(state):
                machine.memory.set_slot(index, value)
            machine.memory.set_slot(4, base_mont)
            machine.memory.set_slot(5, scalar)
            machine.run("LADDER")
            after = [machine.memory.slot(index) for index in range(4)]
            assert tuple(after) == p384.ladder_step(state, bit, base_mont)
            lines.append(hex_line(383, *state, base_mont, scalar, *after))
    return lines


def program_lines(seed):
    """Whole programs in the debug state: start step, the ten slots before and after, status."""
    generator = random.Random(seed)
    point = p384.affine_mult(generator.randrange(1, p384.N), p384.G)
    scalar = generator.randrange(1, p384.N - 1)
    inputs = {
        "CLEAR": {0: 5, 9: 7},
        "POINT_CHECK": {9: point[0], 4: point[1]},
        "KEYGEN": {5: scalar},
        "ECDH": {5: scalar, 9: point[0]},
        "SIGN": {4: TEST_KEY, 5: scalar, 9: generator.getrandbits(384)},
        "MODMUL_P": {0: generator.randrange(p384.P), 1: generator.randrange(p384.P)},
        "MODMUL_N": {0: generator.randrange(p384.N), 1: generator.randrange(p384.N)},
    }
    lines = []
    for start_step in (383, 384):
        for name, slots in inputs.items():
            machine = Machine(start_step=start_step)
            for index, value in slots.items():
                machine.memory.set_slot(index, value)
            before = [machine.memory.slot(index) for index in range(10)]
            status = machine.run(name)
            after = [machine.memory.slot(index) for index in range(10)]
            lines.append(hex_line(PROGRAMS.index(name), start_step, *before, *after, status))
    return lines


def edge_lines():
    """Edge scalars and the review's points through the listing at full length."""
    engine = ListingEngine()
    lines = []
    for scalar in (1, 2, p384.N - 2, p384.N - 1):
        x, y = engine.public_key(scalar)
        lines.append("public %x %x %x" % (scalar, x, y))
    for name, point in sorted(rq.review_points().items()):
        lines.append("point_check %s %x %x %d" % (name, point[0], point[1], engine.check_point(point)))
    return lines


def bench_files():
    files = {
        "basic": basic(),
        "states": states(),
        "errors": errors(),
        "store_not_ready": store_not_ready(),
        "store_invalid": store_invalid(),
        "store_start": store_start(),
        "key_vault": key_vault(),
        "store_full": store_full(),
        "transcript_full": transcript_fill(0),
        "transcript_over": transcript_fill(1),
        "chain_lengths": chain_lengths(),
        # L1/L2 lengths of every residue mod 8, two per file
        "debug_measurements_a": debug_measurements([([], 0xFF), ([], 1)]),
        "debug_measurements_b": debug_measurements([([], 0), ([rq.get_measurements(0xFF)], 1)]),
        "debug_measurements_c": debug_measurements([([rq.get_measurements(0)], 0xFF), ([rq.get_measurements(2)], 1)]),
        "debug_measurements_d": debug_measurements([([rq.get_measurements(0)], 0),
                                                    ([rq.get_measurements(0)] * 2, 0xFF)]),
        "debug_log_reset_a": debug_log_reset_a(),
        "debug_log_reset_b": debug_log_reset_b(),
        "debug_key_exchange": debug_key_exchange(0, b""),
        "debug_key_exchange_summary": debug_key_exchange(0xFF, bytes(range(1, 22)), longest=True),
        "debug_redraw_nonce": debug_redraw(),
        "debug_redraw_exchange": debug_redraw_exchange(),
        "debug_points": debug_points(),
        "abort": abort(),
    }
    files.update(long_runs())
    texts = {name + ".txt": scenario.text() for name, scenario in files.items()}
    texts["modmul_p.txt"] = "\n".join(modmul_lines(p384.P, 60)) + "\n"
    texts["modmul_n.txt"] = "\n".join(modmul_lines(p384.N, 61)) + "\n"
    texts["ladder_step.txt"] = "\n".join(ladder_lines(62)) + "\n"
    texts["programs.txt"] = "\n".join(program_lines(63)) + "\n"
    return texts


def model_files():
    return {
        "mont_trace_p.txt": "\n".join(trace_lines(p384.P, 70)) + "\n",
        "mont_trace_n.txt": "\n".join(trace_lines(p384.N, 71)) + "\n",
        "edge_cases.txt": "\n".join(edge_lines()) + "\n",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    for folder, texts in (("bench", bench_files()), ("model", model_files())):
        (out / folder).mkdir(parents=True, exist_ok=True)
        for name, text in texts.items():
            (out / folder / name).write_text(text)
            print("wrote", out / folder / name)


if __name__ == "__main__":
    main()
