#!/usr/bin/env python3
"""Fixed-point flow against a floating-point solve of the same linearized system."""

import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

import gen_cases  # noqa: E402
import ofe_model as model  # noqa: E402
import scene as scenes  # noqa: E402

BLOCK = model.BLOCK

VARIANTS = [
    ("in force", model.Formats(8, 1, 15)),
    ("F_DU = 6", model.Formats(6, 1, 15)),
    ("F_DU = 10", model.Formats(10, 1, 15)),
    ("F_B = 0", model.Formats(8, 0, 15)),
    ("F_B = 3", model.Formats(8, 3, 15)),
    ("F_M = 13", model.Formats(8, 1, 13)),
    ("F_M = 17", model.Formats(8, 1, 17)),
    ("rounded", model.Formats(8, 1, 15, rounding=True)),
]


def float_system(block, warp):
    """The linearized system in floating point, from the warp unit's exact gradients.

    The gradients, edge weights and flows are integers of the design and enter unchanged.
    The data weight, products, right-hand sides and inverse are not rounded.
    """
    auu = np.zeros(model.PIXELS)
    auv = np.zeros(model.PIXELS)
    avv = np.zeros(model.PIXELS)
    b_u = np.zeros(model.PIXELS)
    b_v = np.zeros(model.PIXELS)
    weights = np.zeros((model.PIXELS, 4))
    for index, pixel in enumerate(warp.pixels):
        weights[index] = pixel.coef.weights
        if not pixel.inside:
            continue
        ix, iy, it = pixel.ix / 32, pixel.iy / 32, pixel.it / 32
        wd = block.epsilon / np.hypot(it, block.epsilon) if pixel.data else 0.0
        total = weights[index].sum()
        auu[index] = wd * ix * ix + total
        avv[index] = wd * iy * iy + total
        auv[index] = wd * ix * iy
        b_u[index] = -wd * ix * it + pixel.fu / 32
        b_v[index] = -wd * iy * it + pixel.fv / 32
    return auu, auv, avv, b_u, b_v, weights


def neighbours(index):
    y, x = divmod(index, BLOCK)
    for k, (dx, dy) in enumerate(model.EDGES):
        nx, ny = x + dx, y + dy
        if 0 <= nx < BLOCK and 0 <= ny < BLOCK:
            yield k, ny * BLOCK + nx


def exact_solve(system):
    auu, auv, avv, b_u, b_v, weights = system
    active = [index for index in range(model.PIXELS) if auu[index] * avv[index] - auv[index] ** 2 > 0]
    position = {index: 2 * n for n, index in enumerate(active)}
    size = 2 * len(active)
    matrix = np.zeros((size, size))
    rhs = np.zeros(size)
    for index in active:
        row = position[index]
        matrix[row, row] = auu[index]
        matrix[row, row + 1] = matrix[row + 1, row] = auv[index]
        matrix[row + 1, row + 1] = avv[index]
        rhs[row], rhs[row + 1] = b_u[index], b_v[index]
        for k, other in neighbours(index):
            if weights[index, k] and other in position:
                column = position[other]
                matrix[row, column] -= weights[index, k]
                matrix[row + 1, column + 1] -= weights[index, k]
    solution = np.linalg.solve(matrix, rhs) if size else rhs
    du = np.zeros(model.PIXELS)
    dv = np.zeros(model.PIXELS)
    for index in active:
        du[index], dv[index] = solution[position[index]], solution[position[index] + 1]
    return du, dv


def float_sor(system, sweeps, omega):
    auu, auv, avv, b_u, b_v, weights = system
    det = auu * avv - auv * auv
    du = np.zeros(model.PIXELS)
    dv = np.zeros(model.PIXELS)
    links = [list(neighbours(index)) for index in range(model.PIXELS)]
    for _ in range(sweeps):
        for colour in (0, 1):
            for index in range(model.PIXELS):
                y, x = divmod(index, BLOCK)
                if (x + y) & 1 != colour or det[index] <= 0:
                    continue
                bu, bv = b_u[index], b_v[index]
                for k, other in links[index]:
                    bu += weights[index, k] * du[other]
                    bv += weights[index, k] * dv[other]
                tu = (avv[index] * bu - auv[index] * bv) / det[index]
                tv = (auu[index] * bv - auv[index] * bu) / det[index]
                du[index] += omega * (tu - du[index])
                dv[index] += omega * (tv - dv[index])
    return du, dv


def coefficient_sor(coef_words, formats, sweeps, omega):
    """Float SOR on the decoded coefficient words: the tile's algorithm without rounding."""
    coefficients = [model.Coefficients.from_word(word) for word in coef_words]
    du = np.zeros(model.PIXELS)
    dv = np.zeros(model.PIXELS)
    links = [list(neighbours(index)) for index in range(model.PIXELS)]
    b_scale = float(1 << formats.f_b)
    m_scale = float(1 << formats.f_m)
    for _ in range(sweeps):
        for colour in (0, 1):
            for index in range(model.PIXELS):
                y, x = divmod(index, BLOCK)
                if (x + y) & 1 != colour:
                    continue
                coef = coefficients[index]
                bu, bv = coef.b_u / b_scale, coef.b_v / b_scale
                for k, other in links[index]:
                    bu += coef.weights[k] * du[other]
                    bv += coef.weights[k] * dv[other]
                tu = (coef.m_uu * bu + coef.m_uv * bv) / m_scale
                tv = (coef.m_uv * bu + coef.m_vv * bv) / m_scale
                du[index] += omega * (tu - du[index])
                dv[index] += omega * (tv - dv[index])
    return du, dv


