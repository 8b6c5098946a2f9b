#!/usr/bin/env python3
"""Checks of the reference model. Prints 'N passed, N failed' and exits non-zero on a failure.

--fault NAME runs the same checks against a deliberately broken model, to show that they
catch it.
"""

import argparse
import random
import sys
import traceback
from pathlib import Path

import numpy as np

import ofe_model as model
import scene as scenes

BLOCK = model.BLOCK
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# tables

@check
def table_endpoints():
    assert model.RSQRT[0][0] == 65408
    assert model.RSQRT[1][127] == 32800
    assert model.RECIP[0] == 65408
    assert model.RECIP[255] == 32800
    assert model.SMOOTH[0] == 256
    assert model.SMOOTH[63] == 15
    assert len(model.RSQRT[0]) == len(model.RSQRT[1]) == 128
    assert len(model.RECIP) == 256 and len(model.SMOOTH) == 64
    assert max(max(row) for row in model.RSQRT) < 1 << 16
    assert all(a > b for a, b in zip(model.RECIP, model.RECIP[1:]))


@check
def data_weight_limit():
    # At epsilon 139 and It = 0 the table gives 4,101, so the 4,096 limit is reached.
    assert model.data_weight(0, 139) == 4096
    for epsilon in (1, 8, 12, 100, 255):
        for it in range(0, 8192, 37):
            exact = 4096 * epsilon / ((it / 32) ** 2 + epsilon ** 2) ** 0.5
            assert abs(model.data_weight(it, epsilon) - exact) <= 0.004 * exact + 1


# warp: one pixel worked by hand

def hand_block():
    window = [[100] * 64 for _ in range(64)]
    window[22][22], window[22][23] = 100, 132
    window[23][22], window[23][23] = 80, 120
    reference = [[90] * BLOCK for _ in range(BLOCK)]
    reference[7][6] = 90
    reference[7][4] = 70
    reference[6][5] = 130
    reference[8][5] = 91
    flow = [[(40, -8)] * BLOCK for _ in range(BLOCK)]
    flow[7][6] = (48, -8)
    flow[6][5] = (40, 0)
    return model.WarpInput(0, 0, 0, 0, 100, 100, 24, 8, window, reference, flow)


@check
def hand_worked_pixel():
    # Pixel (5, 7) with flow (1.25, -0.25): sample at (712, 728), so x0 = y0 = 22,
    # fx = 8 and fy = 24.
    pixel = model.warp_block(hand_block()).pixels[7 * BLOCK + 5]
    assert (pixel.sx, pixel.sy) == (712, 728)
    assert pixel.data and not pixel.clamped
    # top = 3456, bot = 2880, Iw = 96768
    assert (pixel.ix, pixel.iy, pixel.it) == (1216, -576, 144)
    # s = 86272, n = 16, i = 40, RSQRT[0][40] = 57119, (8 * 57119) >> 7
    assert pixel.wd == 3569
    assert (pixel.axx, pixel.ayy, pixel.axy) == (1258, 282, -596)
    assert (pixel.bxt, pixel.byt) == (148, -71)
    # differences 0, 20, 40, 1 give SMOOTH 256, 113, 73, 256
    assert pixel.coef.weights == (24, 10, 6, 24)
    assert (pixel.fu, pixel.fv) == (192, 48)
    assert (pixel.coef.b_u, pixel.coef.b_v) == (-284, 145)
    assert (pixel.auu, pixel.avv, pixel.auv) == (1322, 346, -596)
    # det = 102196, n = 16, i = 143, RECIP[143] = 41995, k = 17
    assert pixel.det == 102196
    assert (pixel.coef.m_uu, pixel.coef.m_uv, pixel.coef.m_vv) == (110, 190, 423)
    word = ((-284 & 0xFFFF) | (145 << 16) | (110 << 32) | (190 << 48) | (423 << 64)
            | (24 << 80) | (10 << 92) | (6 << 104) | (24 << 116))
    assert pixel.coef.word() == word


@check
def coefficient_word_round_trip():
    rng = random.Random(5)
    for _ in range(200):
        coef = model.Coefficients(*(rng.randrange(-32768, 32768) for _ in range(5)),
                                  tuple(rng.randrange(4096) for _ in range(4)))
        assert model.Coefficients.from_word(coef.word()) == coef


# warp: edges and outside pixels

