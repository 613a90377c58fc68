#!/usr/bin/env python3
"""Sums, run exponents, band floors and expected phase words for the solver testbench.

Every expected word comes from the reference model's solve_pair. The sets
cover the model's own cases, random sums at every scale, sums of a real 2x2
system, singular and zero pairs, and the corner values of the 32-bit sums.
The model's cases keep their own BAND, and the system sets run at BAND 0, 1,
4 and 15, so that the solver's power floor is met with and without pairs out
of band.

    python3 tests/unit/solver_vectors.py OUT_DIR
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ske_model as model  # noqa: E402

PAIRS = model.PAIRS
CASES = os.path.join(ROOT, "tests", "cases")


def packed(values, width):
    mask = (1 << width) - 1
    number = 0
    for index, value in enumerate(values):
        number |= (int(value) & mask) << (width * index)
    return f"{number:0{(width * len(values) + 3) // 4}x}"


def wrap32(value):
    return model.wrap32(value)


def case_set(name):
    units = os.path.join(CASES, name, "units")
    sums = []
    with open(os.path.join(units, "sums_final.hex")) as handle:
        for line in handle:
            number = int(line, 16)
            sums.append([wrap32(number >> (32 * i)) for i in range(14)])
    with open(os.path.join(units, "run_exp.hex")) as handle:
        run_exp = tuple(int(line, 16) for line in handle if line.strip())
    with open(os.path.join(units, "phase_words.hex")) as handle:
        stored = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(CASES, name, "config.hex")) as handle:
        band = (int(handle.read().split()[0], 16) >> 16) & 0xF
    floor = model.power_floor(transmit_power(sums), band)
    words = [model.solve_pair(sums[p], run_exp, p, floor)[0] for p in range(PAIRS)]
    if words != stored:
        raise SystemExit(f"{name}: phase_words.hex differs from solve_pair")
    return sums, run_exp, band


def transmit_power(sums):
    return sum(sums[p][0] + sums[p][1] for p in range(1, PAIRS))


def power_ports(rng, sums):
    """The accumulator's totals as the solver reads them: bits 15:0 and 31:16 of q0 + q1
    summed over pairs 1 to 255, each with random carries into bits 9 and 17 still pending."""
    ports = []
    for shift in (0, 16):
        total = sum(((sums[p][0] >> shift) & 0xFFFF) + ((sums[p][1] >> shift) & 0xFFFF) for p in range(1, PAIRS))
        carries = rng.randint(0, 3) if total >= (1 << 17) + (1 << 9) else 0
        ports.append((total - ((carries & 1) << 9) - ((carries >> 1) << 17), carries))
    return ports


def scaled(rng, bits):
    """A signed value of up to the given bit length, or a corner of it."""
    if bits <= 0:
        return 0
    if rng.random() < 0.1:
        return rng.choice([(1 << (bits - 1)) - 1, -(1 << (bits - 1)), -1, 0, 1])
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def random_set(rng, low, high):
    sums = []
    for _ in range(PAIRS):
        tt_bits = rng.randint(low, high)
        rt_bits = rng.randint(low, high)
        rr_bits = rng.randint(low, high)
        row = [scaled(rng, tt_bits) for _ in range(4)]
        row += [scaled(rng, rt_bits) for _ in range(8)]
        row += [scaled(rng, rr_bits) for _ in range(2)]
        sums.append(row)
    return sums, (rng.randint(0, 63), rng.randint(0, 63), rng.randint(0, 63))


def system_set(rng):
    """Sums of a widely linear 2x2 system with noise, so most pairs are valid."""
    sums = []
    for _ in range(PAIRS):
        level = rng.choice([1, 30, 1000, 30000, 1 << 20, 1 << 28])
        snr = rng.choice([0.0, 0.05, 0.5, 2.0, 100.0])
        h = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(2)] for _ in range(2)]
        suu = [[0j, 0j], [0j, 0j]]
        syu = [[0j, 0j], [0j, 0j]]
        syy = [0.0, 0.0]
        for _ in range(rng.randint(1, 8)):
            u = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(2)]
            y = [h[r][0] * u[0] + h[r][1] * u[1] for r in range(2)]
            y = [v + snr * complex(rng.gauss(0, 1), rng.gauss(0, 1)) for v in y]
            for r in range(2):
                for c in range(2):
                    suu[r][c] += u[r] * u[c].conjugate()
                    syu[r][c] += y[r] * u[c].conjugate()
                syy[r] += abs(y[r]) ** 2
        scale = level / max(abs(suu[0][0]), abs(suu[1][1]), 1e-9)
        row = [suu[0][0].real * scale, suu[1][1].real * scale,
               suu[0][1].real * scale, suu[0][1].imag * scale]
        for r in range(2):
            for c in range(2):
                row += [syu[r][c].real * scale, syu[r][c].imag * scale]
        row += [syy[0] * scale, syy[1] * scale]
        sums.append([max(-(1 << 31), min((1 << 31) - 1, int(v))) for v in row])
    base = rng.randint(0, 40)
    return sums, (base + rng.randint(0, 4), base + rng.randint(0, 4), base + rng.randint(0, 4))


def singular_set(rng):
    """Pairs on and near the validity bound det * 256 = trace^2."""
    sums = []
    for p in range(PAIRS):
        kind = p % 4
        t1 = complex(rng.randint(-180, 180), rng.randint(-180, 180))
        t2 = complex(rng.randint(-180, 180), rng.randint(-180, 180))
        a = int(abs(t1) ** 2)
        b = int(abs(t2) ** 2)
        c = t1 * t2.conjugate()
        cr, ci = int(c.real), int(c.imag)
        if kind == 1:
            a = b = cr = ci = 0
        elif kind == 2:
            # det exactly zero with a = b
            a = b = rng.randint(0, 32767)
            cr, ci = a, 0
        elif kind == 3:
            # det * 256 against trace^2 at the bound
            a = rng.randint(1000, 32767)
            b = rng.randint(1000, 32767)
            target = (a + b) ** 2 // 256 + rng.randint(-1, 1)
            cr = int(max(0, a * b - target) ** 0.5)
            ci = 0
        rt = [rng.randint(-30000, 30000) for _ in range(8)]
        rr = [rng.randint(-100, 30000), rng.randint(-100, 30000)]
        sums.append([a, b, cr, ci] + rt + rr)
    return sums, (rng.randint(0, 20), rng.randint(0, 20), rng.randint(0, 20))


def corner_set(rng):
    corners = [-(1 << 31), (1 << 31) - 1, -(1 << 30), (1 << 30), -(1 << 15), (1 << 15) - 1,
               -1, 0, 1, 0x55555555, -0x55555556]
    sums = []
    for _ in range(PAIRS):
        sums.append([rng.choice(corners) for _ in range(14)])
    return sums, (rng.choice([0, 63]), rng.choice([0, 63]), rng.choice([0, 63]))


def exponent_set(rng, spread):
    """Valid pairs under large run exponents, with the class shift spread around zero."""
    sums, _ = system_set(rng)
    re_tt = rng.randint(0, 63)
    re_rr = rng.randint(0, 63)
    re_rt = max(0, min(63, (re_tt + re_rr) // 2 + rng.randint(-spread, spread)))
    return sums, (re_tt, re_rt, re_rr)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "unit_solver", "vectors")
    os.makedirs(out, exist_ok=True)
    rng = random.Random(20261225)

    sets = []
    for name in sorted(os.listdir(CASES)):
        if os.path.isfile(os.path.join(CASES, name, "units", "sums_final.hex")):
            sets.append((f"case {name}", *case_set(name)))
    sets.append(("zero", [[0] * 14 for _ in range(PAIRS)], (0, 0, 0), 0))
    for low, high in ((1, 16), (10, 24), (20, 32), (30, 32)):
        sets.append((f"random {low} to {high} bits", *random_set(rng, low, high), 0))
    for index, band in enumerate((0, 1, 4, 15)):
        sets.append((f"system {index}", *system_set(rng), band))
    for index, spread in enumerate((2, 4, 8, 40)):
        sets.append((f"exponents {index}", *exponent_set(rng, spread), 0))
    sets.append(("singular", *singular_set(rng), 0))
    sets.append(("corners", *corner_set(rng), 0))

    # The unit adds q0 and q1 without sign, as the model does for the non-negative
    # powers of a real run, so a set with a floor must have no negative power
    for name, sums, _, band in sets:
        if band and any(sums[p][i] < 0 for p in range(1, PAIRS) for i in (0, 1)):
            raise SystemExit(f"{name}: BAND {band} with a negative q0 or q1")

    sums_lines, exp_lines, word_lines, floor_lines = [], [], [], []
    print(f"{'set':28s} {'band':>4s} {'floor':>10s} {'valid':>5s} {'below':>5s} {'w>0':>5s} {'gamma 255':>9s} "
          f"{'gamma 0':>7s} {'x range':>10s}")
    for name, sums, run_exp, band in sets:
        floor = model.power_floor(transmit_power(sums), band)
        valid = below = weighted = saturated = zero_gamma = 0
        shifts = []
        for p in range(PAIRS):
            word, details = model.solve_pair(sums[p], run_exp, p, floor)
            sums_lines.append(packed(sums[p], 32))
            word_lines.append(f"{word:016x}")
            valid += details["valid"]
            below += floor > 0 and sums[p][0] + sums[p][1] < floor
            weighted += any(details["w"])
            if details["valid"]:
                saturated += details["gamma"] == 255
                zero_gamma += details["gamma"] == 0
                shifts.append(details["x"])
        exp_lines += [f"{value:02x}" for value in run_exp]
        (low, low_carries), (high, high_carries) = power_ports(rng, sums)
        floor_lines += [f"{band:x}", f"{low:07x}", f"{low_carries:x}", f"{high:07x}", f"{high_carries:x}"]
        span = f"{min(shifts)}..{max(shifts)}" if shifts else "-"
        print(f"{name:28s} {band:4d} {floor:10d} {valid:5d} {below:5d} {weighted:5d} {saturated:9d} {zero_gamma:7d} "
              f"{span:>10s}")

    with open(os.path.join(out, "sums.hex"), "w") as handle:
        handle.write("\n".join(sums_lines) + "\n")
    with open(os.path.join(out, "run_exp.hex"), "w") as handle:
        handle.write("\n".join(exp_lines) + "\n")
    with open(os.path.join(out, "expected.hex"), "w") as handle:
        handle.write("\n".join(word_lines) + "\n")
    with open(os.path.join(out, "floor.hex"), "w") as handle:
        handle.write("\n".join(floor_lines) + "\n")
    with open(os.path.join(out, "sets.hex"), "w") as handle:
        handle.write(f"{len(sets):x}\n")
    with open(os.path.join(out, "names.txt"), "w") as handle:
        handle.write("\n".join(name for name, _, _, _ in sets) + "\n")


if __name__ == "__main__":
    main()
