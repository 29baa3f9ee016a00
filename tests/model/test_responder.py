import hashlib
import hmac
import unittest

from support import ROOT
from test_microprogram import simple_table
import earlier_rules

from model import p384
from model import requests as rq
from model import spdm
from model.engine import ReferenceEngine
from model.links import (DOE_HEADER, KIND_DHE, KIND_HASH, KIND_VERIFY, Drbg, ShaEngine, doe_words, message_beats,
                         value_beats)
from model.generate import fill_plan, patterned_chain
from model.scenario import ScriptedDrbg, test_store

VAULT_KEY = 0x1D2C3B4A_59687786_95A4B3C2_D1E0F00F_1E2D3C4B_5A697887_96A5B4C3_D2E1F001_12233445_56677889_9AABBCCD_DEEFF001


def responder(seed=1, key=VAULT_KEY, store=None, lock=True, kind=spdm.Responder, engine=None):
    drbg = ScriptedDrbg(seed)
    unit = kind(drbg, ShaEngine(), engine)
    if lock:
        unit.lock(store or test_store())
    if key is not None:
        unit.set_key(key)
    return unit


def connect(unit, **options):
    unit.request(rq.get_version())
    unit.request(rq.get_capabilities())
    return unit.request(rq.negotiate_algorithms(**options)).response


def key_frame(value):
    return [(beat, index == 0, index == 5) for index, beat in enumerate(value_beats(value))]


def signed_part(record):
    """The request and the response up to the signature, as L1/L2 holds them."""
    if record.request[2] & 1:
        return record.request[:37] + record.response[:-96]
    return record.request[:4] + record.response


# requests between two unsigned pairs: the first pair must leave the log or stay
EMPTYING = {
    "GET_VERSION": rq.vca(),
    "GET_CAPABILITIES": [rq.get_capabilities()],
    "NEGOTIATE_ALGORITHMS": [rq.negotiate_algorithms()],
    "GET_DIGESTS": [rq.get_digests()],
    "GET_CERTIFICATE": [rq.get_certificate(0, 64)],
    "GET_CERTIFICATE with a bad slot": [rq.get_certificate(0, 64, slot=1)],
    "KEY_EXCHANGE": [rq.key_exchange(rq.requester_point())],
    "KEY_EXCHANGE with a bad point": [rq.key_exchange(rq.review_points()["origin"])],
    "unsupported code": [bytes([0x11, 0x83, 0, 0]) + bytes(32)],
}
KEEPING = {
    "nothing": [],
    "GET_MEASUREMENTS with a bad index": [rq.get_measurements(9)],
    "GET_MEASUREMENTS with a bad slot": [rq.get_measurements(1, signed=True, slot=1)],
    "GET_MEASUREMENTS with the wrong version": [bytes([0x10, 0xE0, 0, 0])],
}


def check_measurement_log(test, kind=spdm.Responder):
    """L1/L2 is the measurement messages since the log was last emptied, and nothing else."""
    for name, between in list(EMPTYING.items()) + list(KEEPING.items()):
        unit = responder(kind=kind, engine=ReferenceEngine())
        connect(unit)
        first = unit.request(rq.get_measurements(1))
        for message in between:
            unit.request(message)
        second = unit.request(rq.get_measurements(0))
        signed = unit.request(rq.get_measurements(2, signed=True))
        test.assertEqual(signed.response[1], spdm.MEASUREMENTS, name)
        covered = signed_part(second) + signed_part(signed)
        if name in KEEPING:
            covered = signed_part(first) + covered
        test.assertEqual(signed.sha_messages, [(KIND_HASH, covered)], name)
        test.assertEqual(unit.meas_log, b"", name)


