"""A responder run written out as testbench lines."""

import hashlib
import random

from . import p384
from .links import KIND_DHE, Drbg, ShaEngine, doe_words, message_beats, value_beats
from .microprogram import ListingEngine
from .spdm import CertStore, Responder, words_of


class ScriptedDrbg(Drbg):
    """DRBG beats drawn on demand: queued values first, then seeded random beats."""

    def __init__(self, seed):
        super().__init__([])
        self.random = random.Random(seed)
        self.queued = []

    def queue_value(self, value):
        self.queued.extend(value_beats(value))

    def queue_random(self, count):
        self.queued.extend(self.random.getrandbits(64) for _ in range(count))

    def draw(self, count):
        while self.position + count > len(self.beats):
            self.beats.append(self.queued.pop(0) if self.queued else self.random.getrandbits(64))
        return super().draw(count)


class Scenario:
    """Drives a Responder and records every action as `tag value...` lines."""

    def __init__(self, seed, start_step=0):
        self.drbg = ScriptedDrbg(seed)
        self.sha = ShaEngine()
        self.responder = Responder(self.drbg, self.sha, ListingEngine(start_step))
        self.lines = []
        self.exchanges = 0
        self.records = []

    def emit(self, tag, *values):
        self.lines.append(" ".join([tag] + ["%x" % value for value in values]))

    def text(self):
        return "\n".join(self.lines) + "\n"

    # set-up
    def core_reset(self):
        """rst_n: a new responder, while the bench's links keep their state."""
        self.emit("core_reset", 1)
        self.responder = Responder(self.drbg, self.sha, ListingEngine(self.responder.engine.start_step))

    def load_store(self, store):
        used = list(range(words_of(store.chain_bytes)))
        used += range(store.meas_word, store.meas_word + words_of(store.meas_bytes))
        for word in used:
            self.emit("cert_word", word, store.words[word])
        self.set_layout(store)

    def set_layout(self, store):
        """The layout registers alone, for a store whose words are already written."""
        self.emit("chain_bytes", store.chain_bytes)
        self.emit("meas_word", store.meas_word)
        self.emit("meas_bytes", store.meas_bytes)
        self.emit("meas_count", store.meas_count)
        self.store = store

    def lock(self):
        record = self.responder.lock(self.store)
        self.emit("lock", 1)
        self.emit_sha(record)

    def key(self, beats):
        for data, first, last in beats:
            self.emit("key_beat", (2 if last else 0) | (1 if first else 0), data)
        self.responder.key_beats(beats)

    def vault_key(self, value):
        beats = value_beats(value)
        self.key([(beat, index == 0, index == 5) for index, beat in enumerate(beats)])

    def debug(self, start_step, test_key=None):
        self.emit("debug_enter", 1)
        self.emit("start_step", start_step)
        self.responder.enter_debug(None, start_step)
        if test_key is not None:
            self.test_key(test_key)

    def test_key(self, value):
        self.emit("test_key", value)
        self.responder.set_key(value)

    # traffic
    def emit_sha(self, record):
        for kind, message in record.sha_messages:
            self.emit("sha_message", kind, len(message))
            for data, first, last, count in message_beats(message):
                self.emit("sha_beat", (first << 4) | (last << 3) | count, data)
            if kind != KIND_DHE:
                answer = self.sha_answer(kind, message)
                for beat in value_beats(p384.from_bytes(answer)):
                    self.emit("sha_digest", beat)

    def sha_answer(self, kind, message):
        for sent_kind, sent, answer in self.sha.messages:
            if sent_kind == kind and sent == message:
                return answer
        raise RuntimeError("message not sent")

    def exchange(self, payload=None, words=None):
        """One request object; payload bytes are framed, words are sent as given."""
        if words is None:
            words = doe_words(payload)
        self.emit("exchange", self.exchanges)
        self.exchanges += 1
        response = self.responder.doe(words)
        record = self.responder.log
        for beat in record.rng_beats:
            self.emit("rng_beat", beat)
        self.emit("request_words", len(words))
        for word in words:
            self.emit("word", word)
        if response is None:
            self.emit("response_none", 1)
        else:
            self.emit("response_words", len(response))
            for word in response:
                self.emit("word", word)
        self.emit_sha(record)
        self.records.append(record)
        return record

    def aborted(self, payload, sent_words):
        """A request cut by doe_abort after `sent_words` words, before any draw."""
        words = doe_words(payload)
        self.emit("exchange", self.exchanges)
        self.exchanges += 1
        self.emit("abort_request", len(words), sent_words)
        for word in words:
            self.emit("word", word)
        self.responder.abort(self.responder.snapshot())


# made-up store contents, so no real certificate is committed
def test_chain(seed, certificate_lengths=(120, 150)):
    generator = random.Random(seed)
    certificates = []
    for length in certificate_lengths:
        body = bytes(generator.getrandbits(8) for _ in range(length - 4))
        certificates.append(bytes([0x30, 0x82]) + (length - 4).to_bytes(2, "big") + body)
    root_hash = hashlib.sha384(certificates[0]).digest()
    total = 4 + 48 + sum(len(certificate) for certificate in certificates)
    return total.to_bytes(2, "little") + bytes(2) + root_hash + b"".join(certificates)


def measurement_block(index, seed):
    digest = hashlib.sha384(b"measurement %d %d" % (index, seed)).digest()
    value = bytes([0x01]) + len(digest).to_bytes(2, "little") + digest
    return bytes([index, 0x01]) + len(value).to_bytes(2, "little") + value


def test_store(seed=1, blocks=(1, 2, 3)):
    return CertStore(test_chain(seed), [measurement_block(index, seed) for index in blocks])
