#!/usr/bin/env python3
"""Write flow-gradient cases for the row cache's no-stall condition, from the reference model.

Each case is a block in the middle of a 640x480 image with a flow that changes linearly
along the row. The name ends in _stall when the row cache is expected to stall and in
_smooth when it must not stall.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import ofe_model as model  # noqa: E402

# (name, du/dx, dv/dx) in pixels per pixel, 1/32 steps
GRADIENTS = [
    ("dvdx_0p25_smooth", 0.0, 0.25),
    ("dvdx_m0p5_smooth", 0.0, -0.5),
    ("dvdx_0p8125_smooth", 0.0, 0.8125),
    ("dvdx_m0p8125_smooth", 0.0, -0.8125),
    ("dvdx_0p875_stall", 0.0, 0.875),
    ("dvdx_1p0_stall", 0.0, 1.0),
    ("dvdx_m1p0_stall", 0.0, -1.0),
    ("dudx_0p875_smooth", 0.875, 0.0),
    ("dudx_m0p9_smooth", -0.90625, 0.0),
]


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(directory, block):
    warp = model.warp_block(block)
    directory.mkdir(parents=True, exist_ok=True)
    items = [block.block_x, block.block_y, block.shift_u, block.shift_v, block.width,
             block.height, block.alpha, block.epsilon, warp.clamp_count]
    with open(directory / "config.hex", "w") as handle:
        for value in items:
            handle.write(f"{value & 0xFFFFFFFF:08x}\n")
    write_words(directory / "tgt.hex", model.window_words(block.window), 32)
    write_words(directory / "ref.hex", model.reference_words(block.reference), 8)
    write_words(directory / "fin.hex", model.flow_words_of_block(block.flow), 32)
    write_words(directory / "coef.hex", warp.coef_words, 32)
    write_words(directory / "flow.hex", warp.flow_words, 8)


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build/warp/cases"
    rng = random.Random(5)
    for name, dudx, dvdx in GRADIENTS:
        window = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
        reference = [[rng.randrange(256) for _ in range(32)] for _ in range(32)]
        flow = [[(round(32 * dudx * (x - 16)), round(32 * dvdx * (x - 16)) + 3 * y)
                 for x in range(32)] for y in range(32)]
        block = model.WarpInput(256, 192, 0, 2, 640, 480, 300, 10, window, reference, flow)
        write_case(out / name, block)
        print(out / name)


if __name__ == "__main__":
    main()
