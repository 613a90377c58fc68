"""Tap signals of one line for the reference model and the test cases."""

import numpy as np

BLOCK = 256
GUARD = 1024


def quantize(values):
    """Round to 8-bit I and Q with saturation, as an int64 array (n, 2)."""
    iq = np.stack([values.real, values.imag], axis=1)
    return np.clip(np.floor(iq + 0.5), -128, 127).astype(np.int64)


def delay(lane, samples):
    """Delay a real lane by a fractional number of samples (circular)."""
    if samples == 0:
        return lane.copy()
    spectrum = np.fft.rfft(lane)
    frequency = np.fft.rfftfreq(lane.size)
    factor = np.exp(-2j * np.pi * frequency * samples)

    # The Nyquist bin of a real lane must stay real, so we keep only the
    # cosine part of its delay factor.
    if lane.size % 2 == 0:
        factor[-1] = factor[-1].real
    return np.fft.irfft(spectrum * factor, n=lane.size)


def band_mask(size, low, high, rolloff=0.02):
    """Raised-cosine mask over signed frequencies low..high (cycles per sample)."""
    frequency = np.fft.fftfreq(size)
    mask = np.zeros(size)
    inside = (frequency >= low + rolloff) & (frequency <= high - rolloff)
    mask[inside] = 1.0
    for edge, direction in ((low, 1.0), (high, -1.0)):
        distance = direction * (frequency - edge)
        ramp = (distance > -rolloff) & (distance < rolloff)
        mask[ramp] = np.maximum(mask[ramp], 0.5 - 0.5 * np.cos(np.pi * (distance[ramp] + rolloff) / (2 * rolloff)))
    return mask


def baseband(kind, size, rng, bandwidth=1.0, tone=0.0731, pilot_db=None, rolloff=0.02):
    """Unit-power complex baseband: band-limited 16-QAM, a tone or zero. A
    pilot tone at bin 26 of 512, pilot_db against the 16-QAM, may be added."""
    if kind == "zero":
        return np.zeros(size, dtype=complex)
    if kind == "tone":
        n = np.arange(size)
        return np.exp(2j * np.pi * tone * n)
    levels = np.array([-3.0, -1.0, 1.0, 3.0])
    symbols = levels[rng.integers(0, 4, size)] + 1j * levels[rng.integers(0, 4, size)]
    if bandwidth < 1.0:
        symbols = np.fft.ifft(np.fft.fft(symbols) * band_mask(size, -bandwidth / 2, bandwidth / 2, rolloff))
    symbols = symbols / np.sqrt(np.mean(np.abs(symbols) ** 2))
    if pilot_db is not None:
        symbols = symbols + np.exp(2j * np.pi * 26 / 512 * np.arange(size)) * 10 ** (pilot_db / 20)
    return symbols


def line_taps(blocks, seed, kind="qam", tx_delay=(0.0, 0.0), rx_delay=(0.0, 0.0),
              theta=30.0, level=30.0, snr_db=None, noise_band=None, step_db=0.0,
              rx_gain=1.0, bandwidth=1.0, pilot_db=None, rolloff=0.02):
    """Transmit and receive taps of one line, each an int64 array (256 blocks, 2).

    The transmit tap is the quantized transmit signal as the DSP sends it. The
    line delays its I and Q lanes by tx_delay (samples), rotates I into Q by
    theta (degrees), delays the received lanes by rx_delay, adds noise at
    snr_db against the signal power (only within noise_band, a pair of signed
    frequencies in cycles per sample, when given) and quantizes again. The
    level is the RMS of each tap in LSB, and step_db raises it for the second
    half of the run.
    """
    rng = np.random.default_rng(seed)
    length = blocks * BLOCK
    size = length + 2 * GUARD

    signal = baseband(kind, size, rng, bandwidth, pilot_db=pilot_db, rolloff=rolloff) * level * np.sqrt(2)
    if step_db:
        gain = np.ones(size)
        gain[GUARD + length // 2:] = 10 ** (step_db / 20)
        signal = signal * gain
    tx = quantize(signal)

    # transmit lanes, line rotation, receive lanes
    lane_i = delay(tx[:, 0].astype(float), tx_delay[0])
    lane_q = delay(tx[:, 1].astype(float), tx_delay[1])
    line = (lane_i + 1j * lane_q) * np.exp(1j * np.radians(theta))
    received = delay(line.real, rx_delay[0]) + 1j * delay(line.imag, rx_delay[1])
    received = received * rx_gain

    if snr_db is not None:
        noise = rng.standard_normal(size) + 1j * rng.standard_normal(size)
        if noise_band is not None:
            noise = np.fft.ifft(np.fft.fft(noise) * band_mask(size, *noise_band))
        reference = np.mean(np.abs(signal) ** 2) * rx_gain ** 2
        noise *= np.sqrt(reference / np.mean(np.abs(noise) ** 2)) * 10 ** (-snr_db / 20)
        received = received + noise
    rx = quantize(received)

    cut = slice(GUARD, GUARD + length)
    return tx[cut], rx[cut]


def blocks_of(taps):
    return [taps[n * BLOCK:(n + 1) * BLOCK] for n in range(taps.shape[0] // BLOCK)]
