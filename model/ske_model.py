"""Bit-exact reference model of the Gibbon-SKE estimator.

We follow the specification's sections "Data flow and schedule" and
"Arithmetic" step for step, and the interface document for block pairing and
drops. The datapath works on Python ints or numpy int64 arrays only, so every
shift is arithmetic and no value passes through floating point.
"""

import math

import numpy as np

POINTS = 512
BLOCK = 256
PAIRS = 256
STAGES = 9
BEATS_PER_BLOCK = 64
PRODUCTS = 14

# Class of each of the fourteen sums
TT, RT, RR = "TT", "RT", "RR"
SUM_CLASS = [TT] * 4 + [RT] * 8 + [RR] * 2

REGISTER_ORDER = [
    "TX_I_DELAY",
    "TX_Q_DELAY",
    "RX_I_DELAY",
    "RX_Q_DELAY",
    "RESIDUAL",
    "PATHS",
    "PATH_DELAY0",
    "PATH_DELAY1",
    "PATH_DELAY2",
    "PATH_DELAY3",
    "STATUS_FLAGS",
]


# Integer helpers

def nbits(value):
    value = int(value)
    if value < 0:
        value = -value - 1
    return value.bit_length()


def nbits_max(array):
    array = np.asarray(array, dtype=np.int64)
    magnitude = np.where(array < 0, -array - 1, array)
    return int(magnitude.max()).bit_length()


def sat16(value):
    return max(-32768, min(32767, int(value)))


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap32(value):
    value = int(value) & 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def to_u32(value):
    return int(value) & 0xFFFFFFFF


def bitrev9(k):
    result = 0
    for bit in range(9):
        if k & (1 << bit):
            result |= 1 << (8 - bit)
    return result


BITREV = np.array([bitrev9(k) for k in range(POINTS)], dtype=np.int64)


