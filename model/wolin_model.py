#!/usr/bin/env python3
"""Wolin-FAU reference model"""

import argparse
import random
import sys

Q = 0x40000000000000000000000000000000224698FC0994A8DD8C46EB2100000001
R = 1 << 256
R_INV = pow(R, -1, Q)
MASK32 = (1 << 32) - 1

ROWS = 128
ELEMENTS = 256
COEFFICIENTS = 64
ENTRIES_PER_BEAT = 4
CHUNK_BEATS = 64

MATRIX_A = 0
MATRIX_B = 1
MATRIX_C = 2
MATRIX_NONE = 3

KIND_T = 0
KIND_E = 1
KIND_W = 2
KIND_U = 3

CROSS_ROW_PRODUCTS = 4
FOLD_PRODUCTS = ELEMENTS + ROWS


def mont(a, b):
    return a * b * R_INV % Q


def to_mont(x):
    return x % Q * R % Q


def from_mont(x):
    return x * R_INV % Q


def add(a, b):
    return (a + b) % Q


def sub(a, b):
    return (a - b) % Q


def limbs(value, count=8):
    return [(value >> (32 * k)) & MASK32 for k in range(count)]


def cios(a, b):
    """Word-serial Montgomery product with 32-bit limbs, as the lane forms it."""
    a_limbs = limbs(a)
    b_limbs = limbs(b)
    q_limbs = limbs(Q)
    t = [0] * 10
    for i in range(8):
        # Accumulate a * b[i]
        carry = 0
        for j in range(8):
            s = t[j] + a_limbs[j] * b_limbs[i] + carry
            t[j] = s & MASK32
            carry = s >> 32
        s = t[8] + carry
        t[8] = s & MASK32
        t[9] = s >> 32

        # Reduce by m * q, with m = -t0 because -q^-1 mod 2^32 is 0xFFFFFFFF
        m = (-t[0]) & MASK32
        carry = (t[0] + m * q_limbs[0]) >> 32
        for j in range(1, 8):
            s = t[j] + m * q_limbs[j] + carry
            t[j - 1] = s & MASK32
            carry = s >> 32
        s = t[8] + carry
        t[7] = s & MASK32
        t[8] = t[9] + (s >> 32)
        t[9] = 0
    result = sum(t[k] << (32 * k) for k in range(9))
    if result >= Q:
        result -= Q
    return result


def encode_entry(column, matrix, tag=0, unit=False, row_end=False, valid=True):
    return (column & 0xFF) | (matrix & 3) << 8 | (tag & 0x3F) << 10 | int(unit) << 16 | int(row_end) << 17 | int(valid) << 18


def decode_entry(word):
    return {
        "column": word & 0xFF,
        "matrix": (word >> 8) & 3,
        "tag": (word >> 10) & 0x3F,
        "unit": bool((word >> 16) & 1),
        "row_end": bool((word >> 17) & 1),
        "valid": bool((word >> 18) & 1),
    }


def pack_beats(entry_words):
    """Pack entries four to a 256-bit beat, entry k in bits [64k+63:64k]."""
    beats = []
    for start in range(0, len(entry_words), ENTRIES_PER_BEAT):
        group = entry_words[start:start + ENTRIES_PER_BEAT]
        beats.append(sum((word & ((1 << 64) - 1)) << (64 * k) for k, word in enumerate(group)))
    return beats


def unpack_beat(beat):
    return [(beat >> (64 * k)) & ((1 << 64) - 1) for k in range(ENTRIES_PER_BEAT)]


def walk(chunks):
    """Return the entries of rows 0 to 127 and the number of chunks the walk used.

    chunks is a list of chunks, each a list of 256-bit beats.
    """
    rows = []
    current = []
    for used, chunk in enumerate(chunks, start=1):
        if len(chunk) < 1 or len(chunk) > CHUNK_BEATS:
            raise ValueError("chunk of %d beats" % len(chunk))
        for beat in chunk:
            for word in unpack_beat(beat):
                entry = decode_entry(word)
                if not entry["valid"]:
                    continue
                current.append(entry)
                if entry["row_end"]:
                    rows.append(current)
                    current = []
                    if len(rows) == ROWS:
                        return rows, used
    raise ValueError("entries end after %d rows" % len(rows))


