#!/usr/bin/env python3
"""Wolin-FAU bench cases"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
import wolin_model as model  # noqa: E402

COMMAND = "python3 model/make_cases.py"

# Word offsets in a case file, shared with tb/wolin_fau_tb.sv
OFFSET_Z1 = 0
OFFSET_Z2 = 256
OFFSET_COEF = 512
OFFSET_W1 = 576
OFFSET_E = 832
OFFSET_W2 = 960
OFFSET_T = 1216
OFFSET_COMMIT = 1344
OFFSET_E_PRIME = 1472
OFFSET_W_PRIME = 1600
OFFSET_U1 = 1856
OFFSET_R = 1857
OFFSET_U_PRIME = 1858
OFFSET_INFO = 1859
OFFSET_CHUNKS = 1860
OFFSET_ENTRIES = 1920
CASE_WORDS = 2432
MAX_CHUNKS = OFFSET_ENTRIES - OFFSET_CHUNKS
MAX_BEATS = CASE_WORDS - OFFSET_ENTRIES


def row_entries(generator, products, units):
    """Entries of one row with the given numbers of non-unit and unit entries."""
    entries = []
    for k in range(products):
        matrix = (k + generator.randrange(3)) % 3
        entries.append(model.encode_entry(generator.randrange(256), matrix, generator.randrange(64)))
    for k in range(units):
        entries.append(model.encode_entry(generator.randrange(256), generator.randrange(3), unit=True))
    generator.shuffle(entries)
    entries[-1] |= 1 << 17
    return entries


def empty_row(unit=False):
    return [model.encode_entry(0, model.MATRIX_NONE, unit=unit, row_end=True)]


def split_chunks(generator, beats, sizes):
    """Cut beats into chunks of the given sizes, then of 20 to 48 beats."""
    chunks = []
    position = 0
    sizes = list(sizes)
    while position < len(beats):
        size = sizes.pop(0) if sizes else generator.randrange(20, 49)
        chunks.append(beats[position:position + size])
        position += size

    # Keep the discarded entries in the chunk of the last row end
    if len(chunks) > 1 and len(chunks[-1]) <= 2:
        last = chunks.pop()
        chunks[-1] = chunks[-1] + last
    return chunks


def finish_entries(generator, entries):
    """Add discarded entries after the 128th row end, in the same chunk."""
    junk = [model.encode_entry(generator.randrange(256), model.MATRIX_A, unit=True, row_end=True) for _ in range(6)]
    return entries + junk


def workload_entries(generator):
    entries = []
    for _ in range(model.ROWS):
        products = generator.choice([0, 0, 1, 1, 2])
        entries += row_entries(generator, products, generator.randrange(1, 4))
    return finish_entries(generator, entries)


def order_entries(generator):
    """Rows that finish out of order: products, then all-unit, empty and unused slots."""
    entries = row_entries(generator, 12, 0)
    entries += row_entries(generator, 0, 3)
    entries += empty_row()
    entries += row_entries(generator, 0, 1)
    entries += row_entries(generator, 4, 1)
    entries += empty_row(unit=True)
    for _ in range(model.ROWS - 6):
        shape = generator.randrange(10)
        if shape == 0:
            entries += empty_row()
        elif shape < 3:
            entries += row_entries(generator, 0, generator.randrange(1, 4))
        elif shape < 4:
            entries += row_entries(generator, generator.randrange(6, 10), 0)
        else:
            entries += row_entries(generator, generator.randrange(0, 3), generator.randrange(0, 3) + 1)
    with_gaps = []
    for word in entries:
        if generator.random() < 0.05:
            with_gaps.append(model.encode_entry(generator.randrange(256), model.MATRIX_A, unit=True, row_end=True, valid=False))
        with_gaps.append(word)
    return finish_entries(generator, with_gaps)


def make_case(seed, row_base, entry_maker, chunk_sizes):
    generator = random.Random(seed)

    def element():
        return generator.randrange(model.Q)

    z1 = [element() for _ in range(model.ELEMENTS)]
    z2 = [element() for _ in range(model.ELEMENTS)]
    coefficients = [element() for _ in range(model.COEFFICIENTS)]
    u1 = element()
    r = element()
    w1 = [element() for _ in range(model.ELEMENTS)]
    e = [element() for _ in range(model.ROWS)]
    w2 = [element() for _ in range(model.ELEMENTS)]

    beats = model.pack_beats(entry_maker(generator))
    chunks = split_chunks(generator, beats, chunk_sizes)
    cross = model.cross_pass(z1, z2, coefficients, chunks, u1, row_base)
    fold = model.fold_pass(r, u1, w1, e, w2, cross["t"])
    if len(chunks) > MAX_CHUNKS or len(beats) > MAX_BEATS:
        raise ValueError("case with %d chunks of %d beats does not fit" % (len(chunks), len(beats)))

    info = row_base | len(beats) << 32 | len(chunks) << 48
    info |= (cross["products"] + fold["products"]) << 64 | cross["products"] << 96

    words = [0] * CASE_WORDS
    sections = [
        (OFFSET_Z1, z1), (OFFSET_Z2, z2), (OFFSET_COEF, coefficients), (OFFSET_W1, w1),
        (OFFSET_E, e), (OFFSET_W2, w2), (OFFSET_T, cross["t"]), (OFFSET_COMMIT, cross["commit"]),
        (OFFSET_E_PRIME, fold["e_prime"]), (OFFSET_W_PRIME, fold["w_prime"]),
        (OFFSET_U1, [u1]), (OFFSET_R, [r]), (OFFSET_U_PRIME, [fold["u_prime"]]),
        (OFFSET_INFO, [info]), (OFFSET_CHUNKS, [len(chunk) for chunk in chunks]), (OFFSET_ENTRIES, beats),
    ]
    for offset, values in sections:
        words[offset:offset + len(values)] = values
    summary = "row base 0x%08x, %d entry beats in %d chunks, %d products" % (
        row_base, len(beats), len(chunks), cross["products"] + fold["products"])
    return words, summary


CASES = [
    ("workload_0", 11, 0x00001000, workload_entries, []),
    ("workload_1", 12, 0x00001080, workload_entries, []),
    ("workload_2", 13, 0x00001100, workload_entries, []),
    ("order", 14, 0xFFFFFFC0, order_entries, [1, 64, 9]),
]


def main():
    parser = argparse.ArgumentParser(description="write the bench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, seed, row_base, entry_maker, chunk_sizes in CASES:
        words, summary = make_case(seed, row_base, entry_maker, chunk_sizes)
        path = os.path.join(arguments.out, name + ".hex")
        with open(path, "w") as output:
            output.write("// Generated by %s, do not edit. %s\n" % (COMMAND, summary))
            for word in words:
                output.write("%064x\n" % word)
        print("wrote %s: %s" % (os.path.relpath(path), summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