def rdiv(numerator, denominator):
    if denominator <= 0:
        raise ValueError("rdiv needs a positive divisor")
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def share(numerator, denominator):
    if denominator <= 0 or numerator <= 0:
        return 0
    shift = max(0, nbits(denominator) - 24)
    numerator >>= shift
    denominator >>= shift
    return min(255, (256 * numerator) // denominator)


# Samples and beats

def as_iq(block, length=BLOCK):
    """Return an int64 array (length, 2) of I and Q from any sample list."""
    if isinstance(block, np.ndarray) and block.ndim == 2:
        array = block.astype(np.int64)
    elif isinstance(block, np.ndarray) and np.iscomplexobj(block):
        array = np.stack([block.real, block.imag], axis=1).astype(np.int64)
    else:
        rows = []
        for sample in block:
            if isinstance(sample, complex):
                rows.append((int(sample.real), int(sample.imag)))
            else:
                rows.append((int(sample[0]), int(sample[1])))
        array = np.array(rows, dtype=np.int64).reshape(-1, 2)
    if array.shape != (length, 2):
        raise ValueError(f"expected {length} samples, got {array.shape[0]}")
    if array.min(initial=0) < -128 or array.max(initial=0) > 127:
        raise ValueError("sample outside -128..127")
    return array


def beats_from_samples(samples):
    """Pack samples four to a 64-bit beat, sample 0 in bits 15:0."""
    iq = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if iq.shape[0] % 4:
        raise ValueError("sample count must be a multiple of 4")
    beats = []
    for first in range(0, iq.shape[0], 4):
        word = 0
        for n in range(4):
            i_value, q_value = iq[first + n]
            half = (int(i_value) & 0xFF) | ((int(q_value) & 0xFF) << 8)
            word |= half << (16 * n)
        beats.append(word)
    return beats


def samples_from_beats(beats):
    """Unpack 64-bit beats into an int64 array (4 * len(beats), 2)."""
    rows = []
    for word in beats:
        for n in range(4):
            half = (int(word) >> (16 * n)) & 0xFFFF
            i_value = half & 0xFF
            q_value = half >> 8
            rows.append((i_value - 256 if i_value & 0x80 else i_value,
                         q_value - 256 if q_value & 0x80 else q_value))
    return np.array(rows, dtype=np.int64).reshape(-1, 2)


# Twiddles and FFT

def twiddles():
    real = []
    imaginary = []
    for t in range(256):
        angle = 2.0 * math.pi * t / POINTS
        real.append(math.floor(math.cos(angle) * 16384 + 0.5))
        imaginary.append(-math.floor(math.sin(angle) * 16384 + 0.5))
    return real, imaginary


_WR, _WI = (np.array(table, dtype=np.int64) for table in twiddles())


def _stage_indices():
    indices = []
    address = np.arange(POINTS, dtype=np.int64)
    for stage in range(1, STAGES + 1):
        span = 1 << (STAGES - stage)
        upper = address[(address & span) == 0]
        twiddle = (upper % span) * (1 << (stage - 1))
        indices.append((span, upper, upper + span, twiddle))
    return indices


_STAGE_INDICES = _stage_indices()


def fft_frame(prev_block, new_block):
    """Transform one stream's frame. Points come back in point-address order.

    The result holds ``points`` (512 tuples (re, im)), ``re`` and ``im`` (int64
    arrays), ``B`` (B[0] to B[9]), ``sh`` (index s is stage s, sh[0] is 0 and
    unused), the block exponent ``E`` and the count of ``saturated`` outputs,
    which normal data leaves at 0.
    """
    frame = np.concatenate([as_iq(prev_block), as_iq(new_block)]) * 64
    real = frame[:, 0].copy()
    imaginary = frame[:, 1].copy()

    bits = [13] + [0] * STAGES
    shifts = [0] * (STAGES + 1)
    saturated = 0
    for stage in range(1, STAGES + 1):
        if stage >= 2:
            shifts[stage] = clamp(bits[stage - 2] - shifts[stage - 1] - 12, 0, 2)
        shift = shifts[stage]
        _, upper, lower, twiddle = _STAGE_INDICES[stage - 1]
        a_re, a_im = real[upper], imaginary[upper]
        b_re, b_im = real[lower], imaginary[lower]
        w_re, w_im = _WR[twiddle], _WI[twiddle]

        dr = a_re - b_re
        di = a_im - b_im
        outputs = [
            (a_re + b_re) >> shift,
            (a_im + b_im) >> shift,
            (dr * w_re - di * w_im) >> (14 + shift),
            (dr * w_im + di * w_re) >> (14 + shift),
        ]
        saturated += sum(int(np.count_nonzero((v < -32768) | (v > 32767))) for v in outputs)
        sum_re, sum_im, diff_re, diff_im = (np.clip(v, -32768, 32767) for v in outputs)

        real[upper], imaginary[upper] = sum_re, sum_im
        real[lower], imaginary[lower] = diff_re, diff_im
        bits[stage] = max(nbits_max(real), nbits_max(imaginary))

    points = list(zip(real.tolist(), imaginary.tolist()))
    return {
        "points": points,
        "re": real,
        "im": imaginary,
        "B": bits,
        "sh": shifts,
        "E": sum(shifts[1:]),
        "saturated": saturated,
    }


# Products

def _as_spectrum(spectrum):
    if isinstance(spectrum, dict):
        return spectrum["re"], spectrum["im"]
    array = np.asarray(spectrum, dtype=np.int64).reshape(POINTS, 2)
    return array[:, 0], array[:, 1]


def all_products(spec_t, spec_r):
    """Fourteen products of every pair as an int64 array (256, 14)."""
    t_re, t_im = _as_spectrum(spec_t)
    r_re, r_im = _as_spectrum(spec_r)
    pair = np.arange(PAIRS, dtype=np.int64)
    k_address = BITREV[pair]
    m_address = BITREV[(POINTS - pair) % POINTS]

    tkr, tki = t_re[k_address], t_im[k_address]
    tmr, tmi = t_re[m_address], t_im[m_address]
    rkr, rki = r_re[k_address], r_im[k_address]
    rmr, rmi = r_re[m_address], r_im[m_address]

    q = np.empty((PAIRS, PRODUCTS), dtype=np.int64)

    # input auto-spectrum
    q[:, 0] = tkr * tkr + tki * tki
    q[:, 1] = tmr * tmr + tmi * tmi
    q[:, 2] = tkr * tmr - tki * tmi
    q[:, 3] = tkr * tmi + tki * tmr

    # Rk conj(Tk)
    q[:, 4] = rkr * tkr + rki * tki
    q[:, 5] = rki * tkr - rkr * tki

    # Rk Tm
    q[:, 6] = rkr * tmr - rki * tmi
    q[:, 7] = rkr * tmi + rki * tmr

    # conj(Rm) conj(Tk)
    q[:, 8] = rmr * tkr - rmi * tki
    q[:, 9] = -(rmr * tki + rmi * tkr)

    # conj(Rm) Tm
    q[:, 10] = rmr * tmr + rmi * tmi
    q[:, 11] = rmr * tmi - rmi * tmr

    # receive powers
    q[:, 12] = rkr * rkr + rki * rki
    q[:, 13] = rmr * rmr + rmi * rmi
    return q


def pair_products(spec_t, spec_r, p):
    """Fourteen exact products q0 to q13 of pair p."""
    return [int(value) for value in all_products(spec_t, spec_r)[p]]


# Accumulation

class Accumulator:
    """Sums of one run with their three class exponents.

    ``sums`` is a list of 256 lists of fourteen signed 32-bit values and
    ``RE`` a dict with the keys TT, RT and RR.
    """

    def __init__(self):
        self.array = np.zeros((PAIRS, PRODUCTS), dtype=np.int64)
        self.RE = None
        self.frames = 0

    @property
    def sums(self):
        return self.array.tolist()

    def frame(self, E_T, E_R, products):
        q = np.asarray(products, dtype=np.int64).reshape(PAIRS, PRODUCTS)
        exponents = {TT: 2 * E_T, RT: E_R + E_T, RR: 2 * E_R}

        if self.RE is None:
            self.RE = dict(exponents)
            updated = q >> 9
        else:
            updated = np.empty_like(self.array)
            for name in (TT, RT, RR):
                rise = max(0, exponents[name] - self.RE[name])
                self.RE[name] += rise
                align = min(9 + self.RE[name] - exponents[name], 63)
                columns = [i for i, c in enumerate(SUM_CLASS) if c == name]
                old = self.array[:, columns] >> min(rise, 63)
                updated[:, columns] = old + (q[:, columns] >> align)

        # 32-bit two's complement storage
        updated = updated & 0xFFFFFFFF
        self.array = np.where(updated >= 1 << 31, updated - (1 << 32), updated)
        self.frames += 1

    @property
    def total_power(self):
        """Transmit power q0 + q1 summed over pairs 1 to 255 (39 bits)."""
        return int(sum(int(self.array[p, 0]) + int(self.array[p, 1]) for p in range(1, PAIRS)))


def power_floor(total_power, band):
    """Transmit power below which a pair is out of band: the mean over the 256
    pairs shifted right by BAND, or 0 while BAND is 0."""
    return total_power >> (8 + band) if band else 0


# Solver

CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5)
                 for i in range(14)]


