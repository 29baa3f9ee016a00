#!/usr/bin/env python3
"""Writes the vectors of the protocol unit test (tests/unit/proto) from the reference model.

The responder is the model's own, with the point-multiply engine replaced by the
same stand-in arithmetic that the unit bench's datapath model uses, so that a
scenario runs in a few thousand cycles and bad points, r = 0 and s = 0 can be
forced. Run from anywhere: python3 tests/cases/proto/gen_cases.py
"""

import copy
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import p384, requests  # noqa: E402
from model.scenario import Scenario, test_store, test_chain  # noqa: E402
from model.spdm import LOG_BYTES, CertStore  # noqa: E402

MASK = (1 << 384) - 1

# stand-in arithmetic, mirrored in tests/unit/proto/proto_tb.sv
PUBLIC_X_MIX = int("5A" * 48, 16)
PUBLIC_Y_MIX = int("C3" * 48, 16)
SECRET_MIX = int("96" * 48, 16)


class StandInEngine:
    """KEYGEN, ECDH, SIGN and POINT_CHECK as the bench's datapath model computes them."""

    start_step = 0

    def check_point(self, point):
        x, y = point
        return x < p384.P and y < p384.P and x != 0

    def public_key(self, scalar):
        return scalar ^ PUBLIC_X_MIX, scalar ^ PUBLIC_Y_MIX

    def dhe_secret(self, scalar, point):
        return scalar ^ point[0] ^ SECRET_MIX

    def signature(self, digest, key, nonce):
        return p384.from_bytes(digest) ^ nonce, key ^ nonce


VAULT_KEY = 0x1F2E3D4C5B6A79881F2E3D4C5B6A79881F2E3D4C5B6A79881F2E3D4C5B6A79881F2E3D4C5B6A7988AABB
TEST_KEY = 0x0DEBC0DE_00000000_11111111_22222222_33333333_44444444_55555555_66666666_77777777_88888888_99999999_AAAAAAAA


def new_scenario(seed):
    scenario = Scenario(seed)
    scenario.responder.engine = StandInEngine()
    return scenario


def ready(scenario, store=None, key=VAULT_KEY):
    scenario.load_store(store if store is not None else test_store(seed=3))
    scenario.lock()
    if key is not None:
        scenario.vault_key(key)


def negotiate(scenario, algorithms=None):
    scenario.exchange(requests.get_version())
    scenario.exchange(requests.get_capabilities())
    scenario.exchange(algorithms if algorithms is not None else requests.negotiate_algorithms())


def core_reset(scenario):
    """rst_n; the model's new responder gets the stand-in engine again."""
    scenario.core_reset()
    scenario.responder.engine = StandInEngine()


def first_digest(scenario_builder):
    """The first HASH digest that a probe run of the builder sends."""
    probe = scenario_builder()
    for kind, _, answer in probe.sha.messages:
        if kind == 0 and answer is not None:
            last = answer
    return p384.from_bytes(last)


# ----------------------------------------------------------------------
def states():
    """Every request in every connection state."""
    scenario = new_scenario(11)
    ready(scenario)
    point = requests.requester_point()
    every = [
        requests.get_version(),
        requests.get_capabilities(),
        requests.negotiate_algorithms(),
        requests.get_digests(),
        requests.get_certificate(0, 64),
        requests.get_measurements(0xFF),
        requests.key_exchange(point),
        bytes([0x11, 0xFE, 0, 0]),
    ]
    setups = [[requests.get_version(0x11)], every[:1], every[:2], every[:3]]
    for setup in setups:
        for request in every:
            for earlier in setup:
                scenario.exchange(earlier)
            scenario.exchange(request)
    scenario.exchange(requests.get_version(0x11))
    scenario.exchange(requests.get_capabilities())
    return scenario


