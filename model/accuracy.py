#!/usr/bin/env python3
# jtp precoder accuracy against floating point

import argparse
import math
import multiprocessing
import os
import random
import sys

# Keep each worker on one thread, so that the pool alone sets the load.
os.environ["OMP_NUM_THREADS"] = "1"
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import numpy as np

import gen_cases
import jtp_model as model

THRESHOLD = 0x0100


# Floating-point zero forcing

def code_array(word):
    return np.array([complex(*z) for z in model.code_chips(word)])


def responses(h, codes, users):
    b = np.zeros((users, 8, 31), complex)
    for k in range(users):
        c = code_array(codes[k])
        for u in range(-15, 16):
            for t in range(16):
                if 0 <= u + t < 16:
                    b[k, :, u + 15] += h[k, :, t] * np.conj(c[u + t])
    return b


def ideal_chips(h, codes, d, users, energy):
    b = responses(h, codes, users)
    r0 = np.einsum("kau,lau->kl", b, b.conj())
    r0t = np.einsum("kau,lau->kl", b[:, :, 15:], b[:, :, 15:].conj())
    r1 = np.einsum("kau,lau->kl", b[:, :, :15], b[:, :, 16:].conj())
    size = 22 * users
    system = np.zeros((size, size), complex)
    for n in range(22):
        here = slice(n * users, (n + 1) * users)
        system[here, here] = r0t if n == 0 else r0
        if n >= 1:
            before = slice((n - 1) * users, n * users)
            system[here, before] = r1
            system[before, here] = r1.conj().T

    chips = np.zeros((864, 8), complex)
    for f, start in ((0, 0), (1, model.FIELD2_START)):
        x = np.linalg.solve(system, d[f].reshape(size)).reshape(22, users)
        for n in range(22):
            for u in range(-15, 16):
                if 16 * n + u >= 0:
                    chips[start + 16 * n + u] += b[:, :, u + 15].conj().T @ x[n]
    return chips * math.sqrt(energy / np.sum(np.abs(chips) ** 2))


# Channel and handset

def despread(h, codes, chips, users):
    z = np.zeros((2, 22, users), complex)
    for k in range(users):
        received = sum(np.convolve(h[k, a], chips[:, a]) for a in range(8))
        c = code_array(codes[k]).conj()
        for f, start in ((0, 0), (1, model.FIELD2_START)):
            for n in range(22):
                z[f, n, k] = c @ received[start + 16 * n:start + 16 * n + 16]
    return z


def evm_db(z, d, fit, measure):
    gain = np.vdot(d[fit], z[fit]) / np.vdot(d[fit], d[fit])
    error = np.sum(np.abs(z[measure] - gain * d[measure]) ** 2)
    return 10 * math.log10(max(error, 1e-30) / np.sum(np.abs(gain * d[measure]) ** 2))


# Saturation count

def rail_hits(out):
    users = range(out["users"])

    def hits(values, bits):
        top = (1 << (bits - 1)) - 1
        return sum(1 for z in values for v in z if v == top or v == -top - 1)

    solution = [(f, n, k) for f in range(2) for n in range(22) for k in users]
    return {
        "B": hits([out["b"][k][a][m] for k in users for a in range(8) for m in range(31)], 16),
        "R": hits([out[name][k][l] for name in ("r0s", "r1s") for k in users for l in users], 16),
        "INV": sum(1 for row in out["inv"] for k in users if row[k] == 32767),
        "y": hits([out["y"][f][n][k] for f, n, k in solution], 16),
        "x": hits([out["x"][f][n][k] for f, n, k in solution], 16),
        "chip": hits([z for row in out["chips"] for z in row], 12),
        "SAT": int(out["saturated"]),
    }


# One random slot

def trial(job):
    users, seed, energy, spread_db, symbol = job
    rng = random.Random(seed)
    codes = gen_cases.make_codes(rng)
    channels = []
    for k in range(users):
        weaker = spread_db * k / (users - 1) if users > 1 else 0.0
        channels.append(gen_cases.make_channel(rng, energy * 10 ** (-weaker / 10)))
    sym = gen_cases.symbol_words(rng, users, symbol)
    return compare(job, users, codes, channels, sym, gen_cases.AMPLITUDE, THRESHOLD)


def compare(job, users, codes, channels, sym, amplitude, threshold):
    est = gen_cases.estimate_words(channels)
    out = model.run_slot(users, codes, amplitude, threshold, est, sym)
    h = np.array([[[complex(*z) / 32768 for z in row] for row in channel] for channel in channels])
    d = np.array([[[complex(*out["d"][f][n][k]) for k in range(users)] for n in range(22)] for f in range(2)])

    fixed = np.array([[complex(*z) for z in row] for row in out["chips"]])
    ideal = ideal_chips(h, codes, d, users, float(np.sum(np.abs(fixed) ** 2)))
    every = np.ones(d.shape, bool)
    first = np.zeros(d.shape, bool)
    first[:, 0, :] = True
    result = dict(job=job, drops=out["drop_mask"], rails=rail_hits(out), s=out["s"], eg=out["exponent"])
    for label, chips in (("float", ideal), ("fixed", fixed)):
        z = despread(h, codes, chips, users)
        result[label] = (evm_db(z, d, every, every), evm_db(z, d, every, first))
    return result


