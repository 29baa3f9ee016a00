"""Runs the microprogram listing of the point-multiply datapath, line for line.

The listing is read from the microprogram description each time a Listing is
made, so the model follows that document as it changes.
"""

from pathlib import Path
import re

from . import p384

LISTING_PATH = Path(__file__).resolve().parent.parent / "doc" / "microprograms.rst"

MASK = p384.R - 1
SLOTS = 10
MEMORY_WORDS = 64

VALID = 0
R_ZERO = 1
S_ZERO = 2

CONSTANTS = {
    "ZERO": 0,
    "ONE": 1,
    "P": p384.P,
    "N": p384.N,
    "R2P": p384.R2[p384.P],
    "R2N": p384.R2[p384.N],
    "BM": p384.B_MONT,
    "GX": p384.GX,
    "GY": p384.GY,
    "GXM": p384.GX * p384.R % p384.P,
}
MODULI = {"p": p384.P, "n": p384.N}
ARITHMETIC = ("MUL", "ADD", "SUB", "FIX", "UNFIX")
FLAGS = ("V=", "V&", "VZ", "RZ", "SZ", "E")
EXPONENT_TAIL = (p384.N - 2) % (1 << 192)


class ListingError(Exception):
    pass


class Instruction:
    def __init__(self, address, operation, operands, flag, text):
        self.address = address
        self.operation = operation
        self.operands = operands
        self.flag = flag
        self.text = text

    def __repr__(self):
        return self.text


