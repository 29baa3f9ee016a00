"""Golden model of the point-multiply microprograms.

The interpreter runs the listing of doc/microprograms.rst word for word on a
64-word field memory, and the plain P-384 functions below check what the
programs compute. Python integers only.
"""

import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
DOC = ROOT / "doc" / "microprograms.rst"

# curve and group order, FIPS 186-5
P = 2**384 - 2**128 - 2**96 + 2**32 - 1
N = 0xFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFC7634D81F4372DDF581A0DB248B0A77AECEC196ACCC52973
B = 0xB3312FA7E23EE7E4988E056BE3F82D19181D9C6EFE8141120314088F5013875AC656398D8A2ED19D2A85C8EDD3EC2AEF
GX = 0xAA87CA22BE8B05378EB1C71EF320AD746E1D3B628BA79B9859F741E082542A385502F25DBF55296C3A545E3872760AB7
GY = 0x3617DE4A96262C6F5D9E98BF9292DC29F8F41DBD289A147CE9DA3113B5F0B8C00A60B1CE1D7E819D7A431D7C90EA0E5F
R = 2**384
MASK = R - 1

CONSTANTS = {
    "ZERO": 0,
    "ONE": 1,
    "P": P,
    "N": N,
    "R2P": R * R % P,
    "R2N": R * R % N,
    "BM": B * R % P,
    "GY": GY,
    "GXM": GX * R % P,
}

EXPONENT_N = (N - 2) % 2**192

PROGRAMS = {
    0: "CLEAR",
    1: "POINT_CHECK",
    2: "KEYGEN",
    3: "ECDH",
    4: "SIGN",
    5: "LADDER",
    6: "MODMUL_P",
    7: "MODMUL_N",
}

STATUS_VALID = 0
STATUS_R_ZERO = 1
STATUS_S_ZERO = 2


# plain curve arithmetic, affine, None is the point at infinity

def on_curve(point):
    x, y = point
    return x < P and y < P and (y * y - (x * x * x - 3 * x + B)) % P == 0


def point_add(p1, p2):
    if p1 is None:
        return p2
    if p2 is None:
        return p1
    x1, y1 = p1
    x2, y2 = p2
    if x1 == x2:
        if (y1 + y2) % P == 0:
            return None
        slope = (3 * x1 * x1 - 3) * pow(2 * y1, -1, P) % P
    else:
        slope = (y2 - y1) * pow(x2 - x1, -1, P) % P
    x3 = (slope * slope - x1 - x2) % P
    y3 = (slope * (x1 - x3) - y1) % P
    return (x3, y3)


def scalar_mult(k, point):
    result = None
    addend = point
    while k:
        if k & 1:
            result = point_add(result, addend)
        addend = point_add(addend, addend)
        k >>= 1
    return result


def ecdsa_sign(d, e, k):
    r = scalar_mult(k, (GX, GY))[0] % N
    s = pow(k, -1, N) * (e + r * d) % N
    return r, s


def ladder_form(k):
    """The 385-bit scalar of the ladder, low 384 bits."""
    fixed = k + N
    if fixed < R:
        fixed += N
    return fixed & MASK


# field memory access

def words_of(value, count=6):
    return [(value >> (64 * i)) & (2**64 - 1) for i in range(count)]


def value_of(words):
    return sum(w << (64 * i) for i, w in enumerate(words))


# listing

LINE_RE = re.compile(r"^\s+(\d{3})\s+([A-Z]+)\s*(.*?)\s*$")
LABEL_RE = re.compile(r"^\s+([A-Z_]+):\s*$")


def parse_listing(path=DOC):
    """Return (instructions, labels) from the listing section of the document."""
    lines = Path(path).read_text().splitlines()
    start = None
    for i, line in enumerate(lines):
        if line.strip() == "Listing" and i + 1 < len(lines) and lines[i + 1].strip() \
                and set(lines[i + 1].strip()) <= set("=-~"):
            start = i + 2
            break
    if start is None:
        raise ValueError("no Listing section in %s" % path)
    instructions = []
    labels = {}
    for i in range(start, len(lines)):
        line = lines[i]
        if i + 1 < len(lines) and lines[i + 1].strip() and set(lines[i + 1].strip()) <= set("=-~") \
                and line.strip() and not line.startswith(" "):
            break
        text = line.split("#")[0].rstrip()
        if not text.strip():
            continue
        match = LABEL_RE.match(text)
        if match:
            labels[match.group(1)] = len(instructions)
            continue
        match = LINE_RE.match(text)
        if not match:
            if text.startswith(" "):
                raise ValueError("unparsed listing line %d: %r" % (i + 1, line))
            continue
        address = int(match.group(1))
        if address != len(instructions):
            raise ValueError("listing address %d out of order at line %d" % (address, i + 1))
        op = match.group(2)
        rest = match.group(3)
        fields = rest.split()
        flag = "-"
        if fields and "," not in fields[-1] and re.fullmatch(r"V=|V&|VZ|RZ|SZ|E", fields[-1]):
            flag = fields[-1]
            rest = " ".join(fields[:-1])
        operands = [x.strip() for x in rest.split(",") if x.strip()]
        instructions.append({"addr": address, "op": op, "operands": operands, "flag": flag})
    if not instructions:
        raise ValueError("empty listing")
    return instructions, labels


