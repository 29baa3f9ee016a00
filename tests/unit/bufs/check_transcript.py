#!/usr/bin/env python3
"""Reference model of the transcript store, and the check of a testbench dump against it.

Usage: check_transcript.py OPS DUMP
The model replays the operations in OPS and compares every SHA message (byte-exact, with its
kind), every logged fill, digest and chain hash with what the testbench wrote to DUMP. OPS must
also hash, uncut, a tail of every start offset and every length modulo 8.
"""

import sys

LOG_BYTES = 4096
HASH_BYTES = 48

CLEAR_ALL, VCA_END, CLEAR_TAIL, CHECKPOINT, RESTORE, HASH_TAIL, HASH_SESSION, LATCH_CHAIN_HASH = range(8)


class DigestIntake:
    """Digest beats as the block takes them: discard window, framing and the held digest."""

    def __init__(self):
        self.reset()

    def reset(self):
        """After reset and after RESTORE: beats are dropped until a new message is sent."""
        self.discard = True
        self.started = False
        self.held = None
        self.intact = None
        self.count = 0
        self.resync = False
        self.collected = []

    def message_first(self):
        self.count = 0
        self.resync = False
        self.collected = []
        self.started = True

    def message_last(self):
        if self.started:
            self.discard = False

    def beat(self, word, last):
        if self.discard:
            return
        if self.resync:
            if last:
                self.resync = False
            return
        if self.held is not None:
            raise RuntimeError("operations offer a digest beat while a digest is held")
        self.collected.append(word)
        self.intact = None
        if last:
            if self.count == 5:
                self.held = self.collected[-6:]
                self.intact = self.held
            self.count = 0
            self.collected = []
        elif self.count == 5:
            self.resync = True
            self.count = 0
            self.collected = []
        else:
            self.count += 1


class Transcript:
    def __init__(self):
        self.digest = DigestIntake()
        self.chain = None
        self.reset()

    def reset(self):
        self.log = bytearray()
        self.vca = 0
        self.checkpoint = (0, 0)
        self.chain_valid = False
        self.digest.reset()

    def append(self, count, word):
        count = 8 if count > 8 else count
        data = word.to_bytes(8, "big")[:count]
        room = LOG_BYTES - len(self.log)
        self.log += data[:room]

    def cut(self, fill):
        del self.log[fill:]
        self.checkpoint = (min(self.checkpoint[0], fill), min(self.checkpoint[1], fill))

    def send(self, message):
        self.digest.message_first()
        self.digest.message_last()
        return message

    def command(self, code, kind):
        """Returns the kind, the message and for HASH_TAIL the tail's shape, or None."""
        if code == CLEAR_ALL:
            self.log = bytearray()
            self.vca = 0
            self.checkpoint = (0, 0)
        elif code == VCA_END:
            self.vca = len(self.log)
        elif code == CLEAR_TAIL:
            self.cut(self.vca)
        elif code == CHECKPOINT:
            self.checkpoint = (len(self.log), self.vca)
        elif code == RESTORE:
            fill, vca = self.checkpoint
            if fill > len(self.log):
                raise RuntimeError("operations restore past the stored bytes")
            del self.log[fill:]
            self.vca = vca
            self.digest.reset()
        elif code == HASH_TAIL:
            tail = bytes(self.log[self.vca :])
            if tail:
                return (kind, self.send(tail), (self.vca % 8, len(tail) % 8))
        elif code == HASH_SESSION:
            if self.chain is None:
                raise RuntimeError("operations hash a session before any chain hash")
            message = bytes(self.log[: self.vca]) + self.chain + bytes(self.log[self.vca :])
            return (kind, self.send(message), None)
        elif code == LATCH_CHAIN_HASH:
            if self.digest.intact is not None:
                self.chain = b"".join(w.to_bytes(8, "big") for w in self.digest.intact)
                self.chain_valid = True
        return None


def read_ops(path):
    ops = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            ops.append(fields)
    return ops


def expected_events(ops):
    """Messages in order, and the logged values in order."""
    model = Transcript()
    messages = []
    logged = []
    index = 0
    while index < len(ops):
        op = ops[index]
        name = op[0]
        if name == "A":
            model.append(int(op[1]), int(op[2], 16))
        elif name == "C":
            sent = model.command(int(op[1]), int(op[2]))
            if sent is not None:
                messages.append(("sure",) + sent)
        elif name == "P":
            kind, beats, last_bytes = int(op[1]), int(op[2]), int(op[3])
            words = [int(ops[index + 1 + b][1], 16) for b in range(beats)]
            index += beats
            data = b"".join(w.to_bytes(8, "big") for w in words)
            length = 8 * (beats - 1) + (last_bytes if last_bytes else 8)
            messages.append(("sure", kind, model.send(data[:length]), None))
        elif name == "PC":
            kind, beats, last_bytes, code, command_kind = (int(f) for f in op[1:6])
            words = [int(ops[index + 1 + b][1], 16) for b in range(beats)]
            index += beats
            data = b"".join(w.to_bytes(8, "big") for w in words)
            length = 8 * (beats - 1) + (last_bytes if last_bytes else 8)
            messages.append(("sure", kind, model.send(data[:length]), None))
            sent = model.command(code, command_kind)
            if sent is not None:
                messages.append(("sure",) + sent)
        elif name == "Q":
            pass
        elif name == "G":
            for position, word in enumerate(op[1:7]):
                model.digest.beat(int(word, 16), position == 5)
        elif name == "G2":
            second = ops[index + 1]
            index += 1
            for words in (op[1:7], second[1:7]):
                for position, word in enumerate(words):
                    model.digest.beat(int(word, 16), position == 5)
                held = model.digest.held
                logged.append(("D", None if held is None else "".join("%016x" % w for w in held)))
                model.digest.held = None
        elif name == "X":
            beats, last_at = int(op[1]), int(op[2])
            for b in range(beats):
                model.digest.beat(int(ops[index + 1 + b][1], 16), b == last_at)
            index += beats
        elif name == "W":
            held = model.digest.held
            logged.append(("D", None if held is None else "".join("%016x" % w for w in held)))
            model.digest.held = None
        elif name == "F":
            logged.append(("F", len(model.log)))
        elif name == "H":
            logged.append(("H", (model.chain_valid, model.chain.hex() if model.chain_valid else None)))
        elif name == "R":
            model.reset()
            messages.append(("reset",))
        elif name == "RM":
            if messages and messages[-1][0] == "sure":
                messages[-1] = ("maybe",) + messages[-1][1:]
            model.reset()
            messages.append(("reset",))
        else:
            raise RuntimeError("unknown operation %s" % name)
        index += 1
    return messages, logged