def errors():
    """Malformed requests and unsupported parameters."""
    scenario = new_scenario(12)
    ready(scenario)
    point = requests.requester_point()
    scenario.exchange(requests.get_version() + bytes(4))
    scenario.exchange(requests.get_version())
    scenario.exchange(requests.get_capabilities()[:8])
    scenario.exchange(requests.get_capabilities(version=0x10))
    scenario.exchange(requests.get_capabilities())
    bad_algorithms = [
        requests.negotiate_algorithms(length=28),
        requests.negotiate_algorithms(length=132),
        requests.negotiate_algorithms(length=52),
        requests.negotiate_algorithms(structures=((3, 0x0002), (2, 0x0010))),
        requests.negotiate_algorithms(structures=((2, 0x0010), (6, 0x0001))),
        requests.negotiate_algorithms(structures=((2, 0x0010), (2, 0x0010))),
        requests.negotiate_algorithms(base_asym=0x00000010),
        requests.negotiate_algorithms(base_hash=0x00000001),
        bytes([0x11, 0xE3, 1, 0]) + (32).to_bytes(2, "little") + bytes(26),
    ]
    for request in bad_algorithms:
        scenario.exchange(request)
    odd_count = bytearray(requests.negotiate_algorithms())
    odd_count[33] = 0x30
    scenario.exchange(bytes(odd_count))
    scenario.exchange(requests.negotiate_algorithms(ext_asym=1, ext_hash=2,
                                                    structures=((2, 0x0010, 1), (3, 0x0002), (5, 0x0001, 2))))
    scenario.exchange(requests.get_digests() + bytes(4))
    scenario.exchange(requests.get_certificate(0, 16, slot=1))
    scenario.exchange(requests.get_certificate(len(scenario.store.chain()), 16))
    scenario.exchange(requests.get_certificate(0, 0))
    scenario.exchange(requests.get_certificate(len(scenario.store.chain()) - 3, 100))
    scenario.exchange(requests.get_certificate(13, 37))
    scenario.exchange(requests.get_certificate(1, 2000))
    scenario.exchange(requests.get_measurements(0xFF, signed=True, slot=1))
    scenario.exchange(requests.get_measurements(0x09))
    scenario.exchange(requests.get_measurements(0x02)[:3] + bytes([0x02]) + bytes(4))
    scenario.exchange(requests.key_exchange(point, slot=1))
    scenario.exchange(requests.key_exchange(point, summary_type=2))
    scenario.exchange(requests.key_exchange(point)[:136])
    long_opaque = requests.key_exchange(point, opaque=bytes(range(5)))
    scenario.exchange(long_opaque[:-1] + bytes(4))
    scenario.exchange(requests.key_exchange(point, opaque=bytes(range(5))))
    scenario.exchange(requests.key_exchange((0, 0)))
    scenario.exchange(requests.key_exchange((p384.P, 5)))
    scenario.exchange(bytes([0x12, 0x81, 0, 0]))
    # no measurement specification and no AES-256-GCM offered
    negotiate(scenario, requests.negotiate_algorithms(measurement=0, structures=((2, 0x0010), (3, 0x0001), (5, 0x0001))))
    scenario.exchange(requests.get_measurements(0))
    scenario.exchange(requests.key_exchange(point))
    negotiate(scenario, requests.negotiate_algorithms(measurement=0))
    scenario.exchange(requests.key_exchange(point, summary_type=1))
    scenario.exchange(requests.key_exchange(point))
    return scenario


def store():
    """Store before the lock, certificate portions, measurement operations."""
    scenario = new_scenario(13)
    scenario.load_store(test_store(seed=4, blocks=(1, 2, 5, 7)))
    scenario.vault_key(VAULT_KEY)
    negotiate(scenario)
    scenario.exchange(requests.get_digests())
    scenario.exchange(requests.get_certificate(0, 64))
    scenario.exchange(requests.get_measurements(0))
    scenario.lock()
    scenario.exchange(requests.get_digests())
    chain = len(scenario.store.chain())
    for offset, length in ((0, 1024), (5, 11), (chain - 9, 9), (8, 8), (chain - 1, 1)):
        scenario.exchange(requests.get_certificate(offset, length))
    for operation in (0, 0xFF, 1, 2, 5, 7, 3, 0xFE):
        scenario.exchange(requests.get_measurements(operation))
    scenario.exchange(requests.get_measurements(5, signed=True, nonce=bytes(range(32))))
    scenario.exchange(requests.key_exchange(requests.requester_point(), summary_type=0xFF))
    return scenario


