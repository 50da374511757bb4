"""Detector chain stimulus"""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from sdm_model.wedge_writer import DEFAULT_SYNC_PATTERN, Wedge, wedge_symbols  # noqa: E402

LEVEL = 32


def equalized(symbols, scale, sigma, correlation, rng):
    """PR4 levels of an NRZ sequence plus first-order autoregressive noise, as 8-bit codes."""
    a = np.asarray(symbols, dtype=float)
    s = np.asarray(scale, dtype=float)
    earlier = np.concatenate(([a[0], a[1]], a[:-2]))
    clean = LEVEL * s * (a - earlier)

    # colour white noise so that y[k] - correlation * y[k-1] whitens it
    white = rng.normal(0.0, sigma, len(a))
    noise = np.zeros(len(a))
    for k in range(len(a)):
        noise[k] = white[k] + (correlation * noise[k - 1] if k else 0.0)
    return np.clip(np.rint(clean + noise), -128, 127).astype(int)


def wedge_stream(track_id, sync_pattern=DEFAULT_SYNC_PATTERN, sigma=8.0, correlation=0.0,
                 offset=0, broken_pair=-1, sync_present=True, seed=1):
    """NRZ bits (1 for +1) and equalized symbols of one wedge from preamble symbol offset on."""
    rng = np.random.default_rng(seed)
    wedge = Wedge(track_id=track_id, sync_pattern=sync_pattern, id_broken_pair=broken_pair,
                  sync_present=sync_present)
    symbols, scale = wedge_symbols(wedge)
    symbols = symbols + [1, 1, -1, -1] * 8
    scale = scale + [scale[-1]] * 32
    codes = equalized(symbols, scale, sigma, correlation, rng)
    bits = [1 if value > 0 else 0 for value in symbols]
    return bits[offset:], [int(c) for c in codes[offset:]]


def lane_valids(count, rng, wrap_rate=0.01, gap_rate=0.0):
    """Per-cycle (valid0, valid1) patterns that carry count symbols."""
    pattern = []
    left = count
    while left > 0:
        draw = rng.random()
        if draw < gap_rate:
            pattern.append((0, 0))
        elif draw < gap_rate + wrap_rate or left == 1:
            pattern.append((0, 1))
            left -= 1
        else:
            pattern.append((1, 1))
            left -= 2
    return pattern
