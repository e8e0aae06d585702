# ===========================================================================
# scene.py  Acoustic scene: bottom echoes and plane waves
# ===========================================================================

import math

import numpy as np

from . import params as P
from . import tables as T

OVERSAMPLE = 16          # envelope grid steps per card sample
NOISE_CHUNK = 4096       # card samples per noise block
SAMPLE_MIN = -(1 << (P.SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (P.SAMPLE_BITS - 1)) - 1

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

ELEMENT_X = (T.COLUMN - (P.GRID - 1) / 2) * P.PITCH
ELEMENT_Y = (T.ROW - (P.GRID - 1) / 2) * P.PITCH


def direction(azimuth_deg, tilt_deg):
    """Unit vector from the array towards a source below it (z is up)."""
    az = math.radians(azimuth_deg)
    tilt = math.radians(tilt_deg)
    return np.array([math.sin(tilt) * math.cos(az), math.sin(tilt) * math.sin(az),
                     -math.cos(tilt)])


def beam_direction(b):
    return direction(P.AZIMUTH_DEG[b], P.TILT_DEG)


def element_advance(unit, sound_speed):
    """Time by which each element receives a wave from unit ahead of the centre, s."""
    return (ELEMENT_X * unit[0] + ELEMENT_Y * unit[1]) / sound_speed


def code_chips(code, code_length, tx_length):
    """+1 or -1 for each transmitted baseband sample (bit 1 is phase pi)."""
    bits = np.array([(code >> (i % code_length)) & 1 for i in range(tx_length)])
    return 1.0 - 2.0 * bits

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------


class Echo:
    """Sum of point scatterers seen from one direction, for one transmission.

    The transmission starts at card sample n_tx. A scatterer at range r0 at
    that instant, receding at v_r, returns s(alpha * (t - 2 r0 / (c - v_r)))
    with alpha = (c - v_r) / (c + v_r), exactly for uniform motion.
    """

    def __init__(self, unit, sound_speed, n_tx, chips, ranges, amplitudes, radial):
        self.unit = unit
        self.sound_speed = sound_speed
        self.n_tx = n_tx
        self.alpha = (sound_speed - radial) / (sound_speed + radial)
        delays = 2 * np.asarray(ranges) / (sound_speed - radial)
        self.delay_samples = delays * P.FS
        self.weights = np.asarray(amplitudes) * np.exp(
            -2j * np.pi * P.F0 * self.alpha * delays)
        self.chips = chips
        chip_samples = P.DECIMATION / self.alpha
        self.first = n_tx + self.delay_samples.min() - 1
        self.last = n_tx + self.delay_samples.max() + chips.size * chip_samples + 1

    def envelope_grid(self, n_lo, n_hi):
        """Complex envelope on a grid of OVERSAMPLE steps per card sample."""
        steps = (n_hi - n_lo) * OVERSAMPLE
        jumps = np.zeros(steps + 1, dtype=complex)
        chip_samples = P.DECIMATION / self.alpha
        levels = np.concatenate([[0.0], self.chips, [0.0]])
        change = np.diff(levels)
        edges = np.arange(self.chips.size + 1) * chip_samples
        where = self.n_tx + self.delay_samples[:, None] + edges[None, :] - n_lo
        index = np.ceil(where * OVERSAMPLE).astype(np.int64)
        value = self.weights[:, None] * change[None, :]
        index = np.clip(index, 0, steps)
        np.add.at(jumps, index.ravel(), value.ravel())
        return np.cumsum(jumps)[:steps]

    def add_to(self, x, n_lo, n_hi):
        lo = max(n_lo, int(math.floor(self.first)) - 16)
        hi = min(n_hi, int(math.ceil(self.last)) + 16)
        if lo >= hi:
            return
        grid_lo = lo - 16
        grid = self.envelope_grid(grid_lo, hi + 16)
        n = np.arange(lo, hi)
        advance = element_advance(self.unit, self.sound_speed) * P.FS
        when = (n - grid_lo)[:, None] + advance[None, :]
        envelope = grid[np.rint(when * OVERSAMPLE).astype(np.int64)]

        # f0 (t - t_tx) in cycles is (n - n_tx) / 4 exactly
        cycles = self.alpha * ((n - self.n_tx)[:, None] + advance[None, :]) / 4.0
        x[lo - n_lo:hi - n_lo] += np.real(envelope * np.exp(2j * np.pi * cycles))


class Tone:
    """Continuous plane wave at the carrier from one direction."""

    def __init__(self, unit, sound_speed, amplitude, phase=0.0):
        self.unit = unit
        self.sound_speed = sound_speed
        self.amplitude = amplitude
        self.phase = phase

    def add_to(self, x, n_lo, n_hi):
        n = np.arange(n_lo, n_hi)
        advance = element_advance(self.unit, self.sound_speed) * P.FS
        cycles = (n[:, None] + advance[None, :]) / 4.0 + self.phase
        x += self.amplitude * np.cos(2 * np.pi * cycles)

# ---------------------------------------------------------------------------
# Scene
# ---------------------------------------------------------------------------


class Scene:
    """Element samples of a scene for a list of transmissions.

    Each transmission is a dict with n_tx (card sample of the ping start),
    code, code_length and tx_length.
    """

    def __init__(self, spec, transmissions):
        self.seed = int(spec.get("seed", 1))
        self.sound_speed = float(spec.get("sound_speed", 1500.0))
        self.noise = float(spec.get("noise", 0.0))
        self.sources = []
        for index, plane in enumerate(spec.get("plane", []) or []):
            self._add_plane(plane, transmissions, index)
        bottom = spec.get("bottom")
        if bottom:
            for p, tx in enumerate(transmissions):
                self._add_bottom(bottom, tx, p)

    def _add_plane(self, plane, transmissions, index):
        unit = direction(float(plane["azimuth"]), float(plane.get("tilt", P.TILT_DEG)))
        amplitude = float(plane["amplitude"])
        signal = plane.get("signal", "tone")
        if signal == "tone":
            self.sources.append(Tone(unit, self.sound_speed, amplitude,
                                     float(plane.get("phase", 0.0))))
        elif signal == "echo":
            delay = float(plane["delay"])
            radial = float(plane.get("radial_velocity", 0.0))
            for tx in transmissions:
                chips = code_chips(tx["code"], tx["code_length"], tx["tx_length"])
                distance = delay * (self.sound_speed - radial) / 2
                self.sources.append(Echo(unit, self.sound_speed, tx["n_tx"], chips,
                                         [distance], [amplitude], radial))
        else:
            raise ValueError("plane wave signal must be tone or echo, not %r" % signal)

    def _add_bottom(self, bottom, tx, p):
        velocity = np.asarray(bottom["velocity"], dtype=float)
        depth = float(bottom["depth"])
        amplitude = float(bottom["amplitude"])
        count = int(bottom.get("scatterers", 64))
        slant = depth / math.cos(math.radians(P.TILT_DEG))
        spread = bottom.get("spread", "auto")
        if spread == "auto":
            spread = footprint_spread(depth)
        spread = float(spread)
        chips = code_chips(tx["code"], tx["code_length"], tx["tx_length"])
        pulse = tx["tx_length"] / P.FBB * self.sound_speed / 2
        overlap = max(1.0, count * min(1.0, pulse / spread)) if spread > 0 else count
        beams = [int(b) for b in bottom.get("beams", range(P.BEAMS))]
        rng = np.random.default_rng([self.seed, 1, p])
        for b in range(P.BEAMS):
            unit = beam_direction(b)
            radial = float(velocity @ unit)
            ranges = slant + spread * (rng.random(count) - 0.5)
            weights = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) \
                * amplitude / math.sqrt(2 * overlap)

            # a footprint left out is still drawn, so the others keep their draws
            if b in beams:
                self.sources.append(Echo(unit, self.sound_speed, tx["n_tx"], chips,
                                         ranges, weights, radial))

    def analog(self, n_lo, n_hi):
        """Noise-free element signals before quantization."""
        x = np.zeros((n_hi - n_lo, P.ELEMENTS))
        for source in self.sources:
            source.add_to(x, n_lo, n_hi)
        return x

    def noise_block(self, chunk):
        rng = np.random.default_rng([self.seed, 2, chunk])
        return rng.standard_normal((NOISE_CHUNK, P.ELEMENTS)) * self.noise

    def samples(self, n_lo, n_hi):
        """14-bit samples, shape (n_hi - n_lo, 128), for card samples n_lo..n_hi-1."""
        x = self.analog(n_lo, n_hi)
        if self.noise > 0:
            for chunk in range(n_lo // NOISE_CHUNK, (n_hi - 1) // NOISE_CHUNK + 1):
                start = chunk * NOISE_CHUNK
                block = self.noise_block(chunk)
                lo = max(n_lo, start)
                hi = min(n_hi, start + NOISE_CHUNK)
                x[lo - n_lo:hi - n_lo] += block[lo - start:hi - start]
        return np.clip(np.floor(x + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def footprint_spread(depth):
    """Slant-range spread of a beam's half-power footprint on a flat bottom, m."""
    aperture = P.GRID * P.PITCH
    wavelength = 1500.0 / P.F0
    half = 0.5 * 0.886 * wavelength / (aperture * math.cos(math.radians(P.TILT_DEG)))
    tilt = math.radians(P.TILT_DEG)
    return depth * (1 / math.cos(tilt + half) - 1 / math.cos(tilt - half))