def study(scene, layout_options, sweeps, omega, alpha, epsilon):
    layout = gen_cases.default_layout(scene.width, scene.height, **layout_options)
    memory = gen_cases.build_memory(scene, layout, gen_cases.random.Random(1))
    registers = gen_cases.registers_for(scene, layout, sweeps, omega, alpha, epsilon)
    config = model.PassConfig.from_registers(registers)

    reference_blocks = []
    for record in model.pass_blocks(memory, config):
        system = float_system(record.warp_input, record.warp)
        sor = float_sor(system, sweeps, omega / 128)
        exact = exact_solve(system)
        inside = np.array([pixel.inside for pixel in record.warp.pixels])
        flow = np.array([(pixel.u, pixel.v) for pixel in record.warp.pixels], dtype=np.float64)
        reference_blocks.append((record, system, sor, exact, inside, flow))

    results = []
    for name, formats in VARIANTS:
        increment_error = []
        output_error = []
        warp_error = []
        tile_error = []
        tile_bias = []
        refined = np.zeros((scene.height, scene.width, 2), dtype=np.int64)
        saturated = 0
        for record, system, sor, exact, inside, flow in reference_blocks:
            warp = model.warp_block(record.warp_input, formats)
            tile = model.tile_block(warp.coef_words, warp.flow_words, sweeps, omega, formats)
            scale = float(1 << formats.f_du)
            du = np.array(tile.du, dtype=np.float64).ravel() / scale
            dv = np.array(tile.dv, dtype=np.float64).ravel() / scale
            increment_error.append(np.hypot(du - sor[0], dv - sor[1])[inside])
            words = coefficient_sor(warp.coef_words, formats, sweeps, omega / 128)
            warp_error.append(np.hypot(words[0] - sor[0], words[1] - sor[1])[inside])
            tile_error.append(np.hypot(du - words[0], dv - words[1])[inside])
            tile_bias.append(np.concatenate([(du - words[0])[inside], (dv - words[1])[inside]]))
            out = np.array([model.unpack_flow(word) for word in tile.flow_out], dtype=np.float64)
            target_u = flow[:, 0] / 32 + sor[0]
            target_v = flow[:, 1] / 32 + sor[1]
            output_error.append(np.hypot(out[:, 0] / 32 - target_u, out[:, 1] / 32 - target_v)[inside])
            for pixel in warp.pixels:
                coef = pixel.coef
                if pixel.inside and (max(abs(coef.b_u), abs(coef.b_v)) >= 32767
                                     or max(abs(coef.m_uu), abs(coef.m_uv), abs(coef.m_vv)) >= 32767):
                    saturated += 1
            for y in range(min(BLOCK, scene.height - record.block_y)):
                for x in range(min(BLOCK, scene.width - record.block_x)):
                    refined[record.block_y + y, record.block_x + x] = out[y * BLOCK + x]
        increment_error = np.concatenate(increment_error)
        output_error = np.concatenate(output_error)
        results.append((name, float(np.concatenate(warp_error).mean()),
                        float(np.concatenate(tile_error).mean()),
                        float(np.concatenate(tile_bias).mean()),
                        float(increment_error.mean()), float(increment_error.max()),
                        float(output_error.mean()), saturated,
                        scenes.endpoint_error(refined, scene.truth)))

    sor_vs_exact = np.concatenate([np.hypot(sor[0] - exact[0], sor[1] - exact[1])[inside]
                                   for _, _, sor, exact, inside, _ in reference_blocks])
    exact_flow = np.zeros((scene.height, scene.width, 2))
    for record, _, _, exact, _, flow in reference_blocks:
        for y in range(min(BLOCK, scene.height - record.block_y)):
            for x in range(min(BLOCK, scene.width - record.block_x)):
                index = y * BLOCK + x
                exact_flow[record.block_y + y, record.block_x + x] = (
                    32 * (flow[index, 0] / 32 + exact[0][index]),
                    32 * (flow[index, 1] / 32 + exact[1][index]))
    summary = {
        "flow in": scenes.endpoint_error(scene.flow_in, scene.truth),
        "exact solve": scenes.endpoint_error(exact_flow, scene.truth),
        "float SOR against exact, mean": float(sor_vs_exact.mean()),
    }
    return results, summary


SETTINGS = {
    "workload": (gen_cases.workload_scene, {}, 10, 192, 24, 12),
    "workload, alpha 4": (gen_cases.workload_scene, {}, 10, 192, 4, 12),
    "workload, alpha 400": (gen_cases.workload_scene, {}, 10, 192, 400, 12),
    "omega190": (gen_cases.omega_scene, {}, 10, 243, 32, 10),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("setting", nargs="*", default=list(SETTINGS))
    arguments = parser.parse_args()
    for name in arguments.setting:
        make, layout_options, sweeps, omega, alpha, epsilon = SETTINGS[name]
        results, summary = study(make(), layout_options, sweeps, omega, alpha, epsilon)
        print(f"== {name}: sweeps {sweeps}, omega {omega / 128:.3f}, alpha {alpha}, epsilon {epsilon}")
        for key, value in summary.items():
            print(f"   {key}: {value:.4f} px")
        print(f"   {'variant':10} {'warp':>8} {'tile':>8} {'bias':>8} {'incr':>8} "
              f"{'incr max':>9} {'out':>8} {'sat':>5} {'EPE':>8}")
        for variant, warp, tile, bias, mean, largest, out_mean, saturated, epe in results:
            print(f"   {variant:10} {warp:8.4f} {tile:8.4f} {bias:8.4f} {mean:8.4f} "
                  f"{largest:9.4f} {out_mean:8.4f} {saturated:5d} {epe:8.4f}")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