def store_invalid():
    """A lock with a bad layout: the store's requests get ERROR Unspecified."""
    scenario = new_scenario(14)
    bad = test_store(seed=5, blocks=(1, 2))
    bad.meas_bytes -= 1
    scenario.load_store(bad)
    scenario.lock()
    scenario.vault_key(VAULT_KEY)
    negotiate(scenario)
    scenario.exchange(requests.get_digests())
    scenario.exchange(requests.get_certificate(0, 8))
    scenario.exchange(requests.get_measurements(0xFF))
    scenario.exchange(requests.key_exchange(requests.requester_point()))
    return scenario


def chain_only():
    """A store without measurement blocks: the summary hash is zero."""
    scenario = new_scenario(15)
    scenario.load_store(CertStore(test_chain(6, (200, 333, 90)), []))
    scenario.lock()
    scenario.vault_key(VAULT_KEY)
    negotiate(scenario)
    scenario.exchange(requests.get_measurements(0))
    scenario.exchange(requests.get_measurements(0xFF, signed=True))
    scenario.exchange(requests.key_exchange(requests.requester_point(), summary_type=1))
    return scenario


def signing():
    """Key status, DRBG redraw of every out-of-range value, r = 0 and s = 0."""
    nonce_field = [0x0102030405060708, 0x1112131415161718, 0x2122232425262728, 0x3132333435363738]
    random_data = [0x4142434445464748, 0x5152535455565758, 0x6162636465666768, 0x7172737475767778]
    ephemeral = 0x1234_5678_9ABC_DEF0 << 200
    good_nonce = 0x0FEDCBA9_87654321 << 170

    def build(stage):
        scenario = new_scenario(16)
        ready(scenario, key=None)
        negotiate(scenario)
        scenario.exchange(requests.get_measurements(0xFF, signed=True))
        scenario.vault_key(0)
        scenario.exchange(requests.get_measurements(0xFF, signed=True))
        scenario.vault_key(p384.N)
        scenario.exchange(requests.get_measurements(0xFF, signed=True))
        scenario.vault_key(p384.N - 1)
        scenario.vault_key(VAULT_KEY)
        scenario.exchange(requests.get_measurements(0x01))
        for beat in nonce_field:
            scenario.drbg.queued.append(beat)
        for value in (0, p384.N - 1, p384.N, MASK):
            scenario.drbg.queue_value(value)
        if stage >= 1:
            scenario.drbg.queue_value(stage_values["e1"])
            scenario.drbg.queue_value(VAULT_KEY)
        scenario.drbg.queue_value(good_nonce)
        scenario.exchange(requests.get_measurements(0x02, signed=True, nonce=bytes(32)))
        if stage == 0:
            return scenario
        for beat in random_data:
            scenario.drbg.queued.append(beat)
        for value in (p384.N - 1, 0, p384.N):
            scenario.drbg.queue_value(value)
        scenario.drbg.queue_value(ephemeral)
        if stage >= 2:
            scenario.drbg.queue_value(stage_values["e2"])
        scenario.drbg.queue_value(good_nonce + 1)
        scenario.exchange(requests.key_exchange(requests.requester_point(), summary_type=1))
        return scenario

    stage_values = {}
    stage_values["e1"] = first_digest(lambda: build(0))
    probe = build(1)
    digests = [p384.from_bytes(answer) for kind, _, answer in probe.sha.messages if kind == 0]
    stage_values["e2"] = digests[-1]
    return build(2)


def overflow():
    """Unsigned measurement pairs until the log is full, then one more and a signed one."""
    scenario = new_scenario(17)
    ready(scenario, store=test_store(seed=7, blocks=(1, 2, 3, 4, 5, 6, 8, 9)))
    negotiate(scenario)
    for _ in range(80):
        record = scenario.exchange(requests.get_measurements(0xFF))
        if record.response[1] == 0x7F:
            break
    scenario.exchange(requests.get_measurements(0xFF))
    scenario.exchange(requests.get_measurements(0x03, signed=True))
    return scenario