class Machine:
    """Runs the listing with the sequential meaning that the document gives."""

    def __init__(self, instructions, labels, memory=None):
        self.code = instructions
        self.labels = labels
        self.memory = list(memory) if memory is not None else [0] * 64
        self.status = 0
        self.mul_issues = 0
        self.addsub_ops = 0

    def slot_words(self, slot):
        if slot == "SP":
            return list(range(60, 64))
        index = int(slot[1:])
        return list(range(6 * index, 6 * index + 6))

    def read(self, operand):
        if operand in CONSTANTS:
            return CONSTANTS[operand]
        return value_of([self.memory[w] for w in self.slot_words(operand)])

    def write(self, slot, value):
        assert 0 <= value < R
        for w, v in zip(self.slot_words(slot), words_of(value)):
            self.memory[w] = v

    def set_flag(self, flag, condition, zero):
        if flag == "V=":
            self._bit(STATUS_VALID, condition)
        elif flag == "V&":
            self._bit(STATUS_VALID, condition and self.status & 1)
        elif flag == "VZ":
            self._bit(STATUS_VALID, zero and self.status & 1)
        elif flag == "RZ":
            self._bit(STATUS_R_ZERO, zero)
        elif flag == "SZ":
            self._bit(STATUS_S_ZERO, zero)

    def _bit(self, index, value):
        if value:
            self.status |= 1 << index
        else:
            self.status &= ~(1 << index)

    def run(self, program, start_step=0, limit=10**7):
        self.status = 0
        pc = self.labels[program]
        return_pc = None
        base = None
        loop = None
        steps = 0
        while True:
            steps += 1
            if steps > limit:
                raise RuntimeError("program did not end")
            instr = self.code[pc]
            op = instr["op"]
            ops = instr["operands"]
            rename = 0
            bit = 1
            if loop is not None and loop["start"] <= pc < loop["end"]:
                if loop["kind"] == "LADDER":
                    rename = loop["bit"]
                if loop["kind"] == "EXP":
                    bit = loop["bit"]

            def slot(name):
                if name == "XB":
                    name = base
                if rename and name in ("S0", "S1", "S2", "S3"):
                    name = "S%d" % (int(name[1]) ^ 2)
                return name

            next_pc = pc + 1
            if op == "END":
                return self.status
            elif op == "CALL":
                return_pc = pc + 1
                base = ops[1] if ops[1] != "-" else None
                next_pc = self.labels[ops[0]]
            elif op == "RET":
                next_pc = return_pc
            elif op == "LOOP":
                count = int(ops[0])
                length = int(ops[1])
                kind = ops[2] if len(ops) > 2 else "PLAIN"
                if start_step >= count:
                    next_pc = pc + 1 + length
                else:
                    loop = {"start": pc + 1, "end": pc + 1 + length, "count": count,
                            "kind": kind, "index": start_step}
                    self._loop_bit(loop)
            elif op == "CLR":
                self.addsub_ops += 1
                for w in self.slot_words(slot(ops[0])):
                    self.memory[w] = 0
            elif op == "MUL":
                if instr["flag"] == "E" and not bit:
                    pass
                else:
                    self.mul_issues += 1
                    modulus = P if ops[3] == "p" else N
                    a = self.read(slot(ops[1]))
                    b = self.read(slot(ops[2]))
                    assert b < modulus, "MUL at %d: b not reduced" % pc
                    self.write(slot(ops[0]), a * b * pow(R, -1, modulus) % modulus)
            elif op in ("ADD", "SUB", "FIX", "UNFIX"):
                self.addsub_ops += 1
                modulus = P if ops[3] == "p" else N
                a = self.read(slot(ops[1]))
                b = self.read(slot(ops[2]))
                if op == "ADD":
                    total = a + b
                    assert total < 2 * modulus, "ADD at %d out of range" % pc
                    result = total - modulus if total >= modulus else total
                elif op == "SUB":
                    result = (a - b + (modulus if a < b else 0)) % R
                elif op == "FIX":
                    total = a + b
                    result = (total + modulus if total < R else total) % R
                else:
                    total = (a - b) % R
                    result = total - modulus if total >= modulus else total
                self.write(slot(ops[0]), result)
                self.set_flag(instr["flag"], False, result == 0)
            elif op == "CMP":
                self.addsub_ops += 1
                a = self.read(slot(ops[0]))
                b = self.read(slot(ops[1]))
                self.set_flag(instr["flag"], a < b, False)
            else:
                raise ValueError("unknown op %s at %d" % (op, pc))

            if loop is not None and next_pc == loop["end"] and pc == loop["end"] - 1:
                loop["index"] += 1
                if loop["index"] < loop["count"]:
                    next_pc = loop["start"]
                    self._loop_bit(loop)
                else:
                    loop = None
            pc = next_pc

    def _loop_bit(self, loop):
        i = loop["index"]
        if loop["kind"] == "LADDER":
            loop["bit"] = (self.read("S5") >> (383 - i)) & 1
        elif loop["kind"] == "EXP":
            loop["bit"] = (EXPONENT_N >> (loop["count"] - 1 - i)) & 1
        else:
            loop["bit"] = 0


def run_program(program, memory, start_step=0):
    code, labels = parse_listing()
    machine = Machine(code, labels, memory)
    status = machine.run(program, start_step)
    return machine.memory, status, machine
