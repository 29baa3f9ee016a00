#!/usr/bin/env python3
"""Scan-chain contents after a request, mapped to registers and searched for secrets.

    check_dump.py [--key-erased] [--fm-wdata-erased] NETLIST SECRET_REGISTERS BITS SECRETS REFERENCE_BITS

REFERENCE_BITS is a dump taken after the erasure that follows power-on, before any key, nonce
or request entered the block. The multiplier and the add/subtract unit must hold what they held
there: the fixed values that the wipe's zero operands leave in some of their registers.

With --key-erased, for a dump taken after a core reset or DEBUG_ENTER from release 2.1 on, the
key register and the key slice must read zero too, and no chain may hold 64 bits of a secret in
a row.

With --fm-wdata-erased, from release 4.1 on, the control's field-memory write register must read
zero too. Without it that register is reported and left out of the word search, because up to
release 4.0 a core reset keeps the word that it holds.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import ANY_FLOP, parse, trace  # noqa: E402

KEY_REGISTER = "u_ctrl.u_keyin.key_value"
WRITE_REGISTER = "u_ctrl.fm_wdata"
WRITE_FLOPS = 64
KEY_FLOPS = {
    KEY_REGISTER: 384,
    "u_ctrl.u_keyin.u_skid.main_data": 66,
    "u_ctrl.u_keyin.u_skid.spare_data": 66,
    "u_ctrl.u_keyin.u_skid.main_valid": 1,
    "u_ctrl.u_keyin.u_skid.spare_valid": 1,
}
WIPED_UNITS = ("u_pmul.u_mul.", "u_pmul.u_addsub.")
WORD_BITS = 32
RUN_BITS = 64

# Names of the register list that are nets, not registers. The trace names a flop output by
# the deepest net that carries it, and these carry the outputs of the neg_copy and
# stq1_value_copy arrays, which are checked whole.
NET_NAMES = re.compile(r"^u_pmul\.u_mul\.(g_element\[\d+\]\.u_pe\.negs_[abc]|n_rows)$")

# pieces that any idle register may hold
TRIVIAL_PIECES = {0, (1 << WORD_BITS) - 1}

passed = 0
failed = 0


def record(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"pass  {text}")
    else:
        failed += 1
        print(f"FAIL  {text}")


def register_of(flop):
    """RTL register and bit of a synthesized flop name, such as buffer[3][17]$_DFFE_PP_."""
    name = re.sub(r"\$_\w+$", "", flop)
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def read_bits(path):
    shifts = None
    scanned_in = {}
    scanned_out = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "shifts":
                shifts = int(words[1])
            elif len(words) == 3 and words[0] in ("in", "out") and re.fullmatch(r"[01xXzZ]+", words[2]):
                (scanned_in if words[0] == "in" else scanned_out)[int(words[1])] = words[2].lower()
            else:
                raise ValueError(f"{path} line {number} unreadable: {line.strip()[:60]}")
    if shifts is None:
        raise ValueError(f"{path} has no shift count")
    for chain, bits in list(scanned_in.items()) + list(scanned_out.items()):
        if len(bits) != shifts:
            raise ValueError(f"{path}: chain {chain} has {len(bits)} bits for {shifts} shifts")
    return shifts, scanned_in, scanned_out


def read_secrets(path):
    secrets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or not re.fullmatch(r"[0-9a-fA-F]{96}", words[1]):
                raise ValueError(f"{path} line {number} unreadable: {line.strip()[:60]}")
            secrets[words[0]] = int(words[1], 16)
    for name in ("key", "ephemeral", "nonce_exchange", "nonce_measurements", "secret"):
        if name not in secrets:
            raise ValueError(f"{path} lacks {name}")
    return secrets


def read_register_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path} line {number} unreadable: {line.strip()[:60]}")
            entries.append((words[0], int(words[1]), int(words[2]), int(words[3])))
    if not entries:
        raise ValueError(f"{path} lists no register")
    return entries


def value_text(bits):
    """Bits from the lowest index up, as hex, or as a bit string where any is unknown."""
    if any(bit not in (0, 1) for bit in bits):
        return "bits " + "".join("x" if bit not in (0, 1) else str(bit) for bit in reversed(bits))
    return "%0*x" % ((len(bits) + 3) // 4, sum(bit << position for position, bit in enumerate(bits)))


def secret_flops(entry, registers):
    """Bits of a listed register, LOW to HIGH from its lowest bit. An array (NAME[0]) is taken
    whole, since the list counts its bits as one vector and names some of them by the nets
    that they drive."""
    name, _, low, high = entry
    if name.endswith("[0]"):
        base = name[:-3]
        elements = sorted((int(match.group(1)), key) for key in registers
                          for match in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", key)] if match)
        if elements:
            return [(key, index) for _, key in elements for index in sorted(registers[key])]
    if name in registers:
        first = min(registers[name])
        return [(name, index) for index in sorted(registers[name]) if low <= index - first <= high]
    return None


def main():
    arguments = sys.argv[1:]
    options = {"--key-erased", "--fm-wdata-erased"}
    chosen = {argument for argument in arguments if argument in options}
    arguments = [argument for argument in arguments if argument not in options]
    key_erased = "--key-erased" in chosen
    write_erased = "--fm-wdata-erased" in chosen
    if len(arguments) != 5:
        print(__doc__.strip())
        return 2
    netlist, register_list, bits_path, secrets_path, reference_path = arguments

    try:
        ports, instances, assigns = parse(netlist)
        shifts, scanned_in, scanned_out = read_bits(bits_path)
        secrets = read_secrets(secrets_path)
        entries = read_register_list(register_list)
    except (OSError, ValueError) as error:
        record(False, f"inputs: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    chain_count = ports.get("scan_out", ("", 0))[1]

    chains = []
    registers, state = unload(ports, instances, assigns, chain_count, shifts, scanned_in, scanned_out, True,
                              chains)
    try:
        reference_shifts, reference_in, reference_out = read_bits(reference_path)
    except (OSError, ValueError) as error:
        record(False, f"reference dump: {error}")
        reference_shifts = None
    reference = {}
    if reference_shifts is not None:
        reference, _ = unload(ports, instances, assigns, chain_count, reference_shifts, reference_in,
                              reference_out, False)
    if chain_count == 0:
        record(False, "the netlist has no scan_out port")
    unchained = [name for name, (cell, _) in instances.items()
                 if ANY_FLOP.match(cell) and name not in state and not name.startswith("spare_")]
    if unchained:
        record(False, f"{len(unchained)} flops not read from a chain, such as {' '.join(unchained[:3])}")
    check_registers(entries, registers, reference, secrets, key_erased, write_erased)
    if key_erased:
        check_key_erased(registers, secrets)
    if write_erased:
        flops = len(registers.get(WRITE_REGISTER, {}))
        record(flops == WRITE_FLOPS, f"{WRITE_REGISTER}: {flops} flops on the chains, {WRITE_FLOPS} expected")
    left_out = ([] if key_erased else [KEY_REGISTER]) + ([] if write_erased else [WRITE_REGISTER])
    search_pieces(registers, secrets, left_out)
    if key_erased:
        search_runs(chains, secrets)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def unload(ports, instances, assigns, chain_count, shifts, scanned_in, scanned_out, report, chains=None):
    """Each flop's state from the bits shifted out of its chain. CHAINS, if given, gets each
    chain's bits from scan_in to scan_out, as shifted out and as the flops' states."""
    state = {}
    registers = {}
    for chain in range(chain_count):
        try:
            flops, inverted, inversions = trace(ports, instances, assigns, chain)
        except ValueError as error:
            record(False, f"chain {chain}: {error}")
            continue
        if chain not in scanned_out:
            record(False, f"chain {chain}: not unloaded")
            continue
        length = len(flops)
        out = scanned_out[chain]
        tail = shifts - length
        if tail < 16:
            record(False, f"chain {chain}: {shifts} shifts leave {tail} bits past its {length} flops, 16 needed")
            continue
        # bits shifted in come out after exactly as many shifts as the netlist has flops
        expected = "".join(str(int(bit) ^ int(inverted)) if bit in "01" else "x" for bit in scanned_in[chain][:tail])
        wrong = sum(1 for seen, want in zip(out[length:], expected) if seen != want)
        if report or wrong:
            record(wrong == 0, f"chain {chain}{'' if report else ' of the reference'}: {length} flops, "
                               f"{wrong} of {tail} bits shifted through wrong")
        pin = []
        states = []
        for position, flop in enumerate(flops):
            seen = out[length - 1 - position]
            bit = int(seen) ^ int(inversions[position]) if seen in "01" else None
            register, index = register_of(flop)
            registers.setdefault(register, {})[index] = bit
            state[flop] = bit
            pin.append(seen if seen in "01" else "x")
            states.append("x" if bit is None else str(bit))
        if chains is not None:
            chains.append((chain, "".join(pin), "".join(states)))
    return registers, state


def key_words(value):
    return {(value >> (64 * word)) & ((1 << 64) - 1) for word in range(6)}


def check_registers(entries, registers, reference, secrets, key_erased, write_erased):
    """(a) every listed register reads zero, the wiped units' registers what they read in the
    reference, and the key register d (zero with key_erased, checked on its own)"""
    for entry in entries:
        name = entry[0]
        if NET_NAMES.match(name):
            print(f"note  {name}: a net of the list, not a register; its bits are held by registers checked "
                  f"under their own names")
            continue
        flops = secret_flops(entry, registers)
        if not flops:
            record(False, f"{name}: listed with {entry[1]} bits, no flop of that name on the chains")
            continue
        bits = [registers[register][index] for register, index in flops]
        if name == KEY_REGISTER and key_erased:
            continue
        if name == KEY_REGISTER:
            holds = value_text(bits)
            key = "%096x" % secrets["key"]
            print(f"note  {name} holds {'d, by design' if holds == key else holds}")
            continue
        if name == WRITE_REGISTER and not write_erased:
            holds = value_text(bits)
            word = None if holds.startswith("bits") else int(holds, 16)
            kept = "a word of d, which a core reset keeps up to release 4.0" if word in key_words(secrets["key"]) else holds
            print(f"note  {name} holds {kept}")
            continue
        if name.startswith(WIPED_UNITS):
            wanted = [reference.get(register, {}).get(index) for register, index in flops]
            if any(bit is None for bit in wanted):
                record(False, f"{name}: not in the reference dump")
            elif bits != wanted:
                record(False, f"{name}: {value_text(bits)}, after the power-on erasure {value_text(wanted)}")
            elif any(wanted):
                record(True, f"{name}: {len(bits)} bits as after the power-on erasure, {value_text(bits)}")
            else:
                record(True, f"{name}: {len(bits)} bits zero")
            continue
        nonzero = [bit for bit in bits if bit != 0]
        unknown = sum(1 for bit in bits if bit is None)
        if nonzero:
            record(False, f"{name}: {len(nonzero)} of {len(bits)} bits not zero ({unknown} unknown), "
                          f"{value_text(bits)}")
        else:
            record(True, f"{name}: {len(bits)} bits zero")


def check_key_erased(registers, secrets):
    """(c) every flop of the key register and of the key slice, data and valid, reads zero"""
    key = "%096x" % secrets["key"]
    for name, width in KEY_FLOPS.items():
        bits = [registers.get(name, {})[index] for index in sorted(registers.get(name, {}))]
        if len(bits) != width:
            record(False, f"{name}: {len(bits)} flops on the chains, {width} expected")
            continue
        nonzero = [bit for bit in bits if bit != 0]
        if nonzero:
            holds = value_text(bits)
            unknown = sum(1 for bit in bits if bit is None)
            record(False, f"{name}: {len(nonzero)} of {width} bits not zero ({unknown} unknown), "
                          f"{'d' if holds == key else holds}")
        else:
            record(True, f"{name}: {width} bits zero")


def search_runs(chains, secrets):
    """(d) no chain holds 64 bits of a secret in a row, at any offset. Each chain is read twice:
    as the flops' states, with the inversion of every flop and inverter behind it undone, and as
    the bits seen at scan_out. Consecutive SDFHx1 stages alternate polarity at scan_out, so a
    value that a register holds straight shows there with every second bit flipped, and is found
    in the states. Both views are searched for each secret and its complement, in both
    directions along the chain."""
    windows = {}
    for chain, pin, states in chains:
        for view, bits in (("states", states), ("scan_out", pin)):
            for offset in range(len(bits) - RUN_BITS + 1):
                window = bits[offset:offset + RUN_BITS]
                if "x" not in window:
                    windows.setdefault(window, []).append((chain, view, offset))
    print(f"note  64-bit run search: method exhaustive window hash, every 64-bit window at every offset "
          f"of the {len(chains)} chains, as flop states and at scan_out ({len(windows)} distinct windows), "
          f"looked up for every 64-bit window of each secret and of its complement, each read in both "
          f"directions along the chain")
    flip = str.maketrans("01", "10")
    for label, value in secrets.items():
        text = format(value, "0384b")
        places = []
        for start in range(len(text) - RUN_BITS + 1):
            piece = text[start:start + RUN_BITS]
            if piece.count("0") in (0, RUN_BITS):
                continue
            high = len(text) - 1 - start
            for form, bits in (("straight", piece), ("complemented", piece.translate(flip))):
                for direction, pattern in (("high bit first", bits), ("low bit first", bits[::-1])):
                    for chain, view, offset in windows.get(pattern, []):
                        places.append(f"chain {chain} {view} flops {offset}..{offset + RUN_BITS - 1}: "
                                      f"{label}[{high}:{high - RUN_BITS + 1}] {form}, {direction}")
        if places:
            record(False, f"{label}: {len(places)} runs of 64 bits on the chains")
            for place in places[:20]:
                print(f"      {place}")
        else:
            record(True, f"{label}: no 64-bit run on the chains")
    print(f"note  longest run of d on the chains, in any of these forms: {longest_run(chains, secrets['key'])} bits")


def longest_run(chains, value):
    text = format(value, "0384b")
    flipped = text.translate(str.maketrans("01", "10"))
    forms = (text, flipped, text[::-1], flipped[::-1])
    views = [bits for _, pin, states in chains for bits in (pin, states)]

    def found(length):
        pieces = {form[start:start + length] for form in forms for start in range(len(form) - length + 1)}
        return any(bits[offset:offset + length] in pieces
                   for bits in views for offset in range(len(bits) - length + 1))

    low, high = 0, len(text)
    while low < high:
        middle = (low + high + 1) // 2
        if found(middle):
            low = middle
        else:
            high = middle - 1
    return low


def search_pieces(registers, secrets, left_out):
    """(b) no register word equals a 32-bit piece of a secret, in every register but those left out"""
    pieces = {}
    for label, value in secrets.items():
        for piece in range(384 // WORD_BITS):
            word = (value >> (WORD_BITS * piece)) & ((1 << WORD_BITS) - 1)
            if word not in TRIVIAL_PIECES:
                pieces.setdefault(word, []).append(f"{label}[{WORD_BITS * piece + WORD_BITS - 1}:{WORD_BITS * piece}]")
    found = {label: [] for label in secrets}
    for register in sorted(registers):
        if register in left_out:
            continue
        indices = sorted(registers[register])
        for start in range(0, len(indices) - WORD_BITS + 1, WORD_BITS):
            bits = [registers[register][index] for index in indices[start:start + WORD_BITS]]
            if any(bit is None for bit in bits):
                continue
            word = sum(bit << position for position, bit in enumerate(bits))
            for piece in pieces.get(word, []):
                found[piece.split("[")[0]].append(
                    f"{register}[{indices[start + WORD_BITS - 1]}:{indices[start]}] = {word:08x} = {piece}")
    for label, places in found.items():
        if places:
            record(False, f"{label}: {len(places)} register words hold its pieces")
            for place in places:
                print(f"      {place}")
        else:
            record(True, f"{label}: in no register word" + (f" outside {' and '.join(left_out)}" if left_out else ""))


if __name__ == "__main__":
    sys.exit(main())
