"""The SPDM 1.1 responder: requests to responses, the transcript and the link traffic."""

from . import p384
from .microprogram import ListingEngine
from .links import KIND_DHE, KIND_HASH, KIND_VERIFY, DoeFraming, Drbg, ShaEngine, doe_words, padded_length

# codes
VERSION_10 = 0x10
VERSION_11 = 0x11

GET_DIGESTS = 0x81
GET_CERTIFICATE = 0x82
GET_VERSION = 0x84
GET_MEASUREMENTS = 0xE0
GET_CAPABILITIES = 0xE1
NEGOTIATE_ALGORITHMS = 0xE3
KEY_EXCHANGE = 0xE4
SUPPORTED = (GET_DIGESTS, GET_CERTIFICATE, GET_VERSION, GET_MEASUREMENTS,
             GET_CAPABILITIES, NEGOTIATE_ALGORITHMS, KEY_EXCHANGE)

DIGESTS = 0x01
CERTIFICATE = 0x02
VERSION = 0x04
MEASUREMENTS = 0x60
CAPABILITIES = 0x61
ALGORITHMS = 0x63
KEY_EXCHANGE_RSP = 0x64
ERROR = 0x7F

INVALID_REQUEST = 0x01
BUSY = 0x03
UNEXPECTED_REQUEST = 0x04
UNSPECIFIED = 0x05
UNSUPPORTED_REQUEST = 0x07
VERSION_MISMATCH = 0x41

# states
NOT_STARTED = "NOT_STARTED"
AFTER_VERSION = "AFTER_VERSION"
AFTER_CAPABILITIES = "AFTER_CAPABILITIES"
NEGOTIATED = "NEGOTIATED"

# chosen field values
CT_EXPONENT = 14
CAPABILITY_FLAGS = 0x000002D2
RSP_SESSION_ID = 0x0001
CERT_PORTION_MAX = 1024
BASE_ASYM_P384 = 0x00000080
BASE_HASH_SHA384 = 0x00000002
MEAS_SPEC_DMTF = 0x01
MEAS_HASH_SHA384 = 0x00000004
DHE_SECP384R1 = 0x0010
AEAD_AES_256_GCM = 0x0002
KEY_SCHEDULE_SPDM = 0x0001

# transcript store: VCA, then the measurement log or the KEY_EXCHANGE pair
LOG_BYTES = 3784
LOG_WORDS = LOG_BYTES // 8

# certificate store
CERT_WORDS = 768
MEAS_BYTES_MAX = 1016


def le16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "little")


def words_of(length):
    return (length + 7) // 8


class SpdmError(Exception):
    def __init__(self, code, data=0):
        super().__init__(code)
        self.code = code
        self.data = data


