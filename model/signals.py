from dataclasses import dataclass

import numpy as np

from greenockite_model import COMB_SPACING, REPETITION, SHIFT_COUNT, Resource

FFT_SIZE = 4096


def zadoff_chu(root, n_zc, length):
    m = np.arange(length) % n_zc
    return np.exp(-1j * np.pi * root * m * (m + 1) / n_zc)


def srs_sequence(entry):
    resource = Resource(0, entry, 1)
    if resource.tones is None or resource.tones < 36:
        raise ValueError("the entry has no Zadoff-Chu base sequence")
    n = np.arange(resource.tones)
    base = zadoff_chu(entry.root, resource.n_zc, resource.tones)
    shift = np.exp(2j * np.pi * entry.cyclic_shift * n / SHIFT_COUNT[entry.comb])
    tones = entry.first_tone + COMB_SPACING[entry.comb] * n
    return tones, base * shift


@dataclass
class Transmitter:
    entry: object
    amplitude: float = 4000.0
    gains: tuple = (1.0, 1.0)
    delays: tuple = (0.0, 0.0)
    symbols: object = None
    constant: complex = None

    def active(self, symbol):
        if self.symbols is not None:
            return symbol in self.symbols
        first = self.entry.first_symbol
        return first <= symbol < first + REPETITION.get(self.entry.repetition, 1)

    def tone_indices(self):
        if self.constant is not None:
            count = 12 * self.entry.m_rb // COMB_SPACING[self.entry.comb]
            return self.entry.first_tone + COMB_SPACING[self.entry.comb] * np.arange(count)
        return srs_sequence(self.entry)[0]

    def contribution(self, branch):
        if self.constant is not None:
            tones = self.tone_indices()
            return tones, np.full(len(tones), self.constant * self.gains[branch], dtype=complex)
        tones, sequence = srs_sequence(self.entry)
        ramp = np.exp(-2j * np.pi * self.delays[branch] * tones / FFT_SIZE)
        return tones, self.amplitude * self.gains[branch] * sequence * ramp


def delay_for_taps(entry, taps):
    resource = Resource(0, entry, 1)
    return taps * FFT_SIZE / (resource.spacing * resource.size)


def quantize(values):
    real = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    imaginary = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return real, imaginary


def pack_tone(real0, imaginary0, real1, imaginary1):
    return ((int(imaginary1) & 0xFFFF) << 48) | ((int(real1) & 0xFFFF) << 32) \
        | ((int(imaginary0) & 0xFFFF) << 16) | (int(real0) & 0xFFFF)


def symbol_tones(transmitters, symbol, tone_indices, noise, rng):
    tone_indices = np.asarray(sorted(set(int(t) for t in tone_indices)), dtype=np.int64)
    grid = np.zeros((2, FFT_SIZE), dtype=complex)
    for transmitter in transmitters:
        if not transmitter.active(symbol):
            continue
        for branch in range(2):
            tones, values = transmitter.contribution(branch)
            grid[branch, tones] += values
    samples = grid[:, tone_indices]
    if noise:
        samples = samples + noise * (rng.standard_normal(samples.shape) + 1j * rng.standard_normal(samples.shape))
    real, imaginary = quantize(samples)
    return [(int(t), pack_tone(real[0, n], imaginary[0, n], real[1, n], imaginary[1, n]))
            for n, t in enumerate(tone_indices)]