def cordic(x, y):
    """Phase (1/4096 turn) and magnitude of the vector (x, y)."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768
    for i in range(14):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += CORDIC_ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= CORDIC_ANGLES[i]
    return ((angle + 8) >> 4) % 4096, x


def _mantissas(values, width=15):
    shift = max(0, max(nbits(v) for v in values) - width)
    return [v >> shift for v in values], shift


def _run_exponents(RE):
    if isinstance(RE, dict):
        return RE[TT], RE[RT], RE[RR]
    return tuple(RE)


def _cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _conj(a):
    return (a[0], -a[1])


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def _scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def _times_j(a):
    return (-a[1], a[0])


def solve_pair(sums14, RE, p, floor=0):
    """Phase word of pair p from its fourteen sums and the run exponents.

    RE is a dict (TT, RT, RR) or a tuple (RE_TT, RE_RT, RE_RR). Pair 0 is
    never valid, so p must be given. A pair whose transmit power q0 + q1 lies
    below floor is out of band and not valid (see power_floor).
    """
    sums = [wrap32(v) for v in sums14]
    in_band = sums[0] + sums[1] >= floor
    re_tt, re_rt, re_rr = _run_exponents(RE)

    (a, b, cr, ci), z_tt = _mantissas(sums[0:4])
    rt, z_rt = _mantissas(sums[4:12])
    (y1, y2), z_rr = _mantissas(sums[12:14])

    det = a * b - cr * cr - ci * ci
    trace = a + b
    valid = p != 0 and det * 256 > trace * trace and y1 + y2 > 0 and in_band

    c = (cr, ci)
    s11 = (rt[0], rt[1])
    s12 = (rt[2], rt[3])
    s21 = (rt[4], rt[5])
    s22 = (rt[6], rt[7])

    # adjugate products
    k11 = _sub(_scale(s11, b), _cmul(s12, _conj(c)))
    k12 = _sub(_scale(s12, a), _cmul(s11, c))
    k21 = _sub(_scale(s21, b), _cmul(s22, _conj(c)))
    k22 = _sub(_scale(s22, a), _cmul(s21, c))

    # path responses, scaled by 2 det
    g0 = (k11[0] + k12[0] + k21[0] + k22[0], k11[1] + k12[1] + k21[1] + k22[1])
    g1 = _times_j((k11[0] - k12[0] + k21[0] - k22[0], k11[1] - k12[1] + k21[1] - k22[1]))
    g2 = _times_j((k21[0] + k22[0] - k11[0] - k12[0], k21[1] + k22[1] - k11[1] - k12[1]))
    g3 = (k11[0] - k12[0] - k21[0] + k22[0], k11[1] - k12[1] - k21[1] + k22[1])
    paths = [g0, g1, g2, g3]

    # shared normalization, then CORDIC
    parts = [part for g in paths for part in g]
    z = max(0, max(nbits(v) for v in parts) - 20)
    phases = []
    magnitudes = []
    for g in paths:
        phase, magnitude = cordic(g[0] >> z, g[1] >> z)
        phases.append(phase)
        magnitudes.append(magnitude)

    power = sum(m * m for m in magnitudes)
    rho = [share(m * m, power) for m in magnitudes]

    # coherence
    num = 0
    for k, s in ((k11, s11), (k12, s12), (k21, s21), (k22, s22)):
        num += k[0] * s[0] + k[1] * s[1]
    den = det * (y1 + y2)
    x = 2 * (re_rt + z_rt) - (re_tt + z_tt) - (re_rr + z_rr)
    if x >= 0:
        den >>= min(x, 127)
    else:
        num >>= min(-x, 127)
    gamma = share(num, den)

    weights = [(gamma * r) >> 12 if valid else 0 for r in rho]
    word = 0
    for i in range(4):
        word |= (phases[i] | (weights[i] << 12)) << (16 * i)

    details = {
        "valid": valid,
        "in_band": in_band,
        "phi": phases,
        "w": weights,
        "gamma": gamma,
        "rho": rho,
        "mag": magnitudes,
        "det": det,
        "trace": trace,
        "z": {TT: z_tt, RT: z_rt, RR: z_rr, "paths": z},
        "num": num,
        "den": den,
        "x": x,
    }
    return word, details


def solve_all(sums, RE, floor=0):
    return [solve_pair(sums[p], RE, p, floor)[0] for p in range(PAIRS)]


# Fit

def _path_fields(phase_words, path):
    phases = [(int(word) >> (16 * path)) & 0xFFF for word in phase_words]
    weights = [(int(word) >> (16 * path + 12)) & 0xF for word in phase_words]
    return phases, weights


def _unwrapped(phases, weights):
    last_raw = None
    last_unwrapped = None
    for p in range(1, PAIRS):
        weight = weights[p]
        if weight == 0:
            continue
        phase = phases[p]
        if last_raw is None:
            unwrapped = phase
        else:
            unwrapped = last_unwrapped + ((phase - last_raw + 2048) % 4096) - 2048
        last_raw = phase
        last_unwrapped = unwrapped
        yield p, weight, unwrapped


def fit(phase_words):
    """Path and lane delays from the 256 phase words."""
    if len(phase_words) != PAIRS:
        raise ValueError("fit needs 256 phase words")

    paths = []
    for path in range(4):
        phases, weights = _path_fields(phase_words, path)
        s0 = s1 = s2 = sf = spf = 0
        for p, w, u in _unwrapped(phases, weights):
            s0 += w
            s1 += w * p
            s2 += w * p * p
            sf += w * u
            spf += w * p * u
        paths.append({"phases": phases, "weights": weights,
                      "S0": s0, "S1": s1, "S2": s2, "Sf": sf, "Spf": spf})

    s0_max = max(path["S0"] for path in paths)
    for path in paths:
        d = path["S0"] * path["S2"] - path["S1"] ** 2
        n = path["S0"] * path["Spf"] - path["S1"] * path["Sf"]
        a = path["S2"] * path["Sf"] - path["S1"] * path["Spf"]
        path.update(D=d, N=n, A=a)
        path["valid"] = d > 0 and 16 * path["S0"] >= s0_max
        if path["valid"]:
            path["slope"] = rdiv(256 * n, d)
            path["icpt"] = rdiv(256 * a, d)
            path["tau"] = sat16(-rdiv(path["slope"], 8))
        else:
            path["slope"] = path["icpt"] = path["tau"] = 0

    # residual pass
    residual_sum = 0
    total_weight = 0
    for path in paths:
        if not path["valid"]:
            continue
        total_weight += path["S0"]
        for p, w, u in _unwrapped(path["phases"], path["weights"]):
            error = (256 * u - path["icpt"] - path["slope"] * p) >> 8
            residual_sum = min(residual_sum + w * error * error, (1 << 32) - 1)
    residual = residual_sum // total_weight if total_weight else 0

    valid = [path["valid"] for path in paths]
    tau = [path["tau"] for path in paths]
    no_fit = not (valid[0] and valid[3])
    no_sep = not (valid[1] and valid[2])

    # lane delays
    if no_fit:
        lanes = [0, 0, 0, 0]
    elif no_sep:
        lanes = [0, 0, tau[0], tau[3]]
    else:
        s0, s1, s2, s3 = tau
        skew_t = ((s1 - s0) + (s3 - s2)) >> 1
        skew_r = ((s2 - s0) + (s3 - s1)) >> 1
        sum_r = (s0 + s1 + s2 + s3) >> 1
        tau_ti = -(skew_t >> 1)
        tau_tq = skew_t + tau_ti
        tau_ri = (sum_r - skew_r) >> 1
        tau_rq = sum_r - tau_ri
        lanes = [tau_ti, tau_tq, tau_ri, tau_rq]
    lanes = [sat16(v) for v in lanes]

    return {
        "TI": lanes[0],
        "TQ": lanes[1],
        "RI": lanes[2],
        "RQ": lanes[3],
        "lane_delay": lanes,
        "path_delay": tau,
        "path_valid": valid,
        "paths": sum(1 << i for i in range(4) if valid[i]),
        "residual": residual,
        "no_fit": int(no_fit),
        "no_sep": int(no_sep),
        "slope": [path["slope"] for path in paths],
        "icpt": [path["icpt"] for path in paths],
        "S0": [path["S0"] for path in paths],
    }


def registers(fit_result, dropped=0):
    """Result registers as 32-bit values, in the order of REGISTER_ORDER."""
    values = {
        "TX_I_DELAY": to_u32(fit_result["TI"]),
        "TX_Q_DELAY": to_u32(fit_result["TQ"]),
        "RX_I_DELAY": to_u32(fit_result["RI"]),
        "RX_Q_DELAY": to_u32(fit_result["RQ"]),
        "RESIDUAL": to_u32(fit_result["residual"]),
        "PATHS": fit_result["paths"],
    }
    for n in range(4):
        values[f"PATH_DELAY{n}"] = to_u32(fit_result["path_delay"][n])
    values["STATUS_FLAGS"] = (fit_result["no_fit"] << 2) | (fit_result["no_sep"] << 3)
    values["no_fit"] = fit_result["no_fit"]
    values["no_sep"] = fit_result["no_sep"]
    values["dropped"] = min(dropped, 65535)
    return values


# Runs

class Estimate:
    """One run over a sequence of frame pairs, keeping the intermediate data
    of the first ``keep`` frame pairs for unit tests."""

    def __init__(self, keep=0, band=0):
        self.keep = keep
        self.band = band
        self.accumulator = Accumulator()
        self.frames = []
        self.exponents = []

    def frame_pair(self, tx_prev, tx_new, rx_prev, rx_new):
        spec_t = fft_frame(tx_prev, tx_new)
        spec_r = fft_frame(rx_prev, rx_new)
        products = all_products(spec_t, spec_r)
        self.accumulator.frame(spec_t["E"], spec_r["E"], products)
        self.exponents.append((spec_t["E"], spec_r["E"]))
        if len(self.frames) < self.keep:
            self.frames.append({
                "tx": spec_t,
                "rx": spec_r,
                "products": products,
                "sums": self.accumulator.array.copy(),
            })

    def finish(self):
        sums = self.accumulator.sums
        self.floor = power_floor(self.accumulator.total_power, self.band)
        self.phase_words = solve_all(sums, self.accumulator.RE, self.floor)
        self.fit = fit(self.phase_words)
        return self.fit


def split_beats(beats):
    """Per-cycle tuples (data, valid, frame), accepting bare ints as valid beats."""
    result = []
    for beat in beats:
        if isinstance(beat, (int, np.integer)):
            result.append((int(beat), 1, 0))
        else:
            result.append((int(beat[0]), int(beat[1]), int(beat[2])))
    return result


def run(tx_beats, rx_beats, frames, dropped=None, keep=0, detail=False, band=0):
    """Registers of one run over per-cycle tap beats.

    tx_beats and rx_beats are lists of (data64, valid, frame), one entry per
    cycle, both starting in the same cycle with capture armed. Block pairing,
    lone marks and overlapping starts follow the interface document. Drops
    that depend on the timing of stage 1 (a pair starting during stage 1 or
    with no free slot) cannot be seen in the beats, so the testbench's
    schedule decides them: ``dropped`` lists the block pairs to treat as
    dropped, counted from 0 over every beat that carries both frame marks.
    ``band`` is the BAND field of the FRAMES register (0 to 15).
    """
    if not 3 <= frames <= 256:
        raise ValueError("frame-pair count must be 3 to 256")
    tx_beats = split_beats(tx_beats)
    rx_beats = split_beats(rx_beats)
    forced = set(dropped or ())
    if not 0 <= band <= 15:
        raise ValueError("BAND must be 0 to 15")
    estimate = Estimate(keep, band)
    idle = (0, 0, 0)

    drop_count = 0
    started = 0
    previous = None
    progress = None
    done = 0

    for cycle in range(max(len(tx_beats), len(rx_beats))):
        tx = tx_beats[cycle] if cycle < len(tx_beats) else idle
        rx = rx_beats[cycle] if cycle < len(rx_beats) else idle
        tx_mark = tx[1] and tx[2]
        rx_mark = rx[1] and rx[2]

        if tx_mark and rx_mark:
            index = started
            started += 1
            if progress is not None or index in forced:
                drop_count += 1
                progress = None
                previous = None
                continue
            progress = {"tx": [tx[0]], "rx": [rx[0]]}
        elif tx_mark or rx_mark:
            drop_count += 1
            progress = None
            previous = None
            continue
        elif progress is not None:
            if tx[1] and len(progress["tx"]) < BEATS_PER_BLOCK:
                progress["tx"].append(tx[0])
            if rx[1] and len(progress["rx"]) < BEATS_PER_BLOCK:
                progress["rx"].append(rx[0])

        if progress is not None and len(progress["tx"]) == BEATS_PER_BLOCK \
                and len(progress["rx"]) == BEATS_PER_BLOCK:
            pair = (samples_from_beats(progress["tx"]), samples_from_beats(progress["rx"]))
            progress = None
            if previous is not None:
                estimate.frame_pair(previous[0], pair[0], previous[1], pair[1])
                done += 1
                if done == frames:
                    break
            previous = pair

    if done < frames:
        raise RuntimeError(f"run incomplete: {done} of {frames} frame pairs")
    result = registers(estimate.finish(), drop_count)
    if detail:
        return result, estimate
    return result


def beats_from_blocks(tx_blocks, rx_blocks):
    """Per-cycle beats of block pairs sent back to back with both marks."""
    tx_beats = []
    rx_beats = []
    for tx_block, rx_block in zip(tx_blocks, rx_blocks):
        tx_words = beats_from_samples(tx_block)
        rx_words = beats_from_samples(rx_block)
        for n in range(BEATS_PER_BLOCK):
            tx_beats.append((tx_words[n], 1, int(n == 0)))
            rx_beats.append((rx_words[n], 1, int(n == 0)))
    return tx_beats, rx_beats