class CertStore:
    """Certificate-store words and the layout registers, as firmware writes them."""

    def __init__(self, chain=b"", blocks=(), meas_word=None):
        self.words = [0] * CERT_WORDS
        self.chain_bytes = 0
        self.meas_word = 0
        self.meas_bytes = 0
        self.meas_count = 0
        if chain:
            self.load(chain, blocks, meas_word)

    def load(self, chain, blocks=(), meas_word=None):
        measurement = b"".join(blocks)
        if meas_word is None:
            meas_word = words_of(len(chain))
        self.write_bytes(0, chain)
        self.write_bytes(meas_word, measurement)
        self.chain_bytes = len(chain)
        self.meas_word = meas_word
        self.meas_bytes = len(measurement)
        self.meas_count = len(blocks)

    def write_bytes(self, word, data):
        data = bytes(data) + bytes(-len(data) % 8)
        for index in range(0, len(data), 8):
            self.words[word + index // 8] = int.from_bytes(data[index:index + 8], "big")

    def read_bytes(self, word, length):
        data = b"".join(self.words[address].to_bytes(8, "big")
                        for address in range(word, word + words_of(length)))
        return data[:length]

    def chain(self):
        return self.read_bytes(0, self.chain_bytes)

    def measurement(self):
        return self.read_bytes(self.meas_word, self.meas_bytes) if self.meas_bytes else b""

    def blocks(self):
        """The blocks by walking MeasurementSize, or None where the layout is bad."""
        data = self.measurement()
        blocks = []
        offset = 0
        last_index = 0
        for _ in range(self.meas_count):
            if offset + 4 > len(data):
                return None
            size = 4 + le16(data, offset + 2)
            index = data[offset]
            if index <= last_index or index > 0xFE or offset + size > len(data):
                return None
            blocks.append(data[offset:offset + size])
            last_index = index
            offset += size
        return blocks if offset == len(data) else None

    def layout_valid(self):
        chain_words = words_of(self.chain_bytes)
        if not 53 <= self.chain_bytes <= CERT_WORDS * 8:
            return False
        if self.meas_bytes > MEAS_BYTES_MAX or (self.meas_bytes == 0) != (self.meas_count == 0):
            return False
        if self.meas_bytes and (self.meas_word < chain_words
                                or self.meas_word + words_of(self.meas_bytes) > CERT_WORDS):
            return False
        return self.blocks() is not None


class Exchange:
    """What one request did: its response and the traffic on the other links."""

    def __init__(self, request):
        self.request = bytes(request)
        self.response = b""
        self.rng_beats = []
        self.sha_messages = []


class Responder:
    def __init__(self, drbg=None, sha=None, engine=None):
        self.drbg = drbg if drbg is not None else Drbg([])
        self.sha = sha if sha is not None else ShaEngine()
        self.engine = engine if engine is not None else ListingEngine()
        self.framing = DoeFraming()
        self.store = CertStore()
        self.store_state = "unlocked"
        self.chain_hash = bytes(48)
        self.summary_hash = bytes(48)
        self.key = None
        self.key_status = "none"
        self.key_frame = None
        self.debug = False
        self.reset_connection()
        self.log = None

    # connection
    def reset_connection(self):
        self.state = NOT_STARTED
        self.vca = b""
        self.meas_log = b""
        self.meas_selected = False
        self.exchange_selected = False

    def snapshot(self):
        return (self.state, self.vca, self.meas_log, self.meas_selected, self.exchange_selected)

    def restore(self, snapshot):
        self.state, self.vca, self.meas_log, self.meas_selected, self.exchange_selected = snapshot

    def accept(self, code):
        """What taking a request does before any check; an abort keeps it."""
        if code == GET_VERSION:
            self.reset_connection()
        elif code != GET_MEASUREMENTS:
            self.meas_log = b""

    # certificate store
    def lock(self, store):
        """LOCK: check the layout and take the two hashes over the SHA link."""
        self.store = store
        record = Exchange(b"")
        self.log = record
        if not store.layout_valid():
            self.store_state = "invalid"
            return record
        self.chain_hash = self.send(KIND_HASH, store.chain())
        measurement = store.measurement()
        self.summary_hash = self.send(KIND_HASH, measurement) if measurement else bytes(48)
        self.store_state = "ready"
        return record

    # key vault
    def key_beats(self, beats):
        """Key-vault beats as (data, first, last); returns the key status after them.

        In the debug state no beat is taken, since key_ready is held low. A core
        reset is a new Responder, which holds no key and no part of a frame.
        """
        if self.debug:
            return self.key_status
        for data, first, last in beats:
            if first:
                # the key register is written in place, so the old key is gone
                self.key_frame = []
                self.forget_key()
            if self.key_frame is None:
                continue
            self.key_frame.append(data)
            position = len(self.key_frame)
            if last != (position == 6):
                self.key_frame = None
                self.key = None
                self.key_status = "invalid"
            elif last:
                value = 0
                for word in self.key_frame:
                    value = (value << 64) | word
                self.key_frame = None
                self.set_key(value)
        return self.key_status

    def set_key(self, value):
        self.key = value
        self.key_status = "valid" if p384.key_in_range(value) else "invalid"

    def forget_key(self):
        self.key = None
        self.key_status = "none"

    def enter_debug(self, test_key=None, start_step=0):
        """Debug entry clears the field memory, erases the key and shuts the key-vault link until rst_n."""
        self.debug = True
        self.key_frame = None
        self.forget_key()
        self.engine.start_step = start_step
        if hasattr(self.engine, "memory"):
            self.engine.memory.clear()
        if test_key is not None:
            self.set_key(test_key)

    def abort(self, snapshot, drawn=0, request=None):
        """doe_abort after a request took `drawn` DRBG beats.

        `snapshot` is the state before the request. Pass the request's payload
        when the block had already taken it, since what taking it did stays.
        """
        self.log = Exchange(b"")
        self.framing.abort()
        if drawn:
            self.draw(drawn)
        self.restore(snapshot)
        if request is not None:
            self.accept(request[1])
        if hasattr(self.engine, "memory"):
            self.engine.memory.clear()

    # links
    def send(self, kind, message):
        self.log.sha_messages.append((kind, bytes(message)))
        return self.sha.send(kind, message)

    def draw(self, count):
        beats = self.drbg.draw(count)
        self.log.rng_beats.extend(beats)
        value = 0
        for beat in beats:
            value = (value << 64) | beat
        return value

    def draw_scalar(self):
        while True:
            value = self.draw(6)
            if p384.scalar_in_range(value):
                return value

    def sign(self, digest):
        while True:
            nonce = self.draw_scalar()
            r, s = self.engine.signature(digest, self.key, nonce)
            if r and s:
                return p384.to_bytes(r) + p384.to_bytes(s)

    # DOE level
    @property
    def doe_error(self):
        return self.framing.error

    def doe(self, words):
        """Request object words to response object words, or None if discarded."""
        payload = self.framing.object(words)
        if payload is None:
            self.log = Exchange(b"")
            return None
        return doe_words(self.handle(payload).response)

    def request(self, message):
        """One SPDM message, padded here as the DOE framing pads it."""
        return self.handle(bytes(message) + bytes(padded_length(len(message)) - len(message)))

    def handle(self, payload):
        """One request payload, padding included; returns its Exchange."""
        record = Exchange(payload)
        self.log = record
        code = payload[1]
        version = VERSION_10 if code == GET_VERSION else VERSION_11
        self.accept(code)
        try:
            record.response = self.answer(payload)
        except SpdmError as error:
            record.response = bytes([version, ERROR, error.code, error.data])
        return record

    def answer(self, payload):
        code = payload[1]
        if code not in SUPPORTED:
            raise SpdmError(UNSUPPORTED_REQUEST, code)
        if payload[0] != (VERSION_10 if code == GET_VERSION else VERSION_11):
            raise SpdmError(VERSION_MISMATCH)
        handler = {
            GET_VERSION: self.get_version,
            GET_CAPABILITIES: self.get_capabilities,
            NEGOTIATE_ALGORITHMS: self.negotiate_algorithms,
            GET_DIGESTS: self.get_digests,
            GET_CERTIFICATE: self.get_certificate,
            GET_MEASUREMENTS: self.get_measurements,
            KEY_EXCHANGE: self.key_exchange,
        }[code]
        return handler(payload)

    # checks
    def expect_state(self, state):
        if self.state != state:
            raise SpdmError(UNEXPECTED_REQUEST)

    @staticmethod
    def expect_length(payload, length):
        if len(payload) != padded_length(length):
            raise SpdmError(INVALID_REQUEST)
        return payload[:length]

    def expect_store(self):
        if self.store_state == "invalid":
            raise SpdmError(UNSPECIFIED)
        if self.store_state != "ready":
            raise SpdmError(BUSY)

    def expect_key(self):
        if self.key_status == "none":
            raise SpdmError(BUSY)
        if self.key_status != "valid":
            raise SpdmError(UNSPECIFIED)

    def expect_room(self, pair_bytes):
        if len(self.meas_log) + pair_bytes > LOG_BYTES:
            self.meas_log = b""
            raise SpdmError(UNSPECIFIED)

    # VCA
    def get_version(self, payload):
        message = self.expect_length(payload, 4)
        response = bytes([VERSION_10, VERSION, 0, 0, 0, 1, 0x00, 0x11])
        self.vca = message + response
        self.state = AFTER_VERSION
        return response

    def get_capabilities(self, payload):
        self.expect_state(AFTER_VERSION)
        message = self.expect_length(payload, 12)
        response = bytes([VERSION_11, CAPABILITIES, 0, 0, 0, CT_EXPONENT, 0, 0]) + CAPABILITY_FLAGS.to_bytes(4, "little")
        self.vca += message + response
        self.state = AFTER_CAPABILITIES
        return response

    def negotiate_algorithms(self, payload):
        self.expect_state(AFTER_CAPABILITIES)
        if len(payload) < 8:
            raise SpdmError(INVALID_REQUEST)
        length = le16(payload, 4)
        if not 32 <= length <= 128:
            raise SpdmError(INVALID_REQUEST)
        message = self.expect_length(payload, length)
        position = 32 + 4 * message[28] + 4 * message[29]
        offered = {}
        last_type = 0
        for _ in range(message[2]):
            if position + 4 > length:
                raise SpdmError(INVALID_REQUEST)
            kind, count = message[position], message[position + 1]
            if not 2 <= kind <= 5 or kind <= last_type or count >> 4 != 2:
                raise SpdmError(INVALID_REQUEST)
            offered[kind] = le16(message, position + 2)
            last_type = kind
            position += 4 + 4 * (count & 0x0F)
        if position != length:
            raise SpdmError(INVALID_REQUEST)
        if not int.from_bytes(message[8:12], "little") & BASE_ASYM_P384:
            raise SpdmError(INVALID_REQUEST)
        if not int.from_bytes(message[12:16], "little") & BASE_HASH_SHA384:
            raise SpdmError(INVALID_REQUEST)

        meas = MEAS_SPEC_DMTF if message[6] & MEAS_SPEC_DMTF else 0
        dhe = DHE_SECP384R1 if offered.get(2, 0) & DHE_SECP384R1 else 0
        aead = AEAD_AES_256_GCM if offered.get(3, 0) & AEAD_AES_256_GCM else 0
        schedule = KEY_SCHEDULE_SPDM if offered.get(5, 0) & KEY_SCHEDULE_SPDM else 0
        response = bytes([VERSION_11, ALGORITHMS, 4, 0]) + (52).to_bytes(2, "little")
        response += bytes([meas, 0])
        response += (MEAS_HASH_SHA384 if meas else 0).to_bytes(4, "little")
        response += BASE_ASYM_P384.to_bytes(4, "little") + BASE_HASH_SHA384.to_bytes(4, "little")
        response += bytes(12) + bytes(4)
        for kind, selected in ((2, dhe), (3, aead), (4, 0), (5, schedule)):
            response += bytes([kind, 0x20]) + selected.to_bytes(2, "little")
        self.vca += message + response
        self.meas_selected = bool(meas)
        self.exchange_selected = bool(dhe and aead and schedule)
        self.state = NEGOTIATED
        return response

    # certificate
    def get_digests(self, payload):
        self.expect_state(NEGOTIATED)
        self.expect_length(payload, 4)
        self.expect_store()
        return bytes([VERSION_11, DIGESTS, 0, 0x01]) + self.chain_hash

    def get_certificate(self, payload):
        self.expect_state(NEGOTIATED)
        message = self.expect_length(payload, 8)
        if message[2] & 0x0F:
            raise SpdmError(INVALID_REQUEST)
        self.expect_store()
        offset, length = le16(message, 4), le16(message, 6)
        chain = self.store.chain()
        if offset >= len(chain):
            raise SpdmError(INVALID_REQUEST)
        portion = min(length, len(chain) - offset, CERT_PORTION_MAX)
        remainder = len(chain) - offset - portion
        return (bytes([VERSION_11, CERTIFICATE, 0, 0]) + portion.to_bytes(2, "little")
                + remainder.to_bytes(2, "little") + chain[offset:offset + portion])

    # measurements
    def get_measurements(self, payload):
        self.expect_state(NEGOTIATED)
        if not self.meas_selected:
            raise SpdmError(UNEXPECTED_REQUEST)
        signed = bool(payload[2] & 0x01)
        message = self.expect_length(payload, 37 if signed else 4)
        if signed and message[36] != 0:
            raise SpdmError(INVALID_REQUEST)
        self.expect_store()
        blocks = self.store.blocks()
        operation = message[3]
        if operation == 0:
            chosen = []
        elif operation == 0xFF:
            chosen = blocks
        else:
            chosen = [block for block in blocks if block[0] == operation]
            if not chosen:
                raise SpdmError(INVALID_REQUEST)
        if signed:
            self.expect_key()
        record = b"".join(chosen)
        body_length = 42 + len(record)
        self.expect_room(len(message) + body_length)

        count = len(blocks) if operation == 0 else 0
        response = bytes([VERSION_11, MEASUREMENTS, count, 0, len(chosen)]) + len(record).to_bytes(3, "little")
        response += record + self.drbg_octets() + bytes(2)
        self.meas_log += message + response
        if signed:
            # L1/L2 of version 1.1 holds no VCA
            digest = self.send(KIND_HASH, self.meas_log)
            response += self.sign(digest)
            self.meas_log = b""
        return response

    def drbg_octets(self):
        return self.draw(4).to_bytes(32, "big")

    # key exchange
    def key_exchange(self, payload):
        self.expect_state(NEGOTIATED)
        summary_type = payload[2]
        if not self.exchange_selected or (summary_type and not self.meas_selected):
            raise SpdmError(UNEXPECTED_REQUEST)
        if len(payload) < 140:
            raise SpdmError(INVALID_REQUEST)
        message = self.expect_length(payload, 138 + le16(payload, 136))
        if message[3] != 0 or summary_type not in (0x00, 0x01, 0xFF):
            raise SpdmError(INVALID_REQUEST)
        self.expect_store()
        self.expect_key()
        summary = self.summary_hash if summary_type else b""
        point = (p384.from_bytes(message[40:88]), p384.from_bytes(message[88:136]))
        if not self.engine.check_point(point):
            raise SpdmError(INVALID_REQUEST)

        random_data = self.drbg_octets()
        ephemeral = self.draw_scalar()
        public = self.engine.public_key(ephemeral)
        secret = self.engine.dhe_secret(ephemeral, point)
        self.send(KIND_DHE, p384.to_bytes(secret))
        response = bytes([VERSION_11, KEY_EXCHANGE_RSP, 0, 0]) + RSP_SESSION_ID.to_bytes(2, "little")
        response += bytes([0, 0]) + random_data + p384.to_bytes(public[0]) + p384.to_bytes(public[1])
        response += summary + bytes(2)
        transcript = self.vca + self.chain_hash + message + response
        digest = self.send(KIND_HASH, transcript)
        signature = self.sign(digest)
        verify = self.send(KIND_VERIFY, transcript + signature)
        return response + signature + verify