def textured_block(bx=128, by=64, width=320, height=192, alpha=24, epsilon=12, seed=3):
    rng = np.random.default_rng(seed)
    image = scenes.texture(rng, 400, 300)
    window = [[int(image[r][c]) for c in range(64)] for r in range(64)]
    reference = [[int(image[16 + y][16 + x]) ^ (x * y & 7) for x in range(BLOCK)]
                 for y in range(BLOCK)]
    flow = [[(int(rng.integers(-20, 21)), int(rng.integers(-20, 21))) for _ in range(BLOCK)]
            for _ in range(BLOCK)]
    return model.WarpInput(bx, by, 0, 0, width, height, alpha, epsilon, window, reference, flow)


@check
def edge_weights_symmetric():
    for block in (textured_block(), textured_block(bx=96, by=160, width=115, height=181)):
        pixels = model.warp_block(block).pixels
        open_edges = 0
        for y in range(BLOCK):
            for x in range(BLOCK):
                w_e, w_w, w_n, w_s = pixels[y * BLOCK + x].coef.weights
                if x + 1 < BLOCK:
                    assert w_e == pixels[y * BLOCK + x + 1].coef.weights[1]
                else:
                    assert w_e == 0
                if y + 1 < BLOCK:
                    assert w_s == pixels[(y + 1) * BLOCK + x].coef.weights[2]
                else:
                    assert w_s == 0
                if x == 0:
                    assert w_w == 0
                if y == 0:
                    assert w_n == 0
                open_edges += (w_e > 0) + (w_s > 0)
        assert open_edges > 0


@check
def outside_pixels_stay_zero():
    block = textured_block(bx=96, by=160, width=115, height=181)
    rng = random.Random(9)
    for y in range(BLOCK):
        for x in range(BLOCK):
            if 96 + x >= 115 or 160 + y >= 181:
                block.reference[y][x] = rng.randrange(256)
                block.flow[y][x] = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
    warp = model.warp_block(block)
    tile = model.tile_block(warp.coef_words, warp.flow_words, 15, 243)
    outside = 0
    for y in range(BLOCK):
        for x in range(BLOCK):
            index = y * BLOCK + x
            pixel = warp.pixels[index]
            if pixel.inside:
                assert x < 19 and y < 21
                continue
            outside += 1
            assert warp.coef_words[index] == 0, "outside pixel has a coefficient"
            assert warp.flow_words[index] == 0
            assert tile.du[y][x] == 0 and tile.dv[y][x] == 0
            assert tile.flow_out[index] == 0
    assert outside == 1024 - 19 * 21
    # the inside pixels next to the image edge have no edge towards it
    assert warp.pixels[0 * BLOCK + 18].coef.weights[0] == 0
    assert warp.pixels[20 * BLOCK + 0].coef.weights[3] == 0


@check
def samples_outside_image_carry_no_data():
    block = textured_block(bx=0, by=0)
    block.flow[3][0] = (-1, 0)
    block.flow[0][4] = (0, -5)
    block.flow[9][9] = (0, 0)
    pixels = model.warp_block(block).pixels
    assert pixels[3 * BLOCK].outside_sample and pixels[3 * BLOCK].wd == 0
    assert pixels[4].outside_sample and pixels[4].wd == 0
    assert pixels[9 * BLOCK + 9].data and pixels[9 * BLOCK + 9].wd > 0


@check
def window_clamp():
    block = textured_block()
    block.flow[10][10] = (15 * 32, 0)      # sx = 26*32 + 480 = 1312, inside
    block.flow[10][31] = (14 * 32 + 1, 0)  # sx = 47*32 + 449 = 1953, clamped
    block.flow[0][0] = (0, -14 * 32 - 1)   # sy = 16*32 - 449 = 63, clamped
    warp = model.warp_block(block)
    assert not warp.pixels[10 * BLOCK + 10].clamped
    assert warp.pixels[10 * BLOCK + 31].clamped and warp.pixels[10 * BLOCK + 31].wd == 0
    assert warp.pixels[0].clamped
    assert warp.clamp_count == sum(pixel.clamped for pixel in warp.pixels) >= 2


# pass: reads and clipped writes