def cross_pass(z1, z2, coefficients, chunks, u1, row_base):
    rows, used = walk(chunks)
    if used != len(chunks):
        raise ValueError("the window's entries must end in its last chunk")
    t = []
    products = 0
    for row in rows:
        sums = {(matrix, side): 0 for matrix in (MATRIX_A, MATRIX_B, MATRIX_C) for side in (1, 2)}
        for entry in row:
            matrix = entry["matrix"]
            if matrix == MATRIX_NONE:
                continue
            j = entry["column"]
            if entry["unit"]:
                term1, term2 = z1[j], z2[j]
            else:
                coef = coefficients[entry["tag"]]
                term1, term2 = mont(coef, z1[j]), mont(coef, z2[j])
                products += 2
            sums[matrix, 1] = add(sums[matrix, 1], term1)
            sums[matrix, 2] = add(sums[matrix, 2], term2)
        value = add(mont(sums[MATRIX_A, 1], sums[MATRIX_B, 2]), mont(sums[MATRIX_A, 2], sums[MATRIX_B, 1]))
        value = sub(value, mont(u1, sums[MATRIX_C, 2]))
        value = sub(value, sums[MATRIX_C, 1])
        t.append(value)
    products += CROSS_ROW_PRODUCTS * ROWS
    commit = [mont(value, 1) for value in t]
    index = [(row_base + i) & MASK32 for i in range(ROWS)]
    beats = [(KIND_T, value, i == ROWS - 1) for i, value in enumerate(t)]
    return {"t": t, "commit": commit, "index": index, "products": products, "beats": beats}


def fold_pass(r, u1, w1, e, w2, t, order=None):
    """Fold results; order lists ('W', j) and ('T', i) in the order their beats were accepted."""
    w_prime = [add(w1[j], mont(r, w2[j])) for j in range(ELEMENTS)]
    e_prime = [add(e[i], mont(r, t[i])) for i in range(ROWS)]
    u_prime = add(u1, r)
    if order is None:
        order = [("W", j) for j in range(ELEMENTS)] + [("T", i) for i in range(ROWS)]
    beats = []
    for kind, index in order:
        if kind == "W":
            beats.append((KIND_W, w_prime[index], index == ELEMENTS - 1))
        else:
            beats.append((KIND_E, e_prime[index], index == ROWS - 1))
    beats.append((KIND_U, u_prime, True))
    return {"w_prime": w_prime, "e_prime": e_prime, "u_prime": u_prime, "products": FOLD_PRODUCTS, "beats": beats}


def plain_cross(z1, z2, matrices, u1):
    """T over plain integers, from dense rows of (matrix, column, coefficient) terms."""
    t = []
    for row in matrices:
        sums = {}
        for matrix in (MATRIX_A, MATRIX_B, MATRIX_C):
            sums[matrix, 1] = sum(c * z1[j] for m, j, c in row if m == matrix) % Q
            sums[matrix, 2] = sum(c * z2[j] for m, j, c in row if m == matrix) % Q
        value = sums[MATRIX_A, 1] * sums[MATRIX_B, 2] + sums[MATRIX_A, 2] * sums[MATRIX_B, 1]
        value -= u1 * sums[MATRIX_C, 2] + sums[MATRIX_C, 1]
        t.append(value % Q)
    return t


