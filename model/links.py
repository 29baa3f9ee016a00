"""The DOE framing and the 64-bit links, beat by beat."""

import hashlib
import hmac

DOE_VENDOR = 0x0001
DOE_TYPE_SPDM = 0x01
DOE_HEADER = DOE_VENDOR | (DOE_TYPE_SPDM << 16)
DOE_MAX_WORDS = 256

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


def doe_payload(words):
    """The payload of a request object, or None where the mailbox discards it."""
    if len(words) < 3 or words[0] & 0xFFFFFF != DOE_HEADER:
        return None
    length = words[1] & 0x3FFFF
    if length < 3 or length > DOE_MAX_WORDS or length != len(words):
        return None
    return b"".join(word.to_bytes(4, "little") for word in words[2:])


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
