import re
import unittest
from unittest import mock

from support import CASES
import earlier_rules

from model import generate

TAGS = {
    "cert_word": 2, "chain_bytes": 1, "meas_word": 1, "meas_bytes": 1, "meas_count": 1, "lock": 1,
    "key_beat": 2, "debug_enter": 1, "start_step": 1, "test_key": 1, "core_reset": 1,
    "exchange": 1, "rng_beat": 1, "request_words": 1, "response_words": 1, "response_none": 1,
    "abort_request": 2, "word": 1, "sha_message": 2, "sha_beat": 2, "sha_digest": 1,
}
COLUMNS = {"modmul_p.txt": 3, "modmul_n.txt": 3, "ladder_step.txt": 11, "programs.txt": 23}
HEX = re.compile(r"[0-9a-f]+")
LONGEST_OBJECT = 258


def check_scenario(test, name, text):
    lines = [line.split() for line in text.splitlines()]
    index = 0
    while index < len(lines):
        tag, values = lines[index][0], lines[index][1:]
        test.assertIn(tag, TAGS, "%s:%d" % (name, index + 1))
        test.assertEqual(len(values), TAGS[tag], "%s:%d" % (name, index + 1))
        test.assertTrue(all(HEX.fullmatch(value) for value in values), "%s:%d" % (name, index + 1))
        index += 1
        if tag in ("request_words", "response_words", "abort_request"):
            count = int(values[0], 16)
            for offset in range(count):
                test.assertEqual(lines[index + offset][0], "word", "%s:%d" % (name, index + offset + 1))
            index += count
        elif tag == "sha_message":
            beats = (int(values[1], 16) + 7) // 8
            for offset in range(beats):
                test.assertEqual(lines[index + offset][0], "sha_beat", "%s:%d" % (name, index + offset + 1))
            index += beats
            if int(values[0], 16) != 1:
                for offset in range(6):
                    test.assertEqual(lines[index + offset][0], "sha_digest", "%s:%d" % (name, index + offset + 1))
                index += 6


def scenario_events(text):
    """Exchanges, resets and locks of a scenario, each with its words and SHA messages."""
    lines = [line.split() for line in text.splitlines()]
    events = []
    index = 0
    while index < len(lines):
        tag, values = lines[index][0], [int(value, 16) for value in lines[index][1:]]
        index += 1
        if tag in ("exchange", "core_reset", "lock"):
            events.append({"tag": tag, "number": values[0], "request": None, "response": None, "messages": []})
        elif tag in ("request_words", "response_words", "abort_request"):
            words = [int(line[1], 16) for line in lines[index:index + values[0]]]
            index += values[0]
            if tag == "response_words":
                events[-1]["response"] = words
            elif tag == "request_words":
                events[-1]["request"] = words
        elif tag == "sha_message":
            kind, length = values
            beats = (length + 7) // 8
            data = b"".join(int(line[2], 16).to_bytes(8, "big") for line in lines[index:index + beats])
            index += beats + (6 if kind != 1 else 0)
            events[-1]["messages"].append((kind, data[:length]))
    return events


def payload(words):
    return b"".join(word.to_bytes(4, "little") for word in words[2:])


def check_measurement_signatures(test, name, text):
    """Rebuilds every L1/L2 from the exchanges alone, by the log rules; returns how many.

    Any request but GET_MEASUREMENTS empties the log, and so does a signed
    MEASUREMENTS. ERROR Unspecified to GET_MEASUREMENTS empties it when the log
    was full, which the file does not show for a signed request, so such a
    request leaves the log undecided.
    """
    log = b""
    decided = True
    checked = 0
    for event in scenario_events(text):
        if event["tag"] == "core_reset":
            log = b""
            decided = True
        if event["tag"] != "exchange" or event["response"] is None:
            continue
        request = payload(event["request"])
        response = payload(event["response"])
        if request[1] != 0xE0:
            log = b""
            decided = True
            continue
        signed = request[2] & 1
        if response[1] == 0x7F:
            if response[2] == 0x05 and signed:
                decided = False
            elif response[2] == 0x05:
                log = b""
                decided = True
            continue
        log += request[:37 if signed else 4] + response[:42 + int.from_bytes(response[5:8], "little")]
        if signed:
            where = "%s: exchange %d" % (name, event["number"])
            test.assertTrue(decided, where + " signs an undecided log")
            test.assertEqual([message for kind, message in event["messages"] if kind == 0], [log], where)
            log = b""
            decided = True
            checked += 1
    return checked