def check_key_first_forgets(test, kind=spdm.Responder):
    unit = responder(kind=kind, key=None, engine=ReferenceEngine())
    connect(unit)
    frame = key_frame(VAULT_KEY)
    test.assertEqual(unit.key_beats(frame), "valid")
    test.assertEqual(unit.key_beats(frame[:3]), "none")
    test.assertIsNone(unit.key)
    test.assertEqual(unit.request(rq.get_measurements(1, True)).response[1:3], bytes([spdm.ERROR, spdm.BUSY]))
    test.assertEqual(unit.key_beats(frame[3:]), "valid")
    test.assertEqual(unit.request(rq.get_measurements(1, True)).response[1], spdm.MEASUREMENTS)
    test.assertEqual(unit.key_beats(frame[:5] + key_frame(p384.N)), "invalid")
    test.assertEqual(unit.key_beats(key_frame(0)[:4] + frame), "valid")
    test.assertEqual(unit.key_beats(frame[:4]), "none")
    test.assertEqual(unit.request(rq.key_exchange(rq.review_points()["origin"])).response[1:3],
                     bytes([spdm.ERROR, spdm.BUSY]))


def check_debug_forgets_vault_key(test, kind=spdm.Responder):
    unit = responder(kind=kind, engine=ReferenceEngine())
    connect(unit)
    unit.enter_debug(start_step=0)
    test.assertEqual((unit.key, unit.key_status), (None, "none"))
    test.assertEqual(unit.request(rq.get_measurements(1, True)).response[1:3], bytes([spdm.ERROR, spdm.BUSY]))
    test.assertEqual(unit.key_beats(key_frame(VAULT_KEY)), "none")
    unit.set_key(5)
    test.assertEqual(unit.request(rq.get_measurements(1, True)).response[1], spdm.MEASUREMENTS)


def object_payload(words):
    return b"".join(word.to_bytes(4, "little") for word in words[2:])


def check_longest_object(test, kind=spdm.Responder):
    """Objects of up to 258 DWORDs are taken, so a message may fill the 1,024-byte receive buffer."""
    unit = responder(kind=kind, engine=ReferenceEngine())
    connect(unit)
    point = rq.requester_point()
    for size in (257, 258):
        words = doe_words(rq.key_exchange(point, opaque=rq.opaque_filling(size)))
        test.assertEqual(len(words), size)
        response = unit.doe(words)
        test.assertIsNotNone(response, "%d-DWORD object dropped" % size)
        test.assertFalse(unit.doe_error)
        test.assertEqual(object_payload(response)[1], spdm.KEY_EXCHANGE_RSP)
        transcript = [message for message_kind, message in unit.log.sha_messages if message_kind == KIND_HASH][0]
        test.assertEqual(transcript[len(unit.vca) + 48:][:4 * (size - 2)], object_payload(words))

    longest = doe_words(rq.key_exchange(point, opaque=rq.opaque_filling(258)))
    dropped = {
        "259 DWORDs": doe_words(rq.key_exchange(point, opaque=rq.opaque_filling(259))),
        "length 258, last on DWORD 259": longest + [0],
        "length 258, last on DWORD 257": longest[:-1],
        "length 0": [DOE_HEADER, 0] + longest[2:],
    }
    for name, words in dropped.items():
        test.assertIsNone(unit.doe(words), name)
        test.assertTrue(unit.doe_error, name)


def check_doe_error(test, kind=spdm.Responder):
    """doe_error is set by a discard and cleared by the next object's first DWORD or by doe_abort."""
    unit = responder(kind=kind)
    good = doe_words(rq.get_version())
    too_long = [DOE_HEADER, 259] + [0x8410] * 257
    bad_vendor = [0x00010002, 3, 0x8410]
    test.assertFalse(unit.doe_error)
    test.assertIsNone(unit.doe(too_long))
    test.assertTrue(unit.doe_error)
    test.assertIsNotNone(unit.doe(good))
    test.assertFalse(unit.doe_error)

    # a bad first DWORD keeps it set
    unit.doe(too_long)
    test.assertIsNone(unit.doe(bad_vendor))
    test.assertTrue(unit.doe_error)

    # it falls with the first DWORD and rises at the faulty one, before the last
    framing = unit.framing
    framing.take(good[0], False)
    test.assertFalse(unit.doe_error)
    framing.take(259, False)
    test.assertTrue(unit.doe_error)
    test.assertIsNone(framing.take(0x8410, True))
    test.assertTrue(unit.doe_error)
    framing.take(good[0], False)
    test.assertFalse(unit.doe_error)
    framing.take(good[1], False)
    framing.take(good[2], False)
    test.assertTrue(unit.doe_error)
    test.assertIsNone(framing.take(0, True))

    # doe_abort clears it, also in the middle of a dropped object
    before = unit.snapshot()
    unit.abort(before)
    test.assertFalse(unit.doe_error)
    unit.doe(too_long)
    for word in too_long[:5]:
        framing.take(word, False)
    unit.abort(before)
    test.assertFalse(unit.doe_error)
    test.assertEqual(unit.doe(good)[2:], [0x00000410, 0x11000100])
    test.assertFalse(unit.doe_error)