def keys():
    """Key-vault framing: beats before key_first, restarts, short and long frames."""
    scenario = new_scenario(18)
    ready(scenario, key=None)
    negotiate(scenario)
    beats = [(0xAAAA0000 + index, False, index == 2) for index in range(3)]
    scenario.key(beats)
    scenario.exchange(requests.get_measurements(0x01, signed=True))
    words = [(VAULT_KEY >> (64 * (5 - index))) & ((1 << 64) - 1) for index in range(6)]
    scenario.key([(words[0], True, False), (words[1], False, False), (words[0], True, False)]
                 + [(word, False, index == 5) for index, word in enumerate(words) if index > 0])
    scenario.exchange(requests.get_measurements(0x01, signed=True))
    scenario.key([(words[0], True, False), (words[1], False, True)])
    scenario.exchange(requests.get_measurements(0x01, signed=True))
    scenario.vault_key(VAULT_KEY ^ 1)
    scenario.exchange(requests.get_measurements(0x01, signed=True))
    scenario.key([(word, index == 0, False) for index, word in enumerate(words)])
    scenario.exchange(requests.get_measurements(0x01, signed=True))
    scenario.vault_key(1)
    scenario.exchange(requests.get_measurements(0x01, signed=True))
    return scenario


def abort():
    """doe_abort while receiving, while a program runs, and while the response leaves."""
    scenario = new_scenario(19)
    ready(scenario)
    negotiate(scenario)
    scenario.aborted(requests.get_certificate(0, 64), 2)
    scenario.exchange(requests.get_certificate(0, 64))

    # KEY_EXCHANGE stopped in KEYGEN, after RandomData and one ephemeral key
    snapshot = scenario.responder.snapshot()
    request = requests.key_exchange(requests.requester_point())
    before = len(scenario.drbg.beats)
    scenario.responder.abort(snapshot, drawn=10, request=request)
    aborted_abort(scenario, request, 1, 2, scenario.drbg.beats[before:], [])
    scenario.exchange(requests.get_measurements(0x02))

    # signed MEASUREMENTS stopped in SIGN, after its L1/L2 went out
    probe = copy.deepcopy(scenario.responder)
    request = requests.get_measurements(0x01, signed=True)
    snapshot = scenario.responder.snapshot()
    probe.log = None
    record = probe.handle(request + bytes(-len(request) % 4))
    messages = record.sha_messages[:1]
    scenario.sha.messages.extend((kind, message, answer) for kind, message, answer in probe.sha.messages[-len(record.sha_messages):])
    before = len(scenario.drbg.beats)
    scenario.responder.abort(snapshot, drawn=10, request=request)
    aborted_abort(scenario, request, 1, 4, scenario.drbg.beats[before:], messages)
    scenario.exchange(requests.get_measurements(0x03, signed=True))

    # CERTIFICATE stopped while its words leave
    snapshot = scenario.responder.snapshot()
    request = requests.get_certificate(0, 1024)
    scenario.responder.abort(snapshot, drawn=0, request=request)
    aborted_abort(scenario, request, 2, 40, [], [])
    scenario.exchange(requests.get_certificate(0, 1024))
    scenario.exchange(requests.key_exchange(requests.requester_point()))
    return scenario


def aborted_abort(scenario, payload, mode, point, beats, messages):
    """An exchange that the bench aborts: mode 1 when program `point` starts, mode 2
    after `point` response words, mode 4 `point` cycles after the last request word
    was taken (1 or more, so the request is always accepted)."""
    from model.links import doe_words
    words = doe_words(payload)
    scenario.emit("exchange", scenario.exchanges)
    scenario.exchanges += 1
    for beat in beats:
        scenario.emit("rng_beat", beat)
    scenario.emit("abort_exchange", len(words), mode, point)
    for word in words:
        scenario.emit("word", word)

    class Record:
        pass
    record = Record()
    record.sha_messages = messages
    scenario.emit_sha(record)