def check_object_lengths(test, name, text):
    """Every object is answered exactly when its framing is good; returns the sizes answered and dropped."""
    answered, dropped = set(), set()
    for event in scenario_events(text):
        words = event["request"]
        if event["tag"] != "exchange" or words is None:
            continue
        length = words[1] & 0x3FFFF if len(words) > 1 else 0
        good = words[0] & 0xFFFFFF == 0x010001 and 3 <= length <= LONGEST_OBJECT and length == len(words)
        where = "%s: exchange %d of %d DWORDs" % (name, event["number"], len(words))
        test.assertEqual(event["response"] is not None, good, where)
        (answered if good else dropped).add(len(words))
    return answered, dropped


class CommittedVectors(unittest.TestCase):
    def test_bench_vectors_are_current(self):
        texts = generate.bench_files()
        folder = CASES / "bench"
        for name, text in texts.items():
            self.assertTrue((folder / name).is_file(), name)
            self.assertEqual((folder / name).read_text(), text, name + " differs from the generator")

    def test_model_cases_are_current(self):
        for name, text in generate.model_files().items():
            self.assertEqual((CASES / "model" / name).read_text(), text, name + " differs from the generator")

    def test_bench_format(self):
        folder = CASES / "bench"
        files = sorted(folder.glob("*.txt"))
        self.assertTrue(files)
        for path in files:
            text = path.read_text()
            if path.name in COLUMNS:
                for number, line in enumerate(text.splitlines(), 1):
                    fields = line.split()
                    self.assertEqual(len(fields), COLUMNS[path.name], "%s:%d" % (path.name, number))
                    self.assertTrue(all(HEX.fullmatch(field) for field in fields))
            else:
                check_scenario(self, path.name, text)

    def test_signed_transcripts_of_every_length_mod_8(self):
        residues = set()
        for path in (CASES / "bench").glob("debug_measurements_*.txt"):
            lengths = [int(line.split()[2], 16) for line in path.read_text().splitlines()
                       if line.startswith("sha_message 0 ")]
            residues.update(length % 8 for length in lengths[2:])
        self.assertEqual(residues, set(range(8)))

    def test_measurement_signatures_follow_the_log_rules(self):
        counts = {}
        for path in sorted((CASES / "bench").glob("*.txt")):
            if path.name not in COLUMNS:
                counts[path.stem] = check_measurement_signatures(self, path.name, path.read_text())
        self.assertEqual(counts["debug_log_reset_a"], 3)
        self.assertEqual(counts["debug_log_reset_b"], 3)
        self.assertGreaterEqual(sum(counts.values()), 17)

    def test_signature_check_fails_on_the_earlier_rules(self):
        for kind in (earlier_rules.LogKeptAcrossRequests, earlier_rules.VcaInMeasurementSignature):
            with mock.patch("model.scenario.Responder", kind):
                text = generate.debug_log_reset_b().text()
            with self.assertRaises(AssertionError, msg=kind.__name__):
                check_measurement_signatures(self, "debug_log_reset_b", text)

    def test_objects_up_to_the_receive_buffer(self):
        sizes = {}
        for path in sorted((CASES / "bench").glob("*.txt")):
            if path.name not in COLUMNS:
                sizes[path.stem] = check_object_lengths(self, path.name, path.read_text())
        answered, dropped = sizes["errors"]
        self.assertLessEqual({257, LONGEST_OBJECT}, answered)
        self.assertIn(LONGEST_OBJECT + 1, dropped)
        self.assertIn(LONGEST_OBJECT, sizes["debug_key_exchange_summary"][0])

    def test_object_check_fails_on_the_earlier_rule(self):
        with mock.patch("model.scenario.Responder", earlier_rules.ObjectsUpTo256Words):
            text = generate.errors().text()
        with self.assertRaises(AssertionError):
            check_object_lengths(self, "errors", text)

    def test_format_check_fails_on_a_bad_file(self):
        with self.assertRaises(AssertionError):
            check_scenario(self, "bad", "exchange 0\nrequest_words 2\nword 1\nrng_beat 5\n")


if __name__ == "__main__":
    unittest.main()