class Framing(unittest.TestCase):
    def test_doe_byte_order(self):
        self.assertEqual(doe_words(rq.get_version()), [0x00010001, 3, 0x00008410])
        unit = responder()
        self.assertEqual(unit.doe([0x00010001, 3, 0x00008410]), [0x00010001, 4, 0x00000410, 0x11000100])

    def test_doe_discards(self):
        unit = responder()
        for words in ([0x00010002, 3, 0x8410], [0x00020001, 3, 0x8410], [0x00010001, 4, 0x8410],
                      [0x00010001, 2], [0x00010001, 0, 0x8410]):
            self.assertIsNone(unit.doe(words))
        self.assertEqual(unit.state, spdm.NOT_STARTED)
        self.assertEqual(unit.doe([0xFF010001, 3 | (1 << 18), 0x8410])[2:], [0x00000410, 0x11000100])

    def test_longest_object(self):
        check_longest_object(self)

    def test_doe_error(self):
        check_doe_error(self)

    def test_sha_beats(self):
        beats = message_beats(bytes(range(14)))
        self.assertEqual(beats, [(0x0001020304050607, True, False, 0), (0x08090A0B0C0D0000, False, True, 6)])
        self.assertEqual(message_beats(bytes(8)), [(0, True, True, 0)])
        self.assertEqual(len(message_beats(bytes(510))), 64)
        self.assertEqual(message_beats(bytes(510))[-1][3], 6)

    def test_drbg_order(self):
        drbg = Drbg([1, 2, 3, 4, 5, 6, 7, 8, 9, 10])
        self.assertEqual(drbg.value(), sum(value << (64 * (5 - index)) for index, value in enumerate(range(1, 7))))
        self.assertEqual(drbg.octets(), b"".join(value.to_bytes(8, "big") for value in (7, 8, 9, 10)))