def abort_draw():
    """doe_abort in every cycle of an unsigned MEASUREMENTS, from the last request word on.

    Three sweeps: the DRBG at full rate, the DRBG with 12 idle cycles after
    every beat, and a draw that stalls after 0, 1, 2 or 3 beats because no
    more are offered. The first two run past the last response word. In them
    the beats that an abort consumes depend on its cycle, so the next
    MEASUREMENTS has its Nonce compared with the DRBG link instead of the model.
    In the third the bench withdraws the beats not yet taken when it aborts,
    so the next Nonce must be exactly the next four beats. A GET_DIGESTS after
    each pair empties the log again.
    """
    scenario = new_scenario(26)
    ready(scenario)
    negotiate(scenario)
    request = requests.get_measurements(0)

    def aborted(delay, drawn):
        snapshot = scenario.responder.snapshot()
        before = len(scenario.drbg.beats)
        scenario.responder.abort(snapshot, drawn=drawn, request=request)
        aborted_abort(scenario, request, 4, delay, scenario.drbg.beats[before:], [])

    def measure(drawn_field):
        record = scenario.exchange(request)
        assert record.response[1] == 0x60 and not record.sha_messages
        if drawn_field:
            scenario.emit("drawn_field", NONCE_WORD)
        scenario.exchange(requests.get_digests())

    for gap, sweep in ((0, 64), (12, 72)):
        scenario.emit("rng_gap", gap)
        for delay in range(1, sweep + 1):
            aborted(delay, 4)
            measure(True)
        scenario.emit("abort_cover", RESPONSE_WORDS)

    scenario.emit("rng_gap", 0)
    scenario.emit("rng_withdraw", 1)
    for offered in range(4):
        for delay in range(1, 49):
            aborted(delay, offered)
            measure(False)
    scenario.emit("rng_withdraw", 0)
    scenario.emit("abort_cover", HEADER_WORDS + 1)
    return scenario


# the count-only MEASUREMENTS: 2 DOE header DWORDs, 42 bytes, the Nonce from byte 8
HEADER_WORDS = 2 + 8 // 4
NONCE_WORD = HEADER_WORDS
RESPONSE_WORDS = 2 + 11


def kex_log():
    """Unsigned measurements, then KEY_EXCHANGE, then a signed measurement."""
    scenario = new_scenario(20)
    ready(scenario)
    negotiate(scenario)
    scenario.exchange(requests.get_measurements(0x01))
    scenario.exchange(requests.key_exchange(requests.requester_point()))
    scenario.exchange(requests.get_measurements(0x02, signed=True))
    return scenario


# ----------------------------------------------------------------------
# measurement log rules, seen through the room check alone, so that no
# signature and no L1/L2 message is involved
BIG_BLOCK = 855
SMALL_BLOCK = 45
ALL_PAIR = 4 + 42 + BIG_BLOCK + SMALL_BLOCK
COUNT_PAIR = 4 + 42


def sized_block(index, size):
    value = bytes([0x01]) + (size - 7).to_bytes(2, "little") + bytes((index * 37 + offset) & 0xFF for offset in range(size - 7))
    return bytes([index, 0x01]) + len(value).to_bytes(2, "little") + value


def log_store():
    """Two blocks whose all-block pair is 946 bytes, so four of them fill the tail exactly."""
    assert 4 * ALL_PAIR == LOG_BYTES
    return CertStore(test_chain(9, (180, 211)), [sized_block(1, BIG_BLOCK), sized_block(2, SMALL_BLOCK)])


def log_bytes(scenario):
    return len(scenario.responder.meas_log)


def fill_log(scenario):
    """Unsigned pairs, largest first, until not even a count pair fits."""
    pairs = ((0xFF, ALL_PAIR), (1, 4 + 42 + BIG_BLOCK), (2, 4 + 42 + SMALL_BLOCK), (0, COUNT_PAIR))
    for operation, size in pairs:
        while log_bytes(scenario) + size <= LOG_BYTES:
            record = scenario.exchange(requests.get_measurements(operation))
            assert record.response[1] == 0x60
    assert log_bytes(scenario) + COUNT_PAIR > LOG_BYTES


def observe(scenario, emptied):
    """A count pair: answered if the log was emptied, refused for room if it was kept."""
    assert (log_bytes(scenario) == 0) == emptied
    record = scenario.exchange(requests.get_measurements(0))
    assert record.response[1] == (0x60 if emptied else 0x7F)


def aborted_accept(scenario, request, delay):
    """A request aborted `delay` cycles after its last word, while it is being accepted."""
    snapshot = scenario.responder.snapshot()
    scenario.responder.abort(snapshot, drawn=0, request=request)
    aborted_abort(scenario, request, 4, delay, [], [])


