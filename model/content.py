"""Synthetic 4:2:2 10-bit picture content for the checks and test cases."""

import numpy as np


def gradient(height, width, seed):
    """Smooth ramps with a gentle bend, on which Intra_16x16 planes fit well."""
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
    gx, gy = rng.uniform(-3.0, 3.0, 2)
    bend = rng.uniform(-0.004, 0.004)
    base = rng.uniform(300, 700)
    plane = base + gx * xs + gy * ys + bend * (xs - width / 2) ** 2
    return np.clip(np.rint(plane), 0, 1023).astype(np.int64)


def texture(height, width, seed):
    """Oriented stripes, edges and checkers that favour the directional 4x4 and 8x8 modes."""
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
    kind = seed % 4
    if kind == 0:
        angle = rng.uniform(0, np.pi)
        period = rng.uniform(3, 9)
        value = 512 + 300 * np.sin(2 * np.pi * (xs * np.cos(angle) + ys * np.sin(angle)) / period)
    elif kind == 1:
        value = np.where((xs // 4 + ys // 4) % 2 == 0, 200, 800) + 20 * np.sin(xs)
    elif kind == 2:
        slope = rng.uniform(-2, 2)
        value = np.where(ys > slope * (xs - width / 2) + height / 2, 150, 850) + 0 * xs
    else:
        value = 512 + 200 * np.sin(xs / 2.0) * np.cos(ys / 3.0) + 150 * np.sin((xs + 2 * ys) / 5.0)
    value = value + rng.normal(0, 2, value.shape)
    return np.clip(np.rint(value), 0, 1023).astype(np.int64)


def noise(height, width, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1024, (height, width)).astype(np.int64)


def black(height, width, seed):
    return np.zeros((height, width), dtype=np.int64)


def white(height, width, seed):
    return np.full((height, width), 1023, dtype=np.int64)


def bowl(height, width, seed, step=1):
    """A shallow paraboloid with faint noise. Intra_8x8 often wins on it at fine quantizers."""
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
    value = 512 + 0.02 * ((step * xs - 40) ** 2 + (ys - 40) ** 2) + rng.normal(0, 0.7, (height, width))
    return np.clip(np.rint(value), 0, 1023).astype(np.int64)


def ripple(height, width, seed):
    """A fixed 4x4 ripple of +-3 and +-6 with sparse +-1 noise. At the lowest QP each 4x4 block gets
    one level of 25 to 31 among many ones and twos, so the I_PCM bound depends on its suffixLength step."""
    rng = np.random.default_rng(seed)
    tile = 3 * np.outer([1, -1, -1, 1], [2, 1, -1, -2])
    value = 512 + np.tile(tile, (height // 4, width // 4))
    value += rng.integers(-1, 2, (height, width)) * (rng.random((height, width)) < 0.35)
    return value.astype(np.int64)


def compose(width_mbs, height_mbs, kind_of, seed):
    """Planes (Y, Cb, Cr) with content chosen per macroblock; kind_of(mb_x, mb_y) names it."""
    luma = np.zeros((16 * height_mbs, 16 * width_mbs), dtype=np.int64)
    chroma = [np.zeros((16 * height_mbs, 8 * width_mbs), dtype=np.int64) for _ in range(2)]
    backgrounds = [gradient(16 * height_mbs, 16 * width_mbs, seed),
                   gradient(16 * height_mbs, 8 * width_mbs, seed + 1),
                   gradient(16 * height_mbs, 8 * width_mbs, seed + 2)]
    for mb_y in range(height_mbs):
        for mb_x in range(width_mbs):
            kind = kind_of(mb_x, mb_y)
            local = seed * 7919 + mb_y * 1000 + mb_x
            rows = slice(16 * mb_y, 16 * mb_y + 16)
            if kind == 'gradient':
                luma[rows, 16 * mb_x:16 * mb_x + 16] = backgrounds[0][rows, 16 * mb_x:16 * mb_x + 16]
                for c in range(2):
                    chroma[c][rows, 8 * mb_x:8 * mb_x + 8] = backgrounds[1 + c][rows, 8 * mb_x:8 * mb_x + 8]
                continue
            make = {'texture': texture, 'noise': noise, 'extreme': extreme, 'dark_noise': dark_noise,
                    'faint_noise': faint_noise, 'black': black, 'white': white,
                    'ripple': ripple}[kind]
            luma[rows, 16 * mb_x:16 * mb_x + 16] = make(16, 16, local)
            for c in range(2):
                chroma[c][rows, 8 * mb_x:8 * mb_x + 8] = make(16, 8, local + 17 * (c + 1))
    return luma, chroma[0], chroma[1]


def planes_to_mbs(luma, cb, cr, width_mbs, height_mbs, mb_words):
    out = []
    for mb_y in range(height_mbs):
        for mb_x in range(width_mbs):
            rows = slice(16 * mb_y, 16 * mb_y + 16)
            out.append(mb_words(luma[rows, 16 * mb_x:16 * mb_x + 16], cb[rows, 8 * mb_x:8 * mb_x + 8],
                                cr[rows, 8 * mb_x:8 * mb_x + 8]))
    return out


def extreme(height, width, seed):
    """Full-scale edges and impulses that give the largest levels."""
    rng = np.random.default_rng(seed)
    value = np.where(np.arange(width)[None, :] < width // 2, 0, 1023) * np.ones((height, 1), dtype=np.int64)
    value[rng.integers(0, height, 4), rng.integers(0, width, 4)] = rng.choice([0, 1023], 4)
    if seed % 2:
        value = value.T[:height, :width] if height == width else value[::-1]
    return value.astype(np.int64)


def dark_noise(height, width, seed):
    """Noise with its top rows black, so that an I_PCM macroblock needs emulation prevention."""
    value = noise(height, width, seed)
    value[:2, :] = 0
    return value


def faint_noise(height, width, seed):
    """Mid-grey with noise of +-3, which stays just under the I_PCM bound at the lowest QP."""
    rng = np.random.default_rng(seed)
    return 512 + rng.integers(-3, 4, (height, width)).astype(np.int64)