class Connection(unittest.TestCase):
    def test_vca_responses(self):
        unit = responder()
        self.assertEqual(unit.request(rq.get_version()).response.hex(), "1004000000010011")
        self.assertEqual(unit.request(rq.get_capabilities()).response.hex(), "11610000000e0000d2020000")
        algorithms = unit.request(rq.negotiate_algorithms()).response
        self.assertEqual(len(algorithms), 52)
        self.assertEqual(algorithms[:8].hex(), "1163040034000100")
        self.assertEqual(algorithms[8:20].hex(), "040000008000000002000000")
        self.assertEqual(algorithms[36:].hex(), "02201000" "03200200" "04200000" "05200100")
        self.assertEqual(len(unit.vca), 4 + 8 + 12 + 12 + 48 + 52)

    def test_state_table_of_the_specification(self):
        text = (ROOT / "doc" / "protocol.rst").read_text()
        rows = simple_table(text, "GET_VERSION")
        requests = {
            "GET_VERSION": rq.get_version(),
            "GET_CAPABILITIES": rq.get_capabilities(),
            "NEGOTIATE_ALGORITHMS": rq.negotiate_algorithms(),
            "GET_DIGESTS": rq.get_digests(),
            "GET_CERTIFICATE": rq.get_certificate(0, 64),
            "GET_MEASUREMENTS": rq.get_measurements(1),
            "KEY_EXCHANGE": rq.key_exchange(rq.review_points()["origin"]),
            "any other code": bytes([0x11, 0x83, 0, 0]),
        }
        answers = {"VERSION": spdm.VERSION, "CAPABILITIES": spdm.CAPABILITIES, "ALGORITHMS": spdm.ALGORITHMS,
                   "DIGESTS": spdm.DIGESTS, "CERTIFICATE": spdm.CERTIFICATE, "MEASUREMENTS": spdm.MEASUREMENTS,
                   "Unexpected": spdm.UNEXPECTED_REQUEST, "Unsupported": spdm.UNSUPPORTED_REQUEST}
        self.assertEqual(len(rows), len(requests))
        for row in rows:
            for column, cell in enumerate(row[1:]):
                unit = responder()
                for message in rq.vca()[:column]:
                    unit.request(message)
                response = unit.request(requests[row[0]]).response
                if cell == "KEY_EXCHANGE_RSP":
                    # the request carries a bad point, so the full answer is checked elsewhere
                    self.assertEqual(response[1:3], bytes([spdm.ERROR, spdm.INVALID_REQUEST]))
                elif cell in ("Unexpected", "Unsupported"):
                    self.assertEqual(response[1:3], bytes([spdm.ERROR, answers[cell]]), (row[0], column))
                else:
                    self.assertEqual(response[1], answers[cell], (row[0], column))

    def test_get_version_restarts(self):
        unit = responder()
        connect(unit)
        unit.request(rq.get_measurements(1))
        self.assertTrue(unit.meas_log)
        response = unit.request(rq.get_version(0x11)).response
        self.assertEqual(response, bytes([0x10, spdm.ERROR, spdm.VERSION_MISMATCH, 0]))
        self.assertEqual((unit.state, unit.vca, unit.meas_log), (spdm.NOT_STARTED, b"", b""))
        self.assertEqual(unit.request(rq.get_version() + bytes(4)).response[:3], bytes([0x10, spdm.ERROR, 1]))

    def test_unsupported_carries_the_code(self):
        unit = responder()
        connect(unit)
        self.assertEqual(unit.request(bytes([0x11, 0xE5, 0, 0])).response, bytes([0x11, 0x7F, 0x07, 0xE5]))

    def test_negotiation_checks(self):
        bad = [
            rq.negotiate_algorithms(length=30),
            rq.negotiate_algorithms(base_asym=0x10),
            rq.negotiate_algorithms(base_hash=0x01),
            rq.negotiate_algorithms(structures=((3, 2), (2, 0x10))),
            rq.negotiate_algorithms(structures=((2, 0x10), (7, 1))),
            rq.negotiate_algorithms(structures=rq.DEFAULT_STRUCTURES * 7),
            rq.negotiate_algorithms() + bytes(4),
        ]
        for message in bad:
            unit = responder()
            unit.request(rq.get_version())
            unit.request(rq.get_capabilities())
            self.assertEqual(unit.request(message).response[1:3], bytes([spdm.ERROR, spdm.INVALID_REQUEST]))
            self.assertEqual(unit.state, spdm.AFTER_CAPABILITIES)
        unit = responder()
        response = connect(unit, ext_asym=1, ext_hash=1, structures=((2, 0x10, 2), (5, 1)))
        self.assertEqual(response[36:].hex(), "02201000" "03200000" "04200000" "05200100")
        self.assertFalse(unit.exchange_selected)