def edge_pass_memory():
    width, height = 45, 37
    field = scenes.FlowField(width, height, (300, 200, 0, 0, 0, 0), (-100, 0, 150, 0, 0, 0))
    scene = scenes.make_scene(21, width, height, field)
    img_stride, flow_stride = 64, 192
    layout = dict(REF_BASE=0x1000, TGT_BASE=0x2000, FLOW_IN_BASE=0x3000, FLOW_OUT_BASE=0x6F80)
    rng = random.Random(4)
    memory = bytearray(rng.randbytes(0xA000))
    for y in range(height):
        for x in range(width):
            memory[0x1000 + y * img_stride + x] = int(scene.reference[y, x])
            memory[0x2000 + y * img_stride + x] = int(scene.target[y, x])
            word = model.pack_flow(int(scene.flow_in[y, x, 0]), int(scene.flow_in[y, x, 1]))
            model.write_flow(memory, 0x3000 + y * flow_stride + 4 * x, word)
    registers = dict(layout, IMG_SIZE=width | height << 16, IMG_STRIDE=img_stride,
                     FLOW_STRIDE=flow_stride, SOLVER=10 | 192 << 8 | 24 << 16, ROBUST=12)
    return memory, registers, width, height


@check
def writes_clipped_to_image():
    memory, registers, width, height = edge_pass_memory()
    after, _ = model.run_pass(memory, registers)
    changed = [address for address in range(len(memory)) if memory[address] != after[address]]
    assert changed, "the pass wrote nothing"
    for address in changed:
        offset = address - 0x6F80
        y, column = divmod(offset, 192)
        assert 0 <= y < height and column < 4 * width, f"write outside the image at {address:#x}"

    # every image pixel of the flow-out field holds the tile's result
    config = model.PassConfig.from_registers(registers)
    for record in model.pass_blocks(memory, config):
        for y in range(min(BLOCK, height - record.block_y)):
            for x in range(min(BLOCK, width - record.block_x)):
                address = 0x6F80 + (record.block_y + y) * 192 + 4 * (record.block_x + x)
                word = int.from_bytes(after[address:address + 4], "little")
                assert word == record.tile.flow_out[y * BLOCK + x]


@check
def memory_dict_matches_bytearray():
    memory, registers, _, _ = edge_pass_memory()
    after, clamps = model.run_pass(memory, registers)
    sparse = {address: value for address, value in enumerate(memory)}
    after_sparse, clamps_sparse = model.run_pass(sparse, registers)
    assert clamps == clamps_sparse
    assert all(after_sparse[address] == after[address] for address in range(len(after)))


@check
def clamped_reads_and_centre_shift():
    memory, registers, width, height = edge_pass_memory()
    config = model.PassConfig.from_registers(registers)
    _, block = model.fetch_block(memory, config, 32, 32)
    centre = model.read_flow(memory, 0x3000 + 36 * 192 + 4 * 44)
    assert (block.shift_u, block.shift_v) == ((centre[0] + 16) >> 5, (centre[1] + 16) >> 5)
    ox, oy = 32 - 16 + block.shift_u, 32 - 16 + block.shift_v
    for r in (0, 20, 63):
        for c in (0, 13, 63):
            x = min(max(ox + c, 0), width - 1)
            y = min(max(oy + r, 0), height - 1)
            assert block.window[r][c] == memory[0x2000 + y * 64 + x]


# tile: block SOR converges, separate relaxation does not (design review R2)

def float_system(pixels):
    """Per-pixel A blocks, edge weights and right-hand sides of the linearized system."""
    return [(pixel.auu, pixel.auv, pixel.avv, pixel.coef.weights,
             pixel.coef.b_u / (1 << model.IN_FORCE.f_b),
             pixel.coef.b_v / (1 << model.IN_FORCE.f_b)) for pixel in pixels]


def residual(system, du, dv):
    total = 0.0
    for y in range(BLOCK):
        for x in range(BLOCK):
            auu, auv, avv, weights, b_u, b_v = system[y * BLOCK + x]
            ru = b_u - auu * du[y][x] - auv * dv[y][x]
            rv = b_v - auv * du[y][x] - avv * dv[y][x]
            for (dx, dy), weight in zip(model.EDGES, weights):
                nx, ny = x + dx, y + dy
                if weight and 0 <= nx < BLOCK and 0 <= ny < BLOCK:
                    ru += weight * du[ny][nx]
                    rv += weight * dv[ny][nx]
            total += ru * ru + rv * rv
    return total ** 0.5


