#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Directed testbench cases from the reference model
# ----------------------------------------------------------------------------

"""Write the directed cases of tests/cases/ with their expected responses.

The testbench plays the files in number order straight after the power-up
reset, so each case starts from the state that the cases before it left.
Every counter is used by one context between configuration packets, so the
value of every response is fixed whatever the egress order.
"""

import argparse
import sys
from pathlib import Path

from katun_model import (ADD, AND, BANK_MAP, BANK_MAP_RESET, HASH_SEED, MASK64, OPCODE_ENABLE, OR, SMAX,
                         UMAX, XOR, Model, beat, event, fields, packet)

TAG_BASE = 0xCA5E0000
FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def swap_banks(bank_map, first, second):
    banks = [(bank_map >> (3 * i)) & 7 for i in range(8)]
    banks[first], banks[second] = banks[second], banks[first]
    return sum(bank << (3 * i) for i, bank in enumerate(banks))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def opcodes():
    words = [event(ADD, 100, 5, 1), event(ADD, 100, MASK64, 1), event(SMAX, 100, 1 << 63, 1),
             event(SMAX, 100, 0x7FFF_FFFF_FFFF_FFFF, 1), event(ADD, 100, 1, 1), event(SMAX, 100, 3, 1),
             event(UMAX, 100, 0x8000_0000_0000_0000, 1), event(UMAX, 100, 12, 1),
             event(AND, 100, 0xF0F0_F0F0_F0F0_F0F0, 1), event(OR, 100, 0x0000_0000_FFFF_0000, 1),
             event(XOR, 100, MASK64, 1), event(ADD, 100, 0, 1)]
    words += [event(SMAX, 101, MASK64, 2), event(SMAX, 101, 0, 2), event(SMAX, 101, 1 << 63, 2),
              event(ADD, 101, MASK64, 2), event(SMAX, 101, 1 << 63, 2), event(UMAX, 101, 0, 2),
              event(OR, 101, 0, 2)]
    return words


def opcode_switch():
    sequence = [ADD, XOR, ADD, OR, AND, UMAX, SMAX, ADD, ADD, XOR, XOR, OR, ADD, SMAX, UMAX, AND]
    words = []
    for step in range(32):
        opcode = sequence[step % len(sequence)]
        operand = (0x0123_4567_89AB_CDEF * (step + 1)) & MASK64
        if opcode == AND:
            operand |= 0xFFFF_0000_FFFF_0000
        words.append(event(opcode, 200, operand, 3))
    words.append(event(OR, 200, 0, 3))
    return words


def remap():
    swapped = swap_banks(BANK_MAP_RESET, 3, 4)
    words = [event(ADD, 3, 0x33, 4), event(ADD, 4, 0x44, 5), event(ADD, 11, 0x1111, 6), event(ADD, 12, 0x1212, 7),
             event(ADD, 3, 0x300, 4), packet(BANK_MAP, swapped),
             event(ADD, 3, 0, 4), event(ADD, 4, 0, 5), event(ADD, 11, 0, 6), event(ADD, 12, 0x5, 7),
             event(XOR, 3, 0xF000, 4), packet(BANK_MAP, BANK_MAP_RESET),
             event(ADD, 3, 0, 4), event(ADD, 4, 0, 5), event(ADD, 12, 0, 7)]
    return words


def bad_map():
    duplicate = (BANK_MAP_RESET & ~(7 << 9)) | (2 << 9)
    high_bits = 0xFF00_0000 | swap_banks(BANK_MAP_RESET, 0, 7)
    words = [event(ADD, 8, 0x80, 8), packet(BANK_MAP, duplicate), event(ADD, 8, 0, 8), event(ADD, 15, 0x7, 9),
             event(ADD, 8, 1, 8), packet(BANK_MAP, high_bits), event(ADD, 8, 0, 8), event(ADD, 15, 0, 9),
             event(ADD, 0, 0, 10), event(ADD, 7, 0, 11), packet(BANK_MAP, BANK_MAP_RESET | 0xAB00_0000),
             event(ADD, 8, 0, 8), event(ADD, 15, 0, 9)]
    return words