class Certificates(unittest.TestCase):
    def test_chain_fills_the_store(self):
        chain = patterned_chain(spdm.CERT_WORDS * 8)
        store = spdm.CertStore(chain, [])
        unit = responder(store=store)
        connect(unit)
        self.assertEqual(unit.store_state, "ready")
        response = unit.request(rq.get_certificate(len(chain) - 1024, 1024)).response
        self.assertEqual(response[4:8], bytes([0x00, 0x04, 0, 0]))
        self.assertEqual(response[8:], chain[-1024:])
        store.chain_bytes += 1
        self.assertFalse(store.layout_valid())

    def test_blocks_end_within_the_store(self):
        block = b"".join(test_store().blocks()[:1])
        chain = patterned_chain(spdm.CERT_WORDS * 8 - 8 * spdm.words_of(len(block)))
        store = spdm.CertStore(chain, [block])
        self.assertEqual(store.meas_word + spdm.words_of(len(block)), spdm.CERT_WORDS)
        self.assertTrue(store.layout_valid())
        store.meas_word += 1
        self.assertFalse(store.layout_valid())

    def test_blocks_start_after_the_chain(self):
        store = test_store()
        chain = store.chain()
        blocks = store.blocks()
        self.assertNotEqual(len(chain) % 8, 0)
        self.assertTrue(spdm.CertStore(chain, [], meas_word=0).layout_valid())
        self.assertTrue(spdm.CertStore(chain, blocks, meas_word=spdm.words_of(len(chain))).layout_valid())
        self.assertFalse(spdm.CertStore(chain, blocks, meas_word=len(chain) // 8).layout_valid())

    def test_digest_and_portions(self):
        store = test_store()
        unit = responder(store=store)
        connect(unit)
        chain = store.chain()
        digest = unit.request(rq.get_digests()).response
        self.assertEqual(digest, bytes([0x11, 0x01, 0, 1]) + hashlib.sha384(chain).digest())
        collected = b""
        while len(collected) < len(chain):
            response = unit.request(rq.get_certificate(len(collected), 100)).response
            portion = int.from_bytes(response[4:6], "little")
            remainder = int.from_bytes(response[6:8], "little")
            collected += response[8:8 + portion]
            self.assertEqual(remainder, len(chain) - len(collected))
        self.assertEqual(collected, chain)
        self.assertEqual(unit.request(rq.get_certificate(len(chain), 1)).response[2], spdm.INVALID_REQUEST)

    def test_store_checks(self):
        unit = responder(lock=False)
        connect(unit)
        self.assertEqual(unit.request(rq.get_digests()).response[2], spdm.BUSY)
        for change in ("count", "bytes", "overlap", "short"):
            store = test_store()
            if change == "count":
                store.meas_count = 2
            elif change == "bytes":
                store.meas_bytes = 1100
            elif change == "overlap":
                store.meas_word = 1
            else:
                store.chain_bytes = 52
            unit = responder(store=store)
            connect(unit)
            self.assertEqual(unit.store_state, "invalid", change)
            self.assertEqual(unit.request(rq.get_digests()).response[2], spdm.UNSPECIFIED, change)


class Measurements(unittest.TestCase):
    def test_layout(self):
        unit = responder()
        connect(unit)
        count = unit.request(rq.get_measurements(0)).response
        self.assertEqual(count[:8].hex(), "1160030000000000")
        self.assertEqual(len(count), 42)
        every = unit.request(rq.get_measurements(0xFF)).response
        self.assertEqual(every[4], 3)
        self.assertEqual(int.from_bytes(every[5:8], "little"), 165)
        self.assertEqual(every[8:8 + 165], unit.store.measurement())
        self.assertEqual(unit.request(rq.get_measurements(4)).response[2], spdm.INVALID_REQUEST)
        self.assertEqual(unit.request(rq.get_measurements(1, True, slot=2)).response[2], spdm.INVALID_REQUEST)

    def test_signed_measurement(self):
        unit = responder()
        connect(unit)
        first = unit.request(rq.get_measurements(2))
        record = unit.request(rq.get_measurements(0xFF, signed=True, nonce=bytes(range(32))))
        response = record.response
        self.assertEqual(len(record.rng_beats), 4 + 6)
        self.assertEqual(response[-96 - 34:-96 - 2], b"".join(value.to_bytes(8, "big") for value in record.rng_beats[:4]))
        covered = first.request[:4] + first.response + record.request[:37] + response[:-96]
        self.assertEqual(record.sha_messages, [(KIND_HASH, covered)])
        signature = (p384.from_bytes(response[-96:-48]), p384.from_bytes(response[-48:]))
        public = p384.affine_mult(VAULT_KEY, p384.G)
        self.assertTrue(p384.verify(hashlib.sha384(covered).digest(), public, signature))
        self.assertEqual(unit.meas_log, b"")

    def test_key_needed_only_to_sign(self):
        unit = responder(key=None)
        connect(unit)
        self.assertEqual(unit.request(rq.get_measurements(1)).response[1], spdm.MEASUREMENTS)
        self.assertEqual(unit.request(rq.get_measurements(1, True)).response[2], spdm.BUSY)
        unit.set_key(p384.N)
        self.assertEqual(unit.request(rq.get_measurements(1, True)).response[2], spdm.UNSPECIFIED)

    def test_nonce_redrawn_when_s_is_zero(self):
        probe = responder(seed=5)
        connect(probe)
        nonce_beats = probe.drbg.random.getstate()
        record = probe.request(rq.get_measurements(1, signed=True))
        e = p384.from_bytes(hashlib.sha384(record.sha_messages[0][1]).digest())
        nonce = sum(beat << (64 * (5 - index)) for index, beat in enumerate(record.rng_beats[4:10]))
        r = p384.scalar_mult_x(nonce, p384.G) % p384.N
        crafted = (-e * pow(r, -1, p384.N)) % p384.N

        unit = responder(seed=5, key=crafted)
        connect(unit)
        self.assertEqual(unit.drbg.random.getstate(), nonce_beats)
        record = unit.request(rq.get_measurements(1, signed=True))
        self.assertEqual(len(record.rng_beats), 4 + 12)
        response = record.response
        signature = (p384.from_bytes(response[-96:-48]), p384.from_bytes(response[-48:]))
        digest = hashlib.sha384(record.sha_messages[0][1]).digest()
        self.assertTrue(p384.verify(digest, p384.affine_mult(crafted, p384.G), signature))


class Transcript(unittest.TestCase):
    def fill(self, extra_words):
        unit = responder()
        connect(unit)
        sizes = {"all": 46 + 165, "single": 46 + 55, "count": 46}
        counts = fill_plan(spdm.LOG_WORDS + extra_words, sizes)
        plan = [0xFF] * counts[0] + [1] * counts[1] + [0] * counts[2]
        length = sum(sizes[name] * count for name, count in zip(("all", "single", "count"), counts))
        return unit, plan, length

    def test_exact_fill_and_overflow(self):
        for extra in (0, 1):
            unit, plan, length = self.fill(extra)
            self.assertEqual(spdm.words_of(length), spdm.LOG_WORDS + extra)
            answers = [unit.request(rq.get_measurements(operation)).response for operation in plan]
            for answer in answers[:-1]:
                self.assertEqual(answer[1], spdm.MEASUREMENTS)
            if extra == 0:
                self.assertEqual(answers[-1][1], spdm.MEASUREMENTS)
                self.assertEqual(len(unit.meas_log), length)
                self.assertEqual(unit.request(rq.get_measurements(0)).response[1:3], bytes([spdm.ERROR, spdm.UNSPECIFIED]))
            else:
                self.assertEqual(answers[-1][1:3], bytes([spdm.ERROR, spdm.UNSPECIFIED]))
            self.assertEqual(unit.meas_log, b"")
            self.assertEqual(unit.state, spdm.NEGOTIATED)
            self.assertEqual(unit.request(rq.get_measurements(0)).response[1], spdm.MEASUREMENTS)

    def test_key_exchange_needs_no_room(self):
        unit, plan, length = self.fill(0)
        unit.engine = ReferenceEngine()
        for operation in plan:
            unit.request(rq.get_measurements(operation))
        self.assertEqual(len(unit.meas_log), length)
        record = unit.request(rq.key_exchange(rq.requester_point(), opaque=rq.opaque_filling(258)))
        self.assertEqual(len(record.request), 1024)
        self.assertEqual(len(record.response), 282)
        self.assertEqual(unit.meas_log, b"")

    def test_store_never_fills(self):
        unit = responder()
        connect(unit, ext_asym=20)
        self.assertEqual(len(unit.vca), 216)
        self.assertLessEqual(len(unit.vca) + spdm.LOG_BYTES, 4096)
        self.assertLessEqual(1024 + 282, spdm.LOG_BYTES)

    def test_abort_restores(self):
        unit = responder()
        connect(unit)
        unit.request(rq.get_measurements(1))
        before = unit.snapshot()
        unit.request(rq.get_measurements(2))
        unit.abort(before)
        self.assertEqual(unit.snapshot(), before)
        unit.request(rq.get_version())
        unit.abort(before, drawn=4)
        self.assertEqual(unit.snapshot(), before)
        self.assertEqual(len(unit.drbg.beats), unit.drbg.position)

    def test_abort_keeps_what_acceptance_did(self):
        unit = responder()
        connect(unit)
        unit.request(rq.get_measurements(1))
        before = unit.snapshot()
        unit.abort(before, drawn=4, request=rq.get_measurements(2, signed=True))
        self.assertEqual(unit.snapshot(), before)
        for request in (rq.get_digests(), rq.get_certificate(0, 1024), rq.key_exchange(rq.requester_point())):
            unit.abort(before, request=request)
            self.assertEqual((unit.state, unit.vca, unit.meas_log), (before[0], before[1], b""))
        unit.abort(before, request=rq.get_version())
        self.assertEqual((unit.state, unit.vca, unit.meas_log), (spdm.NOT_STARTED, b"", b""))


class MeasurementLog(unittest.TestCase):
    def test_log_rules(self):
        check_measurement_log(self)

    def test_overflow_error_empties_the_log(self):
        unit = responder()
        connect(unit)
        unit.meas_log = bytes(spdm.LOG_BYTES - 45)
        self.assertEqual(unit.request(rq.get_measurements(0)).response[1:3], bytes([spdm.ERROR, spdm.UNSPECIFIED]))
        self.assertEqual(unit.meas_log, b"")
        unit.meas_log = bytes(spdm.LOG_BYTES - 46)
        self.assertEqual(unit.request(rq.get_measurements(0)).response[1], spdm.MEASUREMENTS)
        self.assertEqual(len(unit.meas_log), spdm.LOG_BYTES)


class KeyExchange(unittest.TestCase):
    def test_full_exchange(self):
        unit = responder(seed=3)
        connect(unit)
        requester = rq.REQUESTER_KEY
        opaque = bytes(range(9))
        record = unit.request(rq.key_exchange(rq.requester_point(), summary_type=0xFF, opaque=opaque))
        response = record.response
        self.assertEqual(len(response), 330)
        self.assertEqual(response[:8].hex(), "1164000001000000")
        self.assertEqual(len(record.rng_beats), 4 + 6 + 6)
        self.assertEqual(response[8:40], b"".join(value.to_bytes(8, "big") for value in record.rng_beats[:4]))
        ephemeral = sum(beat << (64 * (5 - index)) for index, beat in enumerate(record.rng_beats[4:10]))
        public = (p384.from_bytes(response[40:88]), p384.from_bytes(response[88:136]))
        self.assertEqual(public, p384.affine_mult(ephemeral, p384.G))
        self.assertEqual(response[136:184], hashlib.sha384(unit.store.measurement()).digest())
        self.assertEqual(response[184:186], bytes(2))

        kinds = [kind for kind, _ in record.sha_messages]
        self.assertEqual(kinds, [KIND_DHE, KIND_HASH, KIND_VERIFY])
        secret = p384.affine_mult(requester, public)[0]
        self.assertEqual(record.sha_messages[0][1], p384.to_bytes(secret))
        transcript = unit.vca + unit.chain_hash + record.request[:138 + len(opaque)] + response[:186]
        self.assertEqual(record.sha_messages[1][1], transcript)
        signature = (p384.from_bytes(response[186:234]), p384.from_bytes(response[234:282]))
        self.assertTrue(p384.verify(hashlib.sha384(transcript).digest(), p384.affine_mult(VAULT_KEY, p384.G), signature))
        self.assertEqual(record.sha_messages[2][1], transcript + response[186:282])
        key = hashlib.sha384(p384.to_bytes(secret)).digest()
        expected = hmac.new(key, hashlib.sha384(transcript + response[186:282]).digest(), hashlib.sha384).digest()
        self.assertEqual(response[282:], expected)

    def test_drbg_values_out_of_range_are_dropped(self):
        unit = responder(seed=4)
        connect(unit)
        unit.drbg.queue_random(4)
        for value in (0, p384.N - 1, p384.N, p384.R - 1, p384.N - 2):
            unit.drbg.queue_value(value)
        record = unit.request(rq.key_exchange(rq.requester_point()))
        self.assertEqual(len(record.response), 282)
        self.assertEqual(len(record.rng_beats), 4 + 30 + 6)
        public = (p384.from_bytes(record.response[40:88]), p384.from_bytes(record.response[88:136]))
        self.assertEqual(public, p384.affine_mult(p384.N - 2, p384.G))

    def test_zero_x_requester(self):
        point = rq.review_points()["zero_x"]
        unit = responder(seed=6)
        connect(unit)
        record = unit.request(rq.key_exchange(point))
        ephemeral = sum(beat << (64 * (5 - index)) for index, beat in enumerate(record.rng_beats[4:10]))
        self.assertEqual(record.sha_messages[0], (KIND_DHE, p384.to_bytes(p384.affine_mult(ephemeral, point)[0])))

    def test_checks_before_any_draw(self):
        points = rq.review_points()
        for name in ("twist", "off_curve", "origin"):
            unit = responder()
            connect(unit)
            record = unit.request(rq.key_exchange(points[name]))
            self.assertEqual(record.response, bytes([0x11, 0x7F, spdm.INVALID_REQUEST, 0]), name)
            self.assertEqual((record.rng_beats, record.sha_messages), ([], []))
        unit = responder(key=0)
        connect(unit)
        self.assertEqual(unit.request(rq.key_exchange(points["zero_x"])).response[2], spdm.UNSPECIFIED)
        unit = responder()
        connect(unit, structures=((2, 0x08), (3, 2), (5, 1)))
        self.assertEqual(unit.request(rq.key_exchange(points["zero_x"])).response[2], spdm.UNEXPECTED_REQUEST)


class KeyVault(unittest.TestCase):
    def frame(self, value):
        return [(beat, index == 0, index == 5) for index, beat in enumerate(value_beats(value))]

    def test_framing(self):
        unit = spdm.Responder()
        beats = self.frame(VAULT_KEY)
        self.assertEqual(unit.key_beats(beats[2:]), "none")
        self.assertEqual(unit.key_beats(beats), "valid")
        self.assertEqual(unit.key, VAULT_KEY)
        self.assertEqual(unit.key_beats(beats[:2] + beats), "valid")
        self.assertEqual(unit.key_beats(beats[:2] + [(1, False, True)]), "invalid")
        self.assertEqual(unit.key_beats([(beat, first, False) for beat, first, _ in beats] + [(1, False, True)]), "invalid")
        self.assertEqual(unit.key_beats(self.frame(p384.N - 1)), "valid")
        self.assertEqual(unit.key_beats(self.frame(p384.N)), "invalid")
        self.assertEqual(unit.key_beats(self.frame(0)), "invalid")

    def test_debug_blocks_intake(self):
        unit = spdm.Responder()
        unit.enter_debug(test_key=5, start_step=383)
        self.assertEqual(unit.key_beats(self.frame(VAULT_KEY)), "valid")
        self.assertEqual(unit.key, 5)

    def test_key_first_forgets_the_key(self):
        check_key_first_forgets(self)

    def test_debug_forgets_the_vault_key(self):
        check_debug_forgets_vault_key(self)

    def test_frame_cut_by_reset(self):
        frame = self.frame(VAULT_KEY)
        unit = spdm.Responder()
        self.assertEqual(unit.key_beats(frame + frame[:2]), "none")
        unit = spdm.Responder()
        self.assertEqual(unit.key_beats(frame[2:]), "none")
        self.assertEqual(unit.key_beats(frame), "valid")


class EarlierRules(unittest.TestCase):
    """Each check of a protocol decision fails on a model of the rule it replaced."""

    def test_checks_fail_on_the_earlier_rules(self):
        cases = [
            (check_measurement_log, earlier_rules.VcaInMeasurementSignature),
            (check_measurement_log, earlier_rules.LogKeptAcrossRequests),
            (check_key_first_forgets, earlier_rules.KeyKeptUntilFrameEnds),
            (check_debug_forgets_vault_key, earlier_rules.KeyKeptUntilFrameEnds),
            (check_longest_object, earlier_rules.ObjectsUpTo256Words),
            (check_doe_error, earlier_rules.ErrorKeptUntilAbort),
        ]
        for check, kind in cases:
            with self.assertRaises(AssertionError, msg="%s passed on %s" % (check.__name__, kind.__name__)):
                check(self, kind)


if __name__ == "__main__":
    unittest.main()
