"""The DOE framing and the 64-bit links, beat by beat."""

import hashlib
import hmac

DOE_VENDOR = 0x0001
DOE_TYPE_SPDM = 0x01
DOE_HEADER = DOE_VENDOR | (DOE_TYPE_SPDM << 16)
DOE_MIN_WORDS = 3
DOE_MAX_WORDS = 258

KIND_HASH = 0
KIND_DHE = 1
KIND_VERIFY = 2


def padded_length(length):
    return (length + 3) & ~3


# DOE data objects
def doe_words(payload):
    """Header and payload words, first byte of each word in bits 7:0."""
    data = bytes(payload) + bytes(padded_length(len(payload)) - len(payload))
    words = [DOE_HEADER, 2 + len(data) // 4]
    words += [int.from_bytes(data[offset:offset + 4], "little") for offset in range(0, len(data), 4)]
    return words


class DoeFraming:
    """The mailbox's request framing, one DWORD at a time, with doe_error."""

    def __init__(self, max_words=DOE_MAX_WORDS):
        self.max_words = max_words
        self.abort()

    def abort(self):
        self.error = False
        self.next_object()

    def next_object(self):
        self.position = 0
        self.length = 0
        self.dropping = False
        self.payload = []

    def take(self, word, last):
        """One request DWORD; returns the payload when it completes a good object."""
        position = self.position
        self.position += 1
        if self.dropping:
            fault = False
        elif position == 0:
            fault = last or word & 0xFFFFFF != DOE_HEADER
        elif position == 1:
            self.length = word & 0x3FFFF
            fault = last or not DOE_MIN_WORDS <= self.length <= self.max_words
        else:
            self.payload.append(word)
            fault = last != (position == self.length - 1)

        # a fault sets doe_error at once, and a good first DWORD clears it
        if fault:
            self.error = True
            self.dropping = True
        elif position == 0:
            self.error = False

        if not last:
            return None
        complete = not self.dropping
        payload = b"".join(word.to_bytes(4, "little") for word in self.payload)
        self.next_object()
        return payload if complete else None

    def object(self, words):
        """A whole object, last on its final word; the payload, or None where it is dropped."""
        payload = None
        for index, word in enumerate(words):
            payload = self.take(word, index == len(words) - 1)
        return payload


# 64-bit links
def message_beats(message):
    """(data, first, last, bytes) beats of one SHA message."""
    message = bytes(message)
    if not message:
        raise ValueError("a SHA message has at least one byte")
    beats = []
    for offset in range(0, len(message), 8):
        chunk = message[offset:offset + 8]
        last = offset + 8 >= len(message)
        data = int.from_bytes(chunk + bytes(8 - len(chunk)), "big")
        beats.append((data, offset == 0, last, len(chunk) % 8 if last else 0))
    return beats


def value_beats(value, count=6):
    """A big-endian value as 64-bit beats, most significant first."""
    return [(value >> (64 * (count - 1 - index))) & ((1 << 64) - 1) for index in range(count)]


def beats_value(beats):
    value = 0
    for beat in beats:
        value = (value << 64) | beat
    return value


class Drbg:
    """The DRBG stream that the bench supplies, with a record of what was drawn."""

    def __init__(self, beats):
        self.beats = list(beats)
        self.position = 0

    def draw(self, count):
        if self.position + count > len(self.beats):
            raise RuntimeError("DRBG stream exhausted")
        taken = self.beats[self.position:self.position + count]
        self.position += count
        return taken

    def value(self):
        return beats_value(self.draw(6))

    def octets(self):
        return beats_value(self.draw(4)).to_bytes(32, "big")


class ShaEngine:
    """The chip's SHA-384 engine and the bench's stand-in for the key schedule."""

    def __init__(self):
        self.secret = bytes(48)
        self.messages = []

    def send(self, kind, message):
        message = bytes(message)
        if kind == KIND_HASH:
            answer = hashlib.sha384(message).digest()
        elif kind == KIND_DHE:
            self.secret = message
            answer = None
        elif kind == KIND_VERIFY:
            answer = verify_data(self.secret, message)
        else:
            raise ValueError("reserved message kind")
        self.messages.append((kind, message, answer))
        return answer


def verify_data(secret, message):
    """ResponderVerifyData as the bench's key schedule gives it."""
    key = hashlib.sha384(secret).digest()
    return hmac.new(key, hashlib.sha384(message).digest(), hashlib.sha384).digest()