def self_test():
    failures = []

    def check(name, seen, expected):
        if seen != expected:
            failures.append(name)
            print("FAIL %s: expected 0x%x, seen 0x%x" % (name, expected, seen))

    generator = random.Random(1)

    # Check the constants
    print("self-test: constants")
    check("R mod q", R % Q, 0x3FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF992C350BE34205675B2B3E9CFFFFFFFD)
    check("-q^-1 mod 2^32", (-pow(Q, -1, 1 << 32)) % (1 << 32), 0xFFFFFFFF)
    check("limbs of q", sum(1 << k for k, limb in enumerate(limbs(Q)) if limb), 0b10001111)

    # Compare Montgomery products with plain modular arithmetic
    print("self-test: Montgomery products against plain arithmetic")
    edges = [0, 1, 2, Q - 1, Q - 2, R % Q, (1 << 255) % Q]
    values = edges + [generator.randrange(Q) for _ in range(200)]
    for a in values:
        b = generator.choice(values)
        check("mont(%x, %x)" % (a, b), mont(to_mont(a), to_mont(b)), to_mont(a * b))
        check("cios(%x, %x)" % (a, b), cios(a, b), mont(a, b))
    check("mont(q-1, q-1)", mont(to_mont(Q - 1), to_mont(Q - 1)), R % Q)
    check("canonical of R mod q", from_mont(R % Q), 1)

    # Run a small window through both passes by hand
    print("self-test: small window")
    z1 = [0] * ELEMENTS
    z2 = [0] * ELEMENTS
    z1[0:3] = [2, 3, 7]
    z2[0:3] = [10, 20, 30]
    coefficients = [to_mont(k + 1) for k in range(COEFFICIENTS)]
    entries = [
        encode_entry(0, MATRIX_A, unit=True),
        encode_entry(1, MATRIX_B, tag=3),
        encode_entry(2, MATRIX_C, unit=True, row_end=True),
        encode_entry(0, MATRIX_NONE, row_end=True),
        encode_entry(2, MATRIX_C, tag=9, row_end=True),
    ]
    entries += [encode_entry(0, MATRIX_NONE, row_end=True)] * (ROWS - 3)
    entries += [encode_entry(5, MATRIX_A, unit=True), encode_entry(0, MATRIX_A, valid=False)]
    beats = pack_beats(entries)
    chunks = [beats[:20], beats[20:]]
    result = cross_pass([to_mont(x) for x in z1], [to_mont(x) for x in z2], coefficients, chunks, to_mont(5), 0xFFFFFFFF)

    # Row 0 gives 2*80 + 10*12 - 5*30 - 7, row 2 gives -5*300 - 70
    check("T[0]", from_mont(result["t"][0]), 123)
    check("T[1]", from_mont(result["t"][1]), 0)
    check("T[2]", from_mont(result["t"][2]), Q - 1570)
    check("commit[0]", result["commit"][0], 123)
    check("commit[2]", result["commit"][2], Q - 1570)
    check("index[0]", result["index"][0], 0xFFFFFFFF)
    check("index[1]", result["index"][1], 0)
    check("products", result["products"], 2 + 2 + CROSS_ROW_PRODUCTS * ROWS)
    fold = fold_pass(to_mont(2), to_mont(5), [to_mont(1)] * ELEMENTS, [to_mont(1)] * ROWS,
                     [to_mont(x) for x in z2], result["t"])
    check("E'[0]", from_mont(fold["e_prime"][0]), 247)
    check("E'[2]", from_mont(fold["e_prime"][2]), Q - 3139)
    check("W'[1]", from_mont(fold["w_prime"][1]), 41)
    check("u'", from_mont(fold["u_prime"]), 7)

    # Compare a random sparse window with dense plain arithmetic
    print("self-test: random window against plain arithmetic")
    z1 = [generator.randrange(Q) for _ in range(ELEMENTS)]
    z2 = [generator.randrange(Q) for _ in range(ELEMENTS)]
    plain_coefficients = [generator.randrange(Q) for _ in range(COEFFICIENTS)]
    u1 = generator.randrange(Q)
    entries = []
    matrices = []
    for _ in range(ROWS):
        row = []
        for position in range(generator.randrange(1, 6)):
            matrix = generator.randrange(3)
            column = generator.randrange(ELEMENTS)
            unit = generator.random() < 0.4
            tag = generator.randrange(COEFFICIENTS)
            row.append((matrix, column, 1 if unit else plain_coefficients[tag]))
            entries.append(encode_entry(column, matrix, tag, unit))
        entries[-1] |= 1 << 17
        matrices.append(row)
    beats = pack_beats(entries)
    chunks = [beats[k:k + 50] for k in range(0, len(beats), 50)]
    result = cross_pass([to_mont(x) for x in z1], [to_mont(x) for x in z2],
                        [to_mont(c) for c in plain_coefficients], chunks, to_mont(u1), 7)
    for i, value in enumerate(plain_cross(z1, z2, matrices, u1)):
        check("random T[%d]" % i, result["commit"][i], value)

    if failures:
        print("self-test FAILED: %d checks" % len(failures))
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Wolin-FAU reference model")
    parser.add_argument("--self-test", action="store_true", help="check the arithmetic and a small window")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