def fixed_residuals(warp, system, sweeps, omega):
    scale = 1 << model.IN_FORCE.f_du
    tile = model.tile_block(warp.coef_words, warp.flow_words, sweeps, omega, keep_history=True)
    zero = [[0.0] * BLOCK for _ in range(BLOCK)]
    values = [residual(system, zero, zero)]
    for du, dv in tile.history:
        values.append(residual(system, [[d / scale for d in row] for row in du],
                               [[d / scale for d in row] for row in dv]))
    return values


@check
def block_sor_converges_on_texture():
    # Over 15 sweeps the residual must fall 30 times at omega 1.0 and 1.5, and 4 times at
    # 1.9, where over-relaxation alone limits the rate to about 0.9 a sweep.
    warp = model.warp_block(textured_block())
    system = float_system(warp.pixels)
    for omega, factor in ((128, 30), (192, 30), (243, 4)):
        values = fixed_residuals(warp, system, 15, omega)
        assert values[-1] < values[0] / factor, \
            f"omega {omega / 128}: {values[0]:.0f} -> {values[-1]:.0f}"


def gradient_system(rng):
    """Ix = Iy = 30 grey levels a pixel, wd = 1 and weight 20 on every open edge."""
    coefficients, system = [], []
    for y in range(BLOCK):
        for x in range(BLOCK):
            weights = tuple(20 if 0 <= x + dx < BLOCK and 0 <= y + dy < BLOCK else 0
                            for dx, dy in model.EDGES)
            auu = avv = 900 + sum(weights)
            auv = 900
            _, m_uu, m_uv, m_vv = model.block_inverse(auu, avv, auv, model.IN_FORCE)
            b_u, b_v = rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)
            coefficients.append(model.Coefficients(b_u, b_v, m_uu, m_uv, m_vv, weights).word())
            system.append((auu, auv, avv, weights, b_u / 2, b_v / 2))
    return coefficients, system


def separate_relaxation(system, sweeps, omega):
    """du and dv relaxed from each other's old values, red then black, in floating point."""
    du = np.zeros((BLOCK, BLOCK))
    dv = np.zeros((BLOCK, BLOCK))
    for _ in range(sweeps):
        for colour in (0, 1):
            for y in range(BLOCK):
                for x in range(colour ^ (y & 1), BLOCK, 2):
                    auu, auv, avv, weights, b_u, b_v = system[y * BLOCK + x]
                    bu, bv = b_u, b_v
                    for (dx, dy), weight in zip(model.EDGES, weights):
                        if weight:
                            bu += weight * du[y + dy, x + dx]
                            bv += weight * dv[y + dy, x + dx]
                    old_u, old_v = du[y, x], dv[y, x]
                    du[y, x] = old_u + omega * ((bu - auv * old_v) / auu - old_u)
                    dv[y, x] = old_v + omega * ((bv - auv * old_u) / avv - old_v)
    return du, dv


@check
def separate_relaxation_diverges():
    # On one system, block SOR at omega 1.9 brings the residual down 3 times in 15 sweeps,
    # while separate relaxation grows by more than 2 a sweep (2.64 at an interior pixel).
    coefficients, system = gradient_system(random.Random(8))
    flows = [0] * model.PIXELS
    values = fixed_residuals(model.WarpResult([], coefficients, flows, 0), system, 15, 243)
    assert values[-1] < values[0] / 3, f"block SOR {values[0]:.0f} -> {values[-1]:.0f}"

    start = residual(system, [[0.0] * BLOCK] * BLOCK, [[0.0] * BLOCK] * BLOCK)
    du, dv = separate_relaxation(system, 10, 1.9)
    grown = residual(system, du.tolist(), dv.tolist())
    assert grown > start * 2.0 ** 10, f"separate relaxation {start:.0f} -> {grown:.0f}"
    du, dv = separate_relaxation(system, 10, 1.0)
    settled = residual(system, du.tolist(), dv.tolist())
    assert settled < start, "separate relaxation at omega 1.0 should still converge"


