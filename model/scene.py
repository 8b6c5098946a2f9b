"""Synthetic image pairs with a known flow, in integer arithmetic so that every machine
builds the same bytes."""

from dataclasses import dataclass

import numpy as np

SUB = 256  # positions and flows below are in 1/256 pixel


def blur(field, passes):
    """Binomial [1 2 1] / 4 blur, rounded, with the edge pixels repeated."""
    value = np.asarray(field, dtype=np.int64)
    for _ in range(passes):
        padded = np.pad(value, ((0, 0), (1, 1)), mode="edge")
        value = (padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:] + 2) >> 2
        padded = np.pad(value, ((1, 1), (0, 0)), mode="edge")
        value = (padded[:-2] + 2 * padded[1:-1] + padded[2:] + 2) >> 2
    return value


def stretch(field, low, high):
    lowest, highest = int(field.min()), int(field.max())
    span = max(highest - lowest, 1)
    return (field - lowest) * (high - low) // span + low


def texture(rng, width, height, fine_passes=3, coarse_passes=12):
    fine = blur(rng.integers(0, 4096, size=(height, width)), fine_passes)
    coarse = blur(rng.integers(0, 4096, size=(height, width)), coarse_passes)
    fine = stretch(fine, -1000, 1000)
    coarse = stretch(coarse, -1000, 1000)
    return stretch(3 * fine + 2 * coarse, 16, 239).astype(np.uint8)


@dataclass
class FlowField:
    """Quadratic flow in pixels over normalized coordinates s = X / W and t = Y / H.

    Coefficients are in 1/256 pixel: (constant, s, t, s*t, s*s, t*t).
    """
    width: int
    height: int
    u_terms: tuple
    v_terms: tuple

    def _evaluate(self, terms, a, b):
        big_a = SUB * self.width
        big_b = SUB * self.height
        c0, c1, c2, c3, c4, c5 = terms
        return (c0 + (c1 * a) // big_a + (c2 * b) // big_b + (c3 * a * b) // (big_a * big_b)
                + (c4 * a * a) // (big_a * big_a) + (c5 * b * b) // (big_b * big_b))

    def at(self, a, b):
        """Flow at position (a, b) in 1/256 pixel, returned in 1/256 pixel."""
        a = np.asarray(a, dtype=np.int64)
        b = np.asarray(b, dtype=np.int64)
        return self._evaluate(self.u_terms, a, b), self._evaluate(self.v_terms, a, b)


def bilinear(image, a, b):
    """Sample image at (a, b) in 1/256 pixel, clamped to the image, rounded to u8."""
    height, width = image.shape
    a = np.clip(a, 0, (width - 1) * SUB)
    b = np.clip(b, 0, (height - 1) * SUB)
    x0, fx = a >> 8, a & 255
    y0, fy = b >> 8, b & 255
    x1 = np.minimum(x0 + 1, width - 1)
    y1 = np.minimum(y0 + 1, height - 1)
    pixels = image.astype(np.int64)
    total = (pixels[y0, x0] * (SUB - fx) * (SUB - fy) + pixels[y0, x1] * fx * (SUB - fy)
             + pixels[y1, x0] * (SUB - fx) * fy + pixels[y1, x1] * fx * fy)
    return ((total + (1 << 15)) >> 16).astype(np.uint8)


@dataclass
class Scene:
    width: int
    height: int
    reference: np.ndarray   # u8 [H, W]
    target: np.ndarray      # u8 [H, W]
    truth: np.ndarray       # int [H, W, 2], 1/256 pixel
    flow_in: np.ndarray     # int [H, W, 2], 5 fraction bits


def make_scene(seed, width, height, field, error_pixels=0.5, noise_pixels=0.15,
               iterations=60, fine_passes=3):
    """Reference texture, target warped by the field, true flow and a perturbed flow-in.

    The target obeys T(X) = R(X - f(X)), so the true flow at reference pixel x solves
    u = f(x + u), found here by fixed-point iteration.
    """
    rng = np.random.default_rng(seed)
    reference = texture(rng, width, height, fine_passes=fine_passes)

    ys, xs = np.mgrid[0:height, 0:width].astype(np.int64)
    fu, fv = field.at(xs * SUB, ys * SUB)
    target = bilinear(reference, xs * SUB - fu, ys * SUB - fv)

    u = np.zeros_like(xs)
    v = np.zeros_like(ys)
    for _ in range(iterations):
        u, v = field.at(xs * SUB + u, ys * SUB + v)
    truth = np.stack([u, v], axis=-1)

    smooth = np.stack([blur(rng.integers(0, 4096, size=(height, width)), 10) for _ in range(2)],
                      axis=-1)
    smooth = stretch(smooth, -int(error_pixels * SUB), int(error_pixels * SUB))
    noise_limit = int(noise_pixels * SUB)
    noise = rng.integers(-noise_limit, noise_limit + 1, size=(height, width, 2))
    flow_in = (truth + smooth + noise + 4) >> 3
    return Scene(width, height, reference, target, truth, flow_in.astype(np.int64))


def endpoint_error(flow, truth):
    """Mean endpoint error in pixels of a 5-fraction-bit flow against the truth."""
    difference = flow.astype(np.float64) / 32.0 - truth.astype(np.float64) / SUB
    return float(np.mean(np.hypot(difference[..., 0], difference[..., 1])))
