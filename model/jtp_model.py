#!/usr/bin/env python3
# jtp bit-true slot model

import argparse
import math
import os
import sys

ANTENNAS = 8
MAX_USERS = 8
TAPS = 16
SPREAD = 16
OFFSETS = 31
SYMBOLS = 22
CHIPS = 864
FIELD2_START = 496
ZERO = (0, 0)


# Integer arithmetic

def rnd(v, s):
    if s > 0:
        return (v + (1 << (s - 1))) >> s
    return v << -s


def sat(v, n):
    top = (1 << (n - 1)) - 1
    return max(-top - 1, min(top, v))


def crnd(z, s):
    return (rnd(z[0], s), rnd(z[1], s))


def csat(z, n):
    return (sat(z[0], n), sat(z[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(z):
    return (z[0], -z[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(z, g):
    return (z[0] * g, z[1] * g)


def power(z):
    return z[0] * z[0] + z[1] * z[1]


def rnd15(acc):
    return csat(crnd(acc, 15), 16)


def mulinv(t, inv):
    return csat(crnd(cscale(t, inv), 11), 16)


def solve_step(acc, inv):
    rounded = crnd(acc, 15)
    t = csat(rounded, 16)
    product = crnd(cscale(t, inv), 11)
    result = csat(product, 16)
    return result, rounded != t or product != result


# Reciprocal square root

def table_entry(j):
    # Round 131072 / sqrt(j + 16.5) half up in integers, so no float enters the table.
    square = 8 * 131072 ** 2 // (2 * j + 33)
    return min(32767, (math.isqrt(square) + 1) // 2)


TABLE = [table_entry(j) for j in range(48)]


def rsqrt_core(x):
    assert 1 << 13 <= x < 1 << 15
    y0 = TABLE[(x >> 9) - 16]
    p = (y0 * y0) >> 15
    q = (x * p) >> 13
    return min(32767, (y0 * (98304 - q)) >> 16)


def rsqrt(value, p):
    n = value.bit_length()
    k = -((-(n + p)) // 2)
    shift = p - 2 * k + 15
    x = value << shift if shift >= 0 else value >> -shift
    return rsqrt_core(x), k


def inverse(diagonal):
    y, k = rsqrt(diagonal, -15)
    return min(32767, rnd(y, 3 + k))


# Word packing

def unpack32(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1))


def pack32(z):
    return ((z[1] & 0xFFFF) << 16) | (z[0] & 0xFFFF)


def pack64(low, high):
    return (pack32(high) << 32) | pack32(low)


CODE_VALUES = [(1, 0), (0, 1), (-1, 0), (0, -1)]


def code_chips(word):
    return [CODE_VALUES[(word >> 2 * j) & 3] for j in range(SPREAD)]


def channel_taps(est, user, antenna):
    taps = []
    for p in range(TAPS // 2):
        word = est[user * 64 + antenna * 8 + p]
        taps += [unpack32(word & 0xFFFFFFFF), unpack32(word >> 32)]
    return taps


def stream_symbols(sym, users):
    d = [[[ZERO] * MAX_USERS for n in range(SYMBOLS)] for f in range(2)]
    for w in range(users * 2 * SYMBOLS):
        n, rest = divmod(w, 2 * users)
        d[rest % 2][n][rest // 2] = unpack32(sym[w])
    return d


# Response builder

def response(est, codes, users):
    b = [[[ZERO] * OFFSETS for a in range(ANTENNAS)] for k in range(MAX_USERS)]
    for k in range(users):
        c = code_chips(codes[k])
        for a in range(ANTENNAS):
            h = channel_taps(est, k, a)
            for u in range(-15, 16):
                full = ZERO
                for t in range(TAPS):
                    if 0 <= u + t < SPREAD:
                        full = cadd(full, cmul(h[t], conj(c[u + t])))
                b[k][a][u + 15] = csat(crnd(full, 2), 16)
    return b


# Gram unit

def gram(b, users):
    r0 = [[ZERO] * MAX_USERS for r in range(MAX_USERS)]
    r0t = [[ZERO] * MAX_USERS for r in range(MAX_USERS)]
    r1 = [[ZERO] * MAX_USERS for r in range(MAX_USERS)]
    for k in range(users):
        for l in range(users):
            for a in range(ANTENNAS):
                for m in range(OFFSETS):
                    product = cmul(b[k][a][m], conj(b[l][a][m]))
                    r0[k][l] = cadd(r0[k][l], product)
                    if m >= 15:
                        r0t[k][l] = cadd(r0t[k][l], product)
                for m in range(15):
                    r1[k][l] = cadd(r1[k][l], cmul(b[k][a][m], conj(b[l][a][m + 16])))

    largest = max(r0[k][k][0] for k in range(users))
    s = largest.bit_length() - 15 if largest else 0
    exact = dict(r0=r0, r0t=r0t, r1=r1)
    scaled = {name + "s": [[csat(crnd(z, s), 16) for z in row] for row in value] for name, value in exact.items()}
    return s, exact, scaled


# Block Cholesky factor

def factor(r0s, r0ts, r1s, users, threshold):
    lower, cross, inv, diagonals = [], [None], [], []
    dropped = [False] * MAX_USERS
    for i in range(SYMBOLS):
        # form W(i) from the row above
        w = [[ZERO] * MAX_USERS for r in range(MAX_USERS)]
        if i >= 1:
            for r in range(users):
                for j in range(users):
                    acc = cscale(r1s[r][j], 1 << 15)
                    for m in range(j):
                        acc = csub(acc, cmul(w[r][m], conj(lower[i - 1][j][m])))
                    w[r][j] = mulinv(rnd15(acc), inv[i - 1][j])
            cross.append(w)

        l = [[ZERO] * MAX_USERS for r in range(MAX_USERS)]
        row_inv = [0] * MAX_USERS
        row_diag = [0] * MAX_USERS
        # Block row 0 sees only the chips from the field start on, so it uses the truncated sum.
        base = r0ts if i == 0 else r0s
        for j in range(users):
            # test the diagonal and take its reciprocal
            acc = base[j][j][0] << 15
            if i >= 1:
                acc -= sum(power(w[j][m]) for m in range(users))
            acc -= sum(power(l[j][m]) for m in range(j))
            diagonal = sat(rnd(acc, 15), 16)
            row_diag[j] = diagonal
            if dropped[j] or diagonal <= threshold or diagonal <= 128:
                dropped[j] = True
            else:
                row_inv[j] = inverse(diagonal)

            # fill column j below the diagonal
            for r in range(j + 1, users):
                acc = cscale(base[r][j], 1 << 15)
                if i >= 1:
                    for m in range(users):
                        acc = csub(acc, cmul(w[r][m], conj(w[j][m])))
                for m in range(j):
                    acc = csub(acc, cmul(l[r][m], conj(l[j][m])))
                l[r][j] = mulinv(rnd15(acc), row_inv[j])
        lower.append(l)
        inv.append(row_inv)
        diagonals.append(row_diag)
    return lower, cross, inv, dropped, diagonals


# Forward solve and energy

def forward(d, lower, cross, inv, dropped, users):
    y = [[[ZERO] * MAX_USERS for n in range(SYMBOLS)] for f in range(2)]
    energy, saturated = 0, False
    for f in range(2):
        for i in range(SYMBOLS):
            for k in range(users):
                acc = ZERO if dropped[k] else cscale(d[f][i][k], 1 << 15)
                if i >= 1:
                    for m in range(users):
                        acc = csub(acc, cmul(cross[i][k][m], y[f][i - 1][m]))
                for m in range(k):
                    acc = csub(acc, cmul(lower[i][k][m], y[f][i][m]))
                y[f][i][k], clipped = solve_step(acc, inv[i][k])
                saturated |= clipped
                energy += power(y[f][i][k])
    return y, energy, saturated


# Power scale

def scale(energy, s, amplitude):
    if energy == 0:
        return 0, 0
    y, k = rsqrt(energy, s - 25)
    return rnd(amplitude * y, 15), 16 - k


# Back substitution

def back(y, lower, cross, inv, gain, exponent, users):
    # Hold x one bit below y * G, so that a weak user beside strong ones keeps its headroom.
    shift = 1 - min(exponent, 0)
    saturated = False
    x = [[[ZERO] * MAX_USERS for n in range(SYMBOLS)] for f in range(2)]
    for f in range(2):
        for i in reversed(range(SYMBOLS)):
            for k in reversed(range(users)):
                acc = crnd(cscale(y[f][i][k], gain), shift)
                if i <= SYMBOLS - 2:
                    for r in range(users):
                        acc = csub(acc, cmul(conj(cross[i + 1][r][k]), x[f][i + 1][r]))
                for r in range(k + 1, users):
                    acc = csub(acc, cmul(conj(lower[i][r][k]), x[f][i][r]))
                x[f][i][k], clipped = solve_step(acc, inv[i][k])
                saturated |= clipped
    return x, saturated


# Spreader

def spread(b, x, users, chip_shift):
    chips = []
    for c in range(CHIPS):
        row = []
        for a in range(ANTENNAS):
            acc = ZERO
            for f, t in ((0, c), (1, c - FIELD2_START)):
                if t < 0:
                    continue
                for n in range(SYMBOLS):
                    u = t - 16 * n
                    if not -15 <= u <= 15:
                        continue
                    for k in range(users):
                        acc = cadd(acc, cmul(conj(b[k][a][u + 15]), x[f][n][k]))
            row.append(csat(crnd(acc, 18 - chip_shift), 12))
        chips.append(row)
    return chips


def chip_word(row):
    word = 0
    for a, z in enumerate(row):
        word |= (((z[1] & 0xFFF) << 12) | (z[0] & 0xFFF)) << (24 * a)
    return word


# Whole slot

def run_slot(users, codes, amplitude, threshold, est, sym):
    b = response(est, codes, users)
    s, exact, scaled = gram(b, users)
    lower, cross, inv, dropped, diagonals = factor(scaled["r0s"], scaled["r0ts"], scaled["r1s"], users, threshold)
    d = stream_symbols(sym, users)
    y, energy, forward_saturated = forward(d, lower, cross, inv, dropped, users)
    gain, exponent = scale(energy, s, amplitude)
    x, back_saturated = back(y, lower, cross, inv, gain, exponent, users)
    chips = spread(b, x, users, max(exponent, 0))
    return dict(users=users, b=b, s=s, **exact, **scaled,
                lower=lower, cross=cross, inv=inv, diagonals=diagonals,
                drop_mask=sum(1 << k for k in range(users) if dropped[k]),
                d=d, y=y, energy=energy, gain=gain, exponent=exponent, chip_shift=max(exponent, 0),
                saturated=forward_saturated or back_saturated,
                x=x, chips=chips, chip_energy=sum(power(z) for row in chips for z in row))


# Memory images

FULL = (1 << 64) - 1
LOW = 0xFFFFFFFF
HIGH = LOW << 32


def half_mask(low_used, high_used):
    return (LOW if low_used else 0) | (HIGH if high_used else 0)


def resp_image(b, users):
    words, mask = [0] * 1024, [0] * 1024
    for pair in range(4):
        for a in range(ANTENNAS):
            for m in range(OFFSETS):
                address = pair * 256 + a * 32 + m
                words[address] = pack64(b[2 * pair][a][m], b[2 * pair + 1][a][m])
                mask[address] = half_mask(2 * pair < users, 2 * pair + 1 < users)
    return words, mask


def sym_image(values, users, out=None):
    words, mask = [0] * 256, [0] * 256
    for n in range(SYMBOLS):
        for k in range(users):
            words[n * 8 + k] = pack64(values[0][n][k], values[1][n][k])
            mask[n * 8 + k] = FULL
    if out is None:
        return words, mask

    # pack the lower triangles of R0s and R0Ts, then R1s by column pairs
    for base, name in ((176, "r0s"), (194, "r0ts")):
        for r in range(MAX_USERS):
            for c in range(r + 1):
                q = r * (r + 1) // 2 + c
                shift = 32 * (q & 1)
                words[base + (q >> 1)] |= pack32(out[name][r][c]) << shift
                if r < users:
                    mask[base + (q >> 1)] |= LOW << shift
    for r in range(users):
        for cp in range(4):
            c = 2 * cp
            words[212 + r * 4 + cp] = pack64(out["r1s"][r][c], out["r1s"][r][c + 1])
            mask[212 + r * 4 + cp] = half_mask(c < users, c + 1 < users)
    return words, mask


def factor_image(lower, cross, inv, users):
    words, mask = [0] * 1024, [0] * 1024
    for i in range(SYMBOLS):
        for r in range(1, MAX_USERS):
            for m in range(r):
                q = r * (r - 1) // 2 + m
                shift = 32 * (q & 1)
                words[16 * i + (q >> 1)] |= pack32(lower[i][r][m]) << shift
                if r < users:
                    mask[16 * i + (q >> 1)] |= LOW << shift
        for j in range(MAX_USERS):
            words[16 * i + 14 + j // 4] |= inv[i][j] << (16 * (j % 4))
            if j < users:
                mask[16 * i + 14 + j // 4] |= 0xFFFF << (16 * (j % 4))
        if i >= 1:
            for r in range(users):
                for cp in range(4):
                    c = 2 * cp
                    address = 352 + 32 * (i - 1) + r * 4 + cp
                    words[address] = pack64(cross[i][r][c], cross[i][r][c + 1])
                    mask[address] = half_mask(c < users, c + 1 < users)
    return words, mask


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def load_case(directory, name, est_words=None, sym_words=None):
    par = read_hex(os.path.join(directory, name + ".par"))
    est = read_hex(os.path.join(directory, name + ".est"))
    sym = read_hex(os.path.join(directory, name + ".sym"))

    # Zero what a short frame never sends, as the intake does.
    if est_words is not None:
        est = est[:est_words] + [0] * (len(est) - est_words)
    if sym_words is not None:
        sym = sym[:sym_words] + [0] * (len(sym) - sym_words)
    return dict(users=(par[0] & 7) + 1, slot=par[1], amplitude=par[2] & 0x7FFF,
                threshold=par[3] & 0xFFFF, codes=par[4:12], est=est, sym=sym)


def dump(out, case, directory):
    os.makedirs(directory, exist_ok=True)
    users = out["users"]

    def image(name, words, mask, digits=16):
        write_hex(os.path.join(directory, name + ".hex"), words, digits)
        write_hex(os.path.join(directory, name + ".mask"), mask, digits)

    write_hex(os.path.join(directory, "est.hex"), case["est"], 16)
    image("resp", *resp_image(out["b"], users))
    image("sym_intake", *sym_image(out["d"], users))
    image("sym_gram", *sym_image(out["d"], users, out))
    image("factor", *factor_image(out["lower"], out["cross"], out["inv"], users))
    image("sym_forward", *sym_image(out["y"], users, out))
    image("sym_back", *sym_image(out["x"], users, out))
    write_hex(os.path.join(directory, "chip.hex"), [chip_word(row) for row in out["chips"]], 48)

    with open(os.path.join(directory, "trace.txt"), "w") as handle:
        handle.write(f"users {users}\ns {out['s']}\nenergy {out['energy']}\n")
        handle.write(f"gain {out['gain']}\nexponent {out['exponent']}\n")
        handle.write(f"chip_shift {out['chip_shift']}\ndrop_mask {out['drop_mask']:02x}\n")
        handle.write(f"chip_energy {out['chip_energy']}\nsaturated {int(out['saturated'])}\n")
        for k in range(users):
            for l in range(users):
                handle.write(f"gram {k} {l} r0 {out['r0'][k][l]} r0t {out['r0t'][k][l]} r1 {out['r1'][k][l]}\n")
        for i in range(SYMBOLS):
            for j in range(users):
                handle.write(f"row {i} user {j} diagonal {out['diagonals'][i][j]} inv {out['inv'][i][j]}\n")


def main():
    parser = argparse.ArgumentParser(description="jtp bit-true model of one slot")
    parser.add_argument("--case", required=True, help="case name in tests/cases")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--dump", help="folder for memory images and the trace")
    args = parser.parse_args()

    from gen_cases import WORDS_SENT
    est_words, sym_words = WORDS_SENT.get(args.case, (None, None))
    case = load_case(args.cases, args.case, est_words, sym_words)
    print(f"model: {args.case}, K = {case['users']}")
    out = run_slot(case["users"], case["codes"], case["amplitude"], case["threshold"], case["est"], case["sym"])
    print(f"model: s {out['s']}, drop mask {out['drop_mask']:02x}, G {out['gain']}, eg {out['exponent']}, "
          f"saturated {int(out['saturated'])}")

    if args.dump:
        dump(out, case, args.dump)
        print(f"model: images written to {args.dump}")

    expected = read_hex(os.path.join(args.cases, args.case + ".chip"))
    if expected != [chip_word(row) for row in out["chips"]]:
        print("model: chips differ from the case file")
        return 1
    print("model: chips match the case file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