@check
def refined_flow_rounding():
    flows = [model.pack_flow(100, -100)] * model.PIXELS
    coefficients = [0] * model.PIXELS
    tile = model.tile_block(coefficients, flows, 0, 192)
    assert tile.flow_out[0] == model.pack_flow(100, -100)
    assert len(tile.unload) == 256
    assert tile.unload[0] == sum(model.pack_flow(100, -100) << (32 * lane) for lane in range(4))
    # m = 1/128 makes tu = b, so du = 4 (half a flow LSB) rounds up and dv = -5 to -1
    coefficient = model.Coefficients(b_u=4, b_v=-5, m_uu=1 << 8, m_uv=0, m_vv=1 << 8)
    tile = model.tile_block([coefficient.word()] * model.PIXELS, flows, 1, 128)
    assert (tile.du[0][0], tile.dv[0][0]) == (4, -5)
    assert tile.flow_out[0] == model.pack_flow(101, -101)


# generated cases agree with the model

CASES = Path(__file__).resolve().parent.parent / "tests/cases"
REQUIRED = {
    "tile": ("basic", "sweeps0", "edge", "omega190"),
    "warp": ("basic", "flow40", "ramp", "edge"),
    "top": ("workload", "flow40", "ramp", "edges", "grad_low", "grad_high", "small",
            "omega100", "omega150", "omega190"),
}
FILES = {
    "tile": {"coef.hex", "flow.hex", "cfg.hex", "expect.hex", "README.txt"},
    "warp": {"params.hex", "tgt.hex", "ref.hex", "fin.hex", "coef.hex", "flow.hex",
             "clamp.hex", "trace.txt", "README.txt"},
    "top": {"config.hex", "ref.hex", "tgt.hex", "fin.hex", "fout_init.hex", "fout.hex",
            "counts.hex", "README.txt"},
}
HEX_DIGITS = set("0123456789abcdef")
FLOW_OUT_BASE = 0x0004_0000
FLOW_LIMIT = 0x0005_0000
UNWRITTEN = 0xA5


def read_hex(path, digits, lines=None):
    """Words of a $readmemh file of fixed width, with no comments or address lines."""
    text = path.read_text()
    assert text.endswith("\n"), f"{path} does not end in a newline"
    words = []
    for number, line in enumerate(text.split("\n")[:-1], 1):
        assert len(line) == digits and set(line) <= HEX_DIGITS, \
            f"{path}:{number} is not {digits} lower-case hex digits: {line!r}"
        words.append(int(line, 16))
    if lines is not None:
        assert len(words) == lines, f"{path} has {len(words)} lines, not {lines}"
    return words