def log_rules():
    """Which requests empty the measurement log and which keep it, aborted ones included."""
    scenario = new_scenario(23)
    ready(scenario, store=log_store())
    negotiate(scenario)
    point = requests.requester_point()

    # the tail limit exactly, then one byte over
    for _ in range(4):
        scenario.exchange(requests.get_measurements(0xFF))
    assert log_bytes(scenario) == LOG_BYTES
    observe(scenario, emptied=False)
    observe(scenario, emptied=True)
    scenario.exchange(requests.get_digests())
    for operation in (0xFF, 0xFF, 0xFF, 1):
        scenario.exchange(requests.get_measurements(operation))
    assert log_bytes(scenario) + COUNT_PAIR == LOG_BYTES + 1
    observe(scenario, emptied=False)

    # every request but GET_MEASUREMENTS empties the log, whatever its answer
    emptying = [
        requests.get_digests(),
        requests.get_certificate(len(scenario.store.chain()), 16),
        bytes([0x11, 0x83, 0, 0]),
        requests.get_capabilities(),
        requests.get_version(0x12),
        requests.key_exchange(point, opaque=bytes(range(256)) * 3 + bytes(102)),
        requests.key_exchange((0, 0)),
        requests.key_exchange(point, slot=1),
        requests.key_exchange(point)[:100],
    ]
    for request in emptying:
        fill_log(scenario)
        scenario.exchange(request)
        if request[1] == 0x84:
            scenario.exchange(requests.get_measurements(0))
            negotiate(scenario)
        observe(scenario, emptied=True)

    # a refused GET_MEASUREMENTS keeps it, and so does a discarded object
    keeping = [
        requests.get_measurements(9),
        bytes([0x10]) + requests.get_measurements(1)[1:],
        requests.get_measurements(0xFF, signed=True, slot=1),
        requests.get_measurements(1) + bytes(4),
    ]
    for request in keeping:
        fill_log(scenario)
        scenario.exchange(request)
        observe(scenario, emptied=False)
    fill_log(scenario)
    scenario.exchange(words=[0x00010002, 3, 0x0000E011])
    observe(scenario, emptied=False)

    # aborts: what accepting the request did stays, nothing else does
    fill_log(scenario)
    snapshot = scenario.responder.snapshot()
    request = requests.key_exchange(point)
    scenario.responder.abort(snapshot, drawn=0, request=request)
    aborted_abort(scenario, request, 1, 1, [], [])
    observe(scenario, emptied=True)

    fill_log(scenario)
    snapshot = scenario.responder.snapshot()
    request = requests.get_measurements(0)
    scenario.responder.abort(snapshot, drawn=0, request=request)
    aborted_abort(scenario, request, 2, 1, [], [])
    observe(scenario, emptied=False)

    observe(scenario, emptied=True)
    snapshot = scenario.responder.snapshot()
    request = requests.get_measurements(0xFF)
    scenario.responder.abort(snapshot, drawn=0, request=request)
    aborted_abort(scenario, request, 2, 12, [], [])
    fill_log(scenario)
    observe(scenario, emptied=False)

    for delay in (1, 2, 3, 5, 8, 13):
        fill_log(scenario)
        aborted_accept(scenario, requests.get_certificate(0, 64), delay)
        observe(scenario, emptied=True)
    for delay in (1, 4, 9):
        fill_log(scenario)
        aborted_accept(scenario, requests.get_measurements(0), delay)
        observe(scenario, emptied=False)
    for delay in (1, 6):
        aborted_accept(scenario, requests.get_version(), delay)
        scenario.exchange(requests.get_measurements(0))
        negotiate(scenario)
    return scenario