class Listing:
    """The instructions and labels of the Listing section."""

    def __init__(self, path=LISTING_PATH):
        self.path = Path(path)
        self.instructions = []
        self.labels = {}
        self.parse(self.path.read_text())

    def parse(self, text):
        match = re.search(r"^Listing\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.M | re.S)
        if not match:
            raise ListingError("no Listing section in %s" % self.path)
        block = match.group(1)
        if "::" not in block:
            raise ListingError("the Listing section has no literal block")
        body = block.split("::", 1)[1]
        for line in body.splitlines():
            code = line.split("#", 1)[0].strip()
            if not code:
                continue
            label = re.fullmatch(r"([A-Z_][A-Z0-9_]*):", code)
            if label:
                self.labels[label.group(1)] = len(self.instructions)
                continue
            self.instructions.append(self.parse_instruction(code))
        for expected, instruction in enumerate(self.instructions):
            if instruction.address != expected:
                raise ListingError("address %03d out of order at '%s'" % (expected, instruction.text))

    @staticmethod
    def parse_instruction(code):
        parts = code.split(None, 2)
        if len(parts) < 2 or not parts[0].isdigit():
            raise ListingError("cannot read line '%s'" % code)
        address, operation = int(parts[0]), parts[1]
        rest = parts[2] if len(parts) > 2 else ""
        operands = [field.strip() for field in rest.split(",")] if rest else []
        flag = None
        if operands:
            tail = operands[-1].split()
            if len(tail) == 2 and tail[1] in FLAGS:
                operands[-1], flag = tail
            elif len(tail) != 1:
                raise ListingError("cannot read operands of '%s'" % code)
        counts = {"MUL": 4, "ADD": 4, "SUB": 4, "FIX": 4, "UNFIX": 4, "CMP": 2, "CLR": 1,
                  "CALL": 2, "RET": 0, "END": 0}
        if operation == "LOOP":
            if len(operands) not in (2, 3):
                raise ListingError("LOOP needs a count and a length: '%s'" % code)
        elif operation not in counts or counts[operation] != len(operands):
            raise ListingError("unknown operation or operand count in '%s'" % code)
        return Instruction(address, operation, operands, flag, code)

    def program(self, name):
        if name not in self.labels:
            raise ListingError("no program %s" % name)
        return self.labels[name]


class FieldMemory:
    """64 words of 64 bits, slot i in words 6i to 6i+5, word 0 least significant."""

    def __init__(self):
        self.words = [0] * MEMORY_WORDS

    def slot(self, index):
        return p384.from_words(self.words[6 * index:6 * index + 6])

    def set_slot(self, index, value):
        self.words[6 * index:6 * index + 6] = p384.to_words(value & MASK)

    def clear(self):
        self.words = [0] * MEMORY_WORDS


class Machine:
    """The sequencer: executes programs of a Listing on a FieldMemory."""

    def __init__(self, listing=None, memory=None, start_step=0):
        self.listing = listing if listing is not None else Listing()
        self.memory = memory if memory is not None else FieldMemory()
        self.start_step = start_step
        self.status = 0
        self.multiplications = 0
        self.on_iteration = None

    # operands
    def slot_index(self, name, rename):
        index = int(name[1:])
        if not 0 <= index < SLOTS:
            raise ListingError("no slot %s" % name)
        return index ^ 2 if rename and index < 4 else index

    def read(self, name, rename, base):
        if name == "XB":
            if base in (None, "-"):
                raise ListingError("XB used with no base")
            return self.read(base, rename, None)
        if name in CONSTANTS:
            return CONSTANTS[name]
        if re.fullmatch(r"S\d", name):
            return self.memory.slot(self.slot_index(name, rename))
        raise ListingError("unknown operand %s" % name)

    def write(self, name, value, rename):
        if not re.fullmatch(r"S\d", name):
            raise ListingError("cannot write %s" % name)
        self.memory.set_slot(self.slot_index(name, rename), value)

    def set_flag(self, bit, condition):
        if condition:
            self.status |= 1 << bit
        else:
            self.status &= ~(1 << bit)

    # one instruction
    def execute(self, instruction, rename, base, exponent_bit):
        operation = instruction.operation
        operands = instruction.operands
        flag = instruction.flag
        if operation == "CLR":
            if operands[0] == "SP":
                self.memory.words[60:64] = [0] * 4
            else:
                self.write(operands[0], 0, rename)
            return
        if operation == "CMP":
            less = self.read(operands[0], rename, base) < self.read(operands[1], rename, base)
            self.apply_flag(flag, less, None)
            return

        destination, first, second, modulus_name = operands
        modulus = MODULI[modulus_name]
        a = self.read(first, rename, base)
        b = self.read(second, rename, base)
        if operation == "MUL":
            if flag == "E" and not exponent_bit:
                return
            self.multiplications += 1
            result = multiply(a, b, modulus)
        elif operation == "ADD":
            total = a + b
            result = (total - modulus) & MASK if total >= modulus else total & MASK
        elif operation == "SUB":
            result = (a - b + modulus) & MASK if a < b else a - b
        elif operation == "FIX":
            total = a + b
            result = total & MASK if total >> p384.BITS else (total + modulus) & MASK
        elif operation == "UNFIX":
            difference = (a - b) & MASK
            result = difference - modulus if difference >= modulus else difference
        self.write(destination, result, rename)
        self.apply_flag(flag, None, result)

    def apply_flag(self, flag, less, result):
        if flag == "V=":
            self.set_flag(VALID, less)
        elif flag == "V&":
            if not less:
                self.set_flag(VALID, False)
        elif flag == "VZ":
            if result != 0:
                self.set_flag(VALID, False)
        elif flag == "RZ":
            self.set_flag(R_ZERO, result == 0)
        elif flag == "SZ":
            self.set_flag(S_ZERO, result == 0)

    # programs
    def run(self, name):
        """Run a program to END; returns the status bits."""
        self.status = 0
        instructions = self.listing.instructions
        pc = self.listing.program(name)
        return_address = None
        base = None
        while True:
            instruction = instructions[pc]
            operation = instruction.operation
            if operation == "END":
                return self.status
            if operation == "CALL":
                if return_address is not None:
                    raise ListingError("nested CALL at %03d" % pc)
                return_address = pc + 1
                base = instruction.operands[1]
                pc = self.listing.program(instruction.operands[0])
                continue
            if operation == "RET":
                if return_address is None:
                    raise ListingError("RET without CALL at %03d" % pc)
                pc, return_address = return_address, None
                continue
            if operation == "LOOP":
                pc = self.loop(pc, base)
                continue
            self.execute(instruction, False, base, True)
            pc += 1

    def loop(self, pc, base):
        header = self.listing.instructions[pc]
        count, length = int(header.operands[0]), int(header.operands[1])
        kind = header.operands[2] if len(header.operands) == 3 else None
        body = self.listing.instructions[pc + 1:pc + 1 + length]
        for instruction in body:
            if instruction.operation in ("LOOP", "CALL", "RET", "END"):
                raise ListingError("control inside the loop at %03d" % header.address)
        for iteration in range(self.start_step, count):
            rename = False
            exponent_bit = True
            if kind == "LADDER":
                rename = bool((self.memory.slot(5) >> (p384.BITS - 1 - iteration)) & 1)
            elif kind == "EXP":
                exponent_bit = bool((EXPONENT_TAIL >> (count - 1 - iteration)) & 1)
            elif kind is not None:
                raise ListingError("unknown loop kind %s" % kind)
            for instruction in body:
                self.execute(instruction, rename, base, exponent_bit)
            if self.on_iteration is not None:
                self.on_iteration(header.address, iteration, self.memory)
        return pc + 1 + length


def multiply(a, b, modulus):
    """The multiplier's result for any a < 2^384 and b: one conditional subtraction."""
    accumulator = 0
    factor = p384.N_PRIME[modulus]
    for digit in p384.digits(a):
        accumulator += digit * b
        quotient = ((accumulator & p384.DIGIT_MASK) * factor) & p384.DIGIT_MASK
        accumulator = (accumulator + quotient * modulus) >> p384.DIGIT_BITS
    if accumulator >= modulus:
        accumulator -= modulus
    return accumulator & MASK


class ListingEngine:
    """The responder's operations as the controller runs them on the listing."""

    def __init__(self, start_step=0, listing=None):
        self.machine = Machine(listing, start_step=start_step)

    @property
    def start_step(self):
        return self.machine.start_step

    @start_step.setter
    def start_step(self, value):
        self.machine.start_step = value

    @property
    def memory(self):
        return self.machine.memory

    def check_point(self, point):
        memory = self.machine.memory
        memory.set_slot(9, point[0])
        memory.set_slot(4, point[1])
        return bool(self.machine.run("POINT_CHECK") & (1 << VALID))

    def public_key(self, scalar):
        memory = self.machine.memory
        memory.set_slot(5, scalar)
        self.machine.run("KEYGEN")
        return memory.slot(0), memory.slot(1)

    def dhe_secret(self, scalar, point):
        memory = self.machine.memory
        memory.set_slot(5, scalar)
        memory.set_slot(9, point[0])
        self.machine.run("ECDH")
        secret = memory.slot(0)
        self.machine.run("CLEAR")
        return secret

    def signature(self, digest, key, nonce):
        memory = self.machine.memory
        memory.set_slot(4, key)
        memory.set_slot(5, nonce)
        memory.set_slot(9, p384.from_bytes(digest))
        status = self.machine.run("SIGN")
        r, s = memory.slot(0), memory.slot(1)
        self.machine.run("CLEAR")
        if status & ((1 << R_ZERO) | (1 << S_ZERO)):
            return 0, 0
        return r, s