def window_from_words(words):
    return [[(words[4 * r + c // 16] >> (8 * (c % 16))) & 0xFF for c in range(64)]
            for r in range(64)]


def block_from_words(words, bits):
    mask = (1 << bits) - 1
    return [[(words[8 * y + x // 4] >> (bits * (x % 4))) & mask for x in range(BLOCK)]
            for y in range(BLOCK)]


def case_directories(kind):
    directories = sorted(path for path in (CASES / kind).glob("*") if path.is_dir())
    names = {path.name for path in directories}
    missing = [name for name in REQUIRED[kind] if name not in names]
    assert not missing, f"{kind} cases missing: {missing}"
    for directory in directories:
        files = {path.name for path in directory.iterdir()}
        assert files == FILES[kind], f"{directory}: {sorted(files ^ FILES[kind])}"
        readme = (directory / "README.txt").read_text()
        assert readme.count("\n") == 1 and "model/gen_cases.py" in readme, directory
    return directories


@check
def warp_cases_match_model():
    for directory in case_directories("warp"):
        bx, by, su, sv, width, height, alpha, epsilon = read_hex(directory / "params.hex", 3, 8)
        flow = [[model.unpack_flow(word) for word in row]
                for row in block_from_words(read_hex(directory / "fin.hex", 32, 256), 32)]
        block = model.WarpInput(bx, by, model.signed(su, 12), model.signed(sv, 12), width,
                                height, alpha, epsilon,
                                window_from_words(read_hex(directory / "tgt.hex", 32, 256)),
                                block_from_words(read_hex(directory / "ref.hex", 8, 256), 8),
                                flow)
        warp = model.warp_block(block)
        assert warp.coef_words == read_hex(directory / "coef.hex", 32, 1024), directory.name
        assert warp.flow_words == read_hex(directory / "flow.hex", 8, 1024), directory.name
        assert [warp.clamp_count] == read_hex(directory / "clamp.hex", 8, 1), directory.name


@check
def tile_cases_match_model():
    for directory in case_directories("tile"):
        lines = (directory / "cfg.hex").read_text().split("\n")
        assert len(lines) == 3 and lines[2] == "", f"{directory.name}: cfg.hex is not 2 lines"
        sweeps = read_hex_line(lines[0], 1)
        omega = read_hex_line(lines[1], 2)
        tile = model.tile_block(read_hex(directory / "coef.hex", 32, 1024),
                                read_hex(directory / "flow.hex", 8, 1024), sweeps, omega)
        assert tile.unload == read_hex(directory / "expect.hex", 32, 256), directory.name


def read_hex_line(line, digits):
    assert len(line) == digits and set(line) <= HEX_DIGITS, f"bad cfg.hex line {line!r}"
    return int(line, 16)


def put_words(memory, base, words):
    for index, word in enumerate(words):
        memory[base + 16 * index:base + 16 * index + 16] = word.to_bytes(16, "little")


@check
def top_cases_match_model():
    names = list(model.REGISTER_OFFSETS)
    for directory in case_directories("top"):
        registers = dict(zip(names, read_hex(directory / "config.hex", 8, 9)))
        config = model.PassConfig.from_registers(registers)
        assert (config.ref_base, config.tgt_base, config.flow_in_base, config.flow_out_base) \
            == (0x1_0000, 0x2_0000, 0x3_0000, FLOW_OUT_BASE), directory.name
        width, height = config.width, config.height
        assert config.img_stride == 16 * ((width + 15) // 16) + 16, directory.name
        assert config.flow_stride == 16 * ((width + 3) // 4) + 48, directory.name
        image_bytes = config.img_stride * height
        flow_bytes = config.flow_stride * height
        assert image_bytes <= 0x1_0000 and flow_bytes < 0x1_0000, directory.name
        assert config.flow_out_base + flow_bytes <= FLOW_LIMIT, directory.name

        memory = bytearray(FLOW_LIMIT)
        put_words(memory, config.ref_base, read_hex(directory / "ref.hex", 32, image_bytes // 16))
        put_words(memory, config.tgt_base, read_hex(directory / "tgt.hex", 32, image_bytes // 16))
        put_words(memory, config.flow_in_base,
                  read_hex(directory / "fin.hex", 32, flow_bytes // 16))
        put_words(memory, config.flow_out_base,
                  read_hex(directory / "fout_init.hex", 32, flow_bytes // 16))
        flow_out = bytes(memory[FLOW_OUT_BASE:FLOW_OUT_BASE + flow_bytes])
        assert flow_out == bytes([UNWRITTEN]) * flow_bytes, f"{directory.name}: fout_init.hex"

        after, clamps = model.run_pass(memory, registers)
        expected = bytearray(FLOW_LIMIT)
        put_words(expected, FLOW_OUT_BASE, read_hex(directory / "fout.hex", 32, flow_bytes // 16))
        assert expected[FLOW_OUT_BASE:] == after[FLOW_OUT_BASE:], directory.name
        assert after[:FLOW_OUT_BASE] == memory[:FLOW_OUT_BASE], directory.name
        assert [clamps] == read_hex(directory / "counts.hex", 8, 1), directory.name
        for row in range(height):
            start = FLOW_OUT_BASE + row * config.flow_stride
            padding = expected[start + 4 * width:start + config.flow_stride]
            assert padding == bytes([UNWRITTEN]) * len(padding), directory.name


# deliberate faults

def fault_inverse():
    original = model.block_inverse

    def broken(auu, avv, auv, formats):
        det, m_uu, m_uv, m_vv = original(auu, avv, auv, formats)
        return det, m_uu, -m_uv, m_vv
    model.block_inverse = broken


def fault_clip():
    def broken(memory, config, record):
        for y in range(BLOCK):
            for x in range(BLOCK):
                address = (config.flow_out_base + (record.block_y + y) * config.flow_stride
                           + 4 * (record.block_x + x))
                model.write_flow(memory, address, record.tile.flow_out[y * BLOCK + x])
    model.write_block = broken


def fault_edge():
    model.EDGES = ((1, 0), (-1, 0), (0, 1), (0, -1))


FAULTS = {"inverse": fault_inverse, "clip": fault_clip, "edge": fault_edge}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()
    if arguments.fault:
        FAULTS[arguments.fault]()
        print(f"model broken on purpose: {arguments.fault}")

    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error!r}")
            if arguments.verbose:
                traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