def run(pool, jobs):
    results = []
    for result in pool.imap(trial, jobs):
        users, seed, energy, spread_db, symbol = result["job"]
        saturated = ", ".join(f"{key} {value}" for key, value in result["rails"].items() if value) or "none"
        print(f"  K {users}  seed {seed}  energy {10 * math.log10(energy):6.1f} dB  spread {spread_db:4.1f} dB  "
              f"s {result['s']:3d}  eg {result['eg']:3d}  drop {result['drops']:02x}  "
              f"EVM float {result['float'][0]:6.1f}  fixed {result['fixed'][0]:6.1f}  "
              f"first symbol {result['fixed'][1]:6.1f} dB  saturated: {saturated}", flush=True)
        results.append(result)
    return results


def clean(result):
    return not any(result["rails"].values()) and not result["drops"] and result["fixed"][0] <= -50.0


def widest(results, key, around):
    # Grow the range from the nominal point while every trial at each step stays clean.
    steps = sorted({key(r) for r in results})
    good = {step: all(clean(r) for r in results if key(r) == step) for step in steps}
    low = high = around
    while steps.index(low) > 0 and good[steps[steps.index(low) - 1]]:
        low = steps[steps.index(low) - 1]
    while steps.index(high) < len(steps) - 1 and good[steps[steps.index(high) + 1]]:
        high = steps[steps.index(high) + 1]
    return low, high


def main():
    parser = argparse.ArgumentParser(description="jtp fixed-point accuracy study")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    seeds = range(args.seeds)

    with multiprocessing.Pool(min(args.threads, 4)) as pool:
        print("Nominal channels: -6 dB per antenna, equal users, QPSK at 0x1000, A = 0x4000")
        nominal = {users: run(pool, [(users, 1000 * users + seed, 0.25, 0.0, 0x1000) for seed in seeds])
                   for users in (1, 4, 8)}

        print("Per-antenna energy sweep")
        sweep = run(pool, [(users, 2000 + 10 * users + seed, 10 ** (energy_db / 10), 0.0, 0x1000)
                           for energy_db in range(-54, 10, 3) for users in (1, 4, 8) for seed in seeds])

        print("User imbalance sweep, strongest user at -6 dB, users spaced evenly in dB")
        imbalance = run(pool, [(users, 3000 + 10 * users + seed, 0.25, float(spread_db), 0x1000)
                               for spread_db in range(0, 19, 3) for users in (4, 8) for seed in seeds])

        print("Large symbols, negative gain exponent: K = 8, +3 dB per antenna, QPSK at 0x2800")
        large = run(pool, [(8, 4000 + seed, 10 ** 0.3, 0.0, 0x2800) for seed in seeds])

    print("Case late_path: one path at delay 15 chips")
    case = gen_cases.late_path()
    late = compare(("late_path", 0, gen_cases.ENERGY, 0.0, gen_cases.QPSK), 1, case["codes"], case["channels"],
                   case["sym"], case["amplitude"], case["threshold"])

    print("Summary (EVM over every symbol; first symbol = symbol 0 of both fields alone)")
    for users, results in nominal.items():
        print(f"  K = {users}: EVM float {max(r['float'][0] for r in results):.1f} dB, "
              f"fixed {max(r['fixed'][0] for r in results):.1f} dB, "
              f"first symbol float {max(r['float'][1] for r in results):.1f} dB, "
              f"fixed {max(r['fixed'][1] for r in results):.1f} dB (worst of {len(results)})")
    low, high = widest(sweep, lambda r: round(10 * math.log10(r["job"][2])), -6)
    print(f"  No saturation and fixed-point EVM at most -50 dB from {low} dB to {high} dB per antenna")
    low, high = widest(imbalance, lambda r: r["job"][3], 0.0)
    print(f"  No saturation with users spread over up to {high:.0f} dB")
    print(f"  Large symbols: eg {min(r['eg'] for r in large)} to {max(r['eg'] for r in large)}, "
          f"fixed-point EVM {max(r['fixed'][0] for r in large):.1f} dB, "
          f"{'no saturation' if all(clean(r) for r in large) else 'SATURATED'}")
    print(f"  late_path: EVM float {late['float'][0]:.1f} dB, fixed {late['fixed'][0]:.1f} dB, "
          f"first symbol fixed {late['fixed'][1]:.1f} dB, "
          f"{'no saturation' if clean(late) else 'SATURATED'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
