"""Band-limited test signals."""

import numpy as np


def band_noise(num_samples, seed, level=0.25, occupied=0.6):
    """Complex noise at 30.72 Msps as 16-bit (i, q), flat over the occupied
    fraction of the band, with its RMS at level times full scale."""
    rng = np.random.default_rng(seed)
    spectrum = rng.normal(size=num_samples) + 1j * rng.normal(size=num_samples)
    spectrum[np.abs(np.fft.fftfreq(num_samples)) > occupied / 2] = 0
    wave = np.fft.ifft(spectrum)
    wave *= level * 32768 / np.sqrt(np.mean(np.abs(wave) ** 2))
    i = np.clip(np.rint(wave.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.rint(wave.imag), -32768, 32767).astype(np.int64)
    return i, q