def read_dump(path):
    """Messages as sent on the link, split by resets, and the logged values."""
    messages = []
    logged = []
    problems = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "M":
                kind, first, last, count = (int(f) for f in fields[1:5])
                word = int(fields[5], 16)
                if first:
                    if current is not None:
                        problems.append("line %d: a message starts inside another" % number)
                    current = {"kind": kind, "data": bytearray(), "own": fields[6] == "own", "done": False}
                elif current is None:
                    problems.append("line %d: a beat outside a message" % number)
                    continue
                if kind != current["kind"]:
                    problems.append("line %d: the kind changes inside a message" % number)
                if not last and count != 0:
                    problems.append("line %d: sha_msg_bytes %d on a beat that is not the last" % (number, count))
                valid = count if (last and count) else 8
                data = word.to_bytes(8, "big")
                if current["own"] and any(data[valid:]):
                    problems.append("line %d: unused bytes of the last beat are not zero" % number)
                current["data"] += data[:valid]
                if last:
                    current["done"] = True
                    messages.append(current)
                    current = None
            elif fields[0] == "RESET":
                if current is not None:
                    messages.append(current)
                    current = None
                messages.append("reset")
            elif fields[0] == "F":
                logged.append(("F", int(fields[1])))
            elif fields[0] == "D":
                logged.append(("D", None if fields[1] == "none" else fields[1]))
            elif fields[0] == "H":
                valid = fields[1] == "1"
                logged.append(("H", (valid, fields[2] if valid else None)))
            else:
                problems.append("line %d: unparsed dump line" % number)
    if current is not None:
        problems.append("dump ends inside a message")
    return messages, logged, problems


def compare(ops_path, dump_path):
    want_messages, want_logged = expected_events(read_ops(ops_path))
    got_messages, got_logged, problems = read_dump(dump_path)

    # messages, a reset may cut the one before it or stop it from starting
    got = list(got_messages)
    for entry in want_messages:
        if entry[0] == "reset":
            if not got or got[0] != "reset":
                problems.append("expected a reset mark, got %s" % (got[0] if got else "the end"))
                break
            got.pop(0)
            continue
        status, kind, data = entry[:3]
        if status == "maybe" and (not got or got[0] == "reset"):
            continue
        if not got or got[0] == "reset":
            problems.append("message of %d bytes (kind %d) missing" % (len(data), kind))
            break
        message = got.pop(0)
        if message["kind"] != kind:
            problems.append("message kind %d, expected %d" % (message["kind"], kind))
        if status == "maybe" and not message["done"]:
            if not data.startswith(bytes(message["data"])):
                problems.append("cut message is not a prefix of the expected one")
        elif bytes(message["data"]) != data:
            first = next((i for i, (a, b) in enumerate(zip(message["data"], data)) if a != b), None)
            problems.append(
                "message of %d bytes differs from the expected %d bytes (first difference at byte %s)"
                % (len(message["data"]), len(data), first)
            )
    if got:
        problems.append("%d unexpected messages at the end" % len(got))

    # logged values
    if len(got_logged) != len(want_logged):
        problems.append("%d values logged, expected %d" % (len(got_logged), len(want_logged)))
    for position, (got_value, want_value) in enumerate(zip(got_logged, want_logged)):
        if got_value != want_value:
            problems.append("logged value %d is %s, expected %s" % (position, got_value, want_value))

    # tail shapes, (start offset, length) modulo 8, of messages that no reset may cut
    shapes = {m[3] for m in want_messages if m[0] == "sure" and m[3] is not None}
    missing = sorted(set((offset, length) for offset in range(8) for length in range(8)) - shapes)
    if missing:
        problems.append("no HASH_TAIL of offset and length %s modulo 8" % ", ".join("%d/%d" % m for m in missing))

    messages = sum(1 for m in want_messages if m[0] != "reset")
    return problems, messages, len(want_logged), len(shapes)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    problems, messages, logged, shapes = compare(sys.argv[1], sys.argv[2])
    for problem in problems[:30]:
        print("ERROR %s" % problem)
    print(
        "transcript model: %d messages and %d values compared, %d of 64 tail shapes, %d problems"
        % (messages, logged, shapes, len(problems))
    )
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