def key_frames():
    """Key framing, seen through a KEY_EXCHANGE that fails at the point check.

    The probe gets ERROR Busy with no key, Unspecified with a bad one and
    InvalidRequest, from the point check, with a good one.
    """
    scenario = new_scenario(24)
    store = test_store(seed=3)
    ready(scenario, store=store, key=None)
    negotiate(scenario)
    probe = requests.key_exchange((0, 0))

    def frame(value):
        beats = [(value >> (64 * (5 - index))) & ((1 << 64) - 1) for index in range(6)]
        return [(beat, index == 0, index == 5) for index, beat in enumerate(beats)]

    scenario.exchange(probe)
    scenario.vault_key(VAULT_KEY)
    scenario.exchange(probe)

    # key_first forgets the stored key before the new one is complete
    scenario.key(frame(VAULT_KEY)[:3])
    scenario.exchange(probe)
    scenario.key(frame(VAULT_KEY)[3:])
    scenario.exchange(probe)

    # a key replaced in mid-frame, and a new frame right behind a complete one
    scenario.key(frame(0)[:4] + frame(VAULT_KEY))
    scenario.exchange(probe)
    scenario.key(frame(VAULT_KEY)[:5] + frame(p384.N))
    scenario.exchange(probe)
    scenario.key(frame(VAULT_KEY) + frame(VAULT_KEY)[:2])
    scenario.exchange(probe)
    scenario.key(frame(p384.N) + frame(VAULT_KEY))
    scenario.exchange(probe)
    scenario.key(frame(VAULT_KEY) + frame(p384.N))
    scenario.exchange(probe)

    # a frame cut by a core reset is lost whole
    scenario.vault_key(VAULT_KEY)
    scenario.key(frame(VAULT_KEY)[:2])
    core_reset(scenario)
    scenario.key(frame(VAULT_KEY)[2:])
    scenario.set_layout(store)
    scenario.lock()
    negotiate(scenario)
    scenario.exchange(probe)
    scenario.vault_key(VAULT_KEY)
    scenario.exchange(probe)

    # debug entry forgets the vault key until a test key is loaded
    scenario.debug(7)
    scenario.exchange(probe)
    scenario.test_key(0)
    scenario.exchange(probe)
    scenario.test_key(TEST_KEY)
    scenario.exchange(probe)
    return scenario


def store_full():
    """A chain that fills the whole certificate store, then a chain length one byte over."""
    scenario = new_scenario(25)
    store = CertStore(test_chain(10, (2000, 2000, 2092)), [])
    chain = len(store.chain())
    assert chain == 6144
    ready(scenario, store=store)
    negotiate(scenario)
    scenario.exchange(requests.get_digests())
    scenario.exchange(requests.get_certificate(chain - 1024, 1024))
    scenario.exchange(requests.get_certificate(chain - 1, 16))
    scenario.exchange(requests.get_certificate(chain, 16))
    scenario.exchange(requests.get_measurements(0))
    scenario.exchange(requests.get_measurements(0xFF))
    scenario.exchange(requests.get_measurements(1))
    scenario.exchange(requests.key_exchange(requests.requester_point(), summary_type=1))

    core_reset(scenario)
    store.chain_bytes += 1
    scenario.set_layout(store)
    scenario.lock()
    negotiate(scenario)
    scenario.exchange(requests.get_digests())
    scenario.exchange(requests.get_certificate(0, 16))
    return scenario


def debug():
    """A signed MEASUREMENTS and a KEY_EXCHANGE with the test key of the debug state."""
    scenario = new_scenario(21)
    ready(scenario)
    negotiate(scenario)
    scenario.debug(40, TEST_KEY)
    scenario.exchange(requests.get_measurements(0xFF, signed=True))
    scenario.exchange(requests.key_exchange(requests.requester_point(), summary_type=0xFF))
    return scenario


SCENARIOS = {
    "states": states,
    "errors": errors,
    "store": store,
    "store_invalid": store_invalid,
    "chain_only": chain_only,
    "signing": signing,
    "overflow": overflow,
    "keys": keys,
    "abort": abort,
    "abort_draw": abort_draw,
    "kex_log": kex_log,
    "debug": debug,
    "log_rules": log_rules,
    "key_frames": key_frames,
    "store_full": store_full,
}


def main():
    """Writes every scenario, or with --check only compares them with the files."""
    check = "--check" in sys.argv[1:]
    stale = []
    for name, build in SCENARIOS.items():
        text = "# generated by gen_cases.py, scenario %s\n" % name + build().text()
        path = os.path.join(HERE, name + ".txt")
        if check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
        else:
            with open(path, "w") as output:
                output.write(text)
    if stale:
        print("out of date: " + ", ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
