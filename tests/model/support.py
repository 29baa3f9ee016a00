"""Paths and fixture reading for the model's checks."""

import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

FIXTURES = Path(os.environ.get("MODEL_FIXTURES", ROOT / "tests" / "fixtures"))
CASES = ROOT / "tests" / "cases"


def fixture(name):
    """key = hex lines of a fixture file; a line that does not parse is an error."""
    values = {}
    for number, line in enumerate((FIXTURES / name).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, separator, value = text.partition("=")
        if not separator:
            raise ValueError("%s:%d: cannot parse '%s'" % (name, number, line))
        values[key.strip()] = int(value.strip(), 16)
    return values