def enables():
    words = [event(ADD, 300, 10, 12), packet(OPCODE_ENABLE, 0x1E), event(ADD, 300, 1, 12), event(OR, 300, 0x100, 12),
             event(XOR, 300, 0xFF, 12), event(6, 300, 1, 12), event(UMAX, 300, 0x50, 12), event(7, 300, 1, 12),
             event(AND, 300, 0x1F0, 12), event(ADD, 300, 2, 12), event(SMAX, 300, 0x60, 12),
             packet(OPCODE_ENABLE, 0xFFC0 | 0x21), event(ADD, 300, 3, 12), event(SMAX, 300, 0x1000, 12),
             event(XOR, 300, 0x3, 12), event(OR, 300, 0x3, 12), packet(OPCODE_ENABLE, 0x3F),
             event(6, 300, 0, 12), event(OR, 300, 0, 12)]
    return words


def selects():
    words = [event(ADD, 400, 0x44, 13)]
    for select in range(3, 8):
        words += [packet(select, 0x1234_5678_9ABC_DEF0 ^ select, counter=select, context=select),
                  event(ADD, 400, select, 13)]
    words += [packet(HASH_SEED, 0xFFFF_FFFF_FFFF_5A5A), event(ADD, 400, 1, 13), packet(HASH_SEED, 0),
              event(ADD, 400, 0, 13)]
    return words


def reserved_bit():
    words = [beat(0x10, 0, 14, 500, ADD, 0, 1), beat(0x20, 0, 14, 500, ADD, 0, 1), event(ADD, 500, 0, 14),
             beat(0x0, 0, 0, 0, HASH_SEED, 1, 1), beat(0x5, 0, 14, 500, XOR, 0, 1), event(ADD, 500, 0, 14)]
    return words


def contexts():
    words = []
    for step in range(6):
        for context in range(8):
            words.append(event((ADD, XOR, OR)[step % 3], 600 + 8 * context, (context + 1) << (4 * step), 20 + context))
        if step == 2:
            words.append(packet(HASH_SEED, 0x00A5))
    words.append(packet(HASH_SEED, 0))
    words += [event(ADD, 600 + 8 * context, 0, 40) for context in range(8)]
    return words


CASES = [("opcodes", opcodes), ("opcode_switch", opcode_switch), ("remap", remap), ("bad_map", bad_map),
         ("enables", enables), ("selects", selects), ("reserved_bit", reserved_bit), ("contexts", contexts)]


# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

def check_fixed_order(name, words):
    """Each counter is used by one context between configuration packets."""
    owner = {}
    for word in words:
        beat_fields = fields(word)
        if beat_fields.kind:
            owner = {}
            continue
        if owner.setdefault(beat_fields.counter, beat_fields.context) != beat_fields.context:
            raise SystemExit(f"case {name}: counter {beat_fields.counter} has two contexts, so its order is free")


def write_case(folder, number, name, words, responses):
    lines = [f"// directed_{number:02d}.hex  Directed case '{name}' with expected responses",
             "// Generated by model/gen_cases.py from the reference model; edit the generator, not this file.",
             "// First word: beat count. Then one line per beat: ingress beat, expected response.",
             f"{len(words):032x}"]
    lines += [f"{word:032x} {answer:032x}" for word, answer in zip(words, responses)]
    (folder / f"directed_{number:02d}.hex").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=FOLDER)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    model, tag = Model(), TAG_BASE
    for number, (name, build) in enumerate(CASES):
        words = build()
        check_fixed_order(name, words)
        words = [word | (tag + index) << 64 for index, word in enumerate(words)]
        tag += len(words)
        write_case(options.out, number, name, words, model.run(words))
    print(f"wrote {len(CASES)} cases to {options.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
