"""Responders that keep the rules the protocol chapter has since replaced.

The checks of those rules must fail on each of them.
"""

from support import ROOT  # noqa: F401  (puts the repository on the path)

from model import spdm
from model.links import KIND_HASH, DoeFraming


class VcaInMeasurementSignature(spdm.Responder):
    """L1/L2 with VCA in front, as in SPDM 1.2."""

    def send(self, kind, message):
        if kind == KIND_HASH and message[:2] == bytes([spdm.VERSION_11, spdm.GET_MEASUREMENTS]):
            message = self.vca + message
        return super().send(kind, message)


class LogKeptAcrossRequests(spdm.Responder):
    """Only GET_VERSION empties the measurement log."""

    def accept(self, code):
        if code == spdm.GET_VERSION:
            self.reset_connection()


class KeyKeptUntilFrameEnds(spdm.Responder):
    """A new key frame and debug entry leave the stored key in place."""

    def forget_key(self):
        pass


class ObjectsUpTo256Words(spdm.Responder):
    """Request objects of at most 256 DWORDs, so messages of at most 1,016 bytes."""

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.framing = DoeFraming(max_words=256)


class ErrorUntilAbortFraming(DoeFraming):
    def take(self, word, last):
        error = self.error
        payload = super().take(word, last)
        self.error = self.error or error
        return payload


class ErrorKeptUntilAbort(spdm.Responder):
    """doe_error stays set after a discard until doe_abort, whatever arrives next."""

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.framing = ErrorUntilAbortFraming()
