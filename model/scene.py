# Suppressor test scenes

from dataclasses import dataclass, field

import numpy as np

CHANNELS = 4
CELLS = 512
FULL_SCALE = 32768.0


@dataclass
class Target:
    cell: int
    doppler: float
    angle: float
    amplitude: float


@dataclass
class SceneParams:
    seed: int = 1
    pulses: int = 7
    clutter_dbfs: float = -20.0
    noise_dbfs: float = -60.0
    angles: tuple = (-90.0, 90.0)
    patches: int = 48
    slope: float = 1.0
    spread: float = 0.002
    profile_db: tuple = (0.0, 0.0)
    targets: list = field(default_factory=list)
    silent: tuple = ()


@dataclass
class Scene:
    params: SceneParams
    clutter: np.ndarray
    noise: np.ndarray
    target: np.ndarray
    pulses: list

    def total(self):
        return self.clutter + self.noise + self.target


def spatial_phase(angle):
    # Give the phase step between channels of a half-wavelength array.
    return np.pi * np.sin(np.radians(angle))


def steering(doppler, angle, amplitude=0.5):
    # Give the space-time steering vector as Q1.15 pairs, element 4t + c with tap 0 newest.
    values = []
    for t in range(3):
        for c in range(CHANNELS):
            phase = spatial_phase(angle) * c - 2.0 * np.pi * doppler * t
            values.append(amplitude * np.exp(1j * phase))
    return to_q15(np.array(values))


def to_q15(values):
    pairs = []
    for v in np.ravel(values):
        i = int(np.clip(np.round(v.real * FULL_SCALE), -32768, 32767))
        q = int(np.clip(np.round(v.imag * FULL_SCALE), -32768, 32767))
        pairs.append((i, q))
    return pairs


def generate(params):
    rng = np.random.default_rng(params.seed)
    pulses, patches = params.pulses, params.patches
    time = np.arange(pulses)
    channel = np.arange(CHANNELS)

    # clutter patches along the Doppler ridge
    angles = rng.uniform(params.angles[0], params.angles[1], (CELLS, patches))
    doppler = params.slope * np.sin(np.radians(angles)) / 2.0
    doppler += rng.normal(0.0, params.spread, (CELLS, patches))
    gain = (rng.normal(size=(CELLS, patches)) + 1j * rng.normal(size=(CELLS, patches)))
    gain /= np.sqrt(2.0 * patches)

    # range profile in dB, linear from first to last cell
    profile = np.linspace(params.profile_db[0], params.profile_db[1], CELLS)
    level = 10.0 ** ((params.clutter_dbfs + profile) / 20.0)
    gain *= level[:, None]

    temporal = np.exp(2j * np.pi * doppler[:, :, None] * time[None, None, :])
    spatial = np.exp(1j * spatial_phase(angles)[:, :, None] * channel[None, None, :])
    clutter = np.einsum("rk,rkp,rkc->prc", gain, temporal, spatial)

    # thermal noise
    sigma = 10.0 ** (params.noise_dbfs / 20.0) / np.sqrt(2.0)
    noise = rng.normal(0.0, sigma, clutter.shape) + 1j * rng.normal(0.0, sigma, clutter.shape)

    # moving targets
    target = np.zeros_like(clutter)
    for item in params.targets:
        phase = (2.0 * np.pi * item.doppler * time[:, None]
                 + spatial_phase(item.angle) * channel[None, :])
        target[:, item.cell, :] += item.amplitude * np.exp(1j * phase)

    # clear the silent cells, then quantize to Q1.15 with saturation
    total = clutter + noise + target
    if params.silent:
        total[:, params.silent[0]:params.silent[1], :] = 0.0
    i16 = np.clip(np.round(total.real * FULL_SCALE), -32768, 32767).astype(int)
    q16 = np.clip(np.round(total.imag * FULL_SCALE), -32768, 32767).astype(int)
    pulse_list = []
    for p in range(pulses):
        pulse_list.append([[(int(i16[p, r, c]), int(q16[p, r, c])) for c in range(CHANNELS)]
                           for r in range(CELLS)])
    return Scene(params, clutter, noise, target, pulse_list)


def saturated_fraction(scene):
    values = np.array(scene.pulses).reshape(-1)
    return float(np.mean((values == 32767) | (values == -32768)))
