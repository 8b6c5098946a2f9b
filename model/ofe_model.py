"""Bit-exact reference model of Talkeetna-OFE: warp unit, solver tile and one pass."""

import math
from dataclasses import dataclass, field

F_FLOW = 5
F_WD = 12
F_OMEGA = 7
BLOCK = 32
WINDOW = 64
WINDOW_MARGIN = 16
PIXELS = BLOCK * BLOCK


@dataclass(frozen=True)
class Formats:
    f_du: int = 8
    f_b: int = 1
    f_m: int = 15
    rounding: bool = False   # study only: round instead of floor in the tile's two shifts


IN_FORCE = Formats()


# tables

RSQRT = [[math.isqrt((1 << 40) // ((257 + 2 * i) << p)) for i in range(128)] for p in range(2)]
RECIP = [(1 << 25) // (513 + 2 * i) for i in range(256)]
SMOOTH = [4096 // (16 + 4 * j) for j in range(64)]


# helpers

def sat16(value):
    return min(max(value, -32768), 32767)


def clamp(value, low, high):
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift(value, amount):
    """Arithmetic shift right by amount, or left when amount is negative."""
    return value >> amount if amount >= 0 else value << -amount


def pack_flow(u, v):
    return (u & 0xFFFF) | ((v & 0xFFFF) << 16)


def unpack_flow(word):
    return signed(word, 16), signed(word >> 16, 16)


# neighbour order of the coefficient word: e, w, n, s
EDGES = ((1, 0), (-1, 0), (0, -1), (0, 1))


@dataclass
class Coefficients:
    b_u: int = 0
    b_v: int = 0
    m_uu: int = 0
    m_uv: int = 0
    m_vv: int = 0
    weights: tuple = (0, 0, 0, 0)

    def word(self):
        value = (self.b_u & 0xFFFF) | ((self.b_v & 0xFFFF) << 16)
        value |= (self.m_uu & 0xFFFF) << 32
        value |= (self.m_uv & 0xFFFF) << 48
        value |= (self.m_vv & 0xFFFF) << 64
        for index, weight in enumerate(self.weights):
            value |= (weight & 0xFFF) << (80 + 12 * index)
        return value

    @classmethod
    def from_word(cls, value):
        return cls(
            b_u=signed(value, 16),
            b_v=signed(value >> 16, 16),
            m_uu=signed(value >> 32, 16),
            m_uv=signed(value >> 48, 16),
            m_vv=signed(value >> 64, 16),
            weights=tuple((value >> (80 + 12 * index)) & 0xFFF for index in range(4)),
        )


# warp unit

@dataclass
class WarpInput:
    block_x: int
    block_y: int
    shift_u: int
    shift_v: int
    width: int
    height: int
    alpha: int
    epsilon: int
    window: list      # window[r][c], 64 x 64 target pixels
    reference: list   # reference[y][x], 32 x 32, ignored outside the image
    flow: list        # flow[y][x] = (u, v), 32 x 32, ignored outside the image


@dataclass
class PixelRecord:
    inside: bool = False
    clamped: bool = False
    outside_sample: bool = False
    data: bool = False
    sx: int = 0
    sy: int = 0
    ix: int = 0
    iy: int = 0
    it: int = 0
    wd: int = 0
    axx: int = 0
    ayy: int = 0
    axy: int = 0
    bxt: int = 0
    byt: int = 0
    fu: int = 0
    fv: int = 0
    auu: int = 0
    avv: int = 0
    auv: int = 0
    det: int = 0
    coef: Coefficients = field(default_factory=Coefficients)
    u: int = 0
    v: int = 0


@dataclass
class WarpResult:
    pixels: list       # 1,024 PixelRecord in raster order
    coef_words: list
    flow_words: list
    clamp_count: int


def data_weight(it, epsilon):
    s = it * it + ((epsilon * epsilon) << 10)
    n = s.bit_length() - 1
    p = n & 1
    i = (s >> (n - 7)) & 127
    return min(4096, (epsilon * RSQRT[p][i]) >> ((n - p) // 2 - 1))


def right_hand_side(data_term, flow_term, formats):
    # The data product keeps one fraction bit less than F_B, so F_B = 1 gives -2 * Bxt.
    data_fraction = max(formats.f_b - 1, 0)
    data_part = -(data_term << (formats.f_b - data_fraction))
    return sat16(data_part + shift(flow_term, F_FLOW - formats.f_b))


def block_inverse(auu, avv, auv, formats):
    det = auu * avv - auv * auv
    if det <= 0:
        return det, 0, 0, 0
    n = det.bit_length() - 1
    i = ((det << 8) >> n) & 255
    r = RECIP[i]
    k = 16 + n - formats.f_m
    m_uu = sat16(shift(avv * r, k))
    m_vv = sat16(shift(auu * r, k))
    m_uv = sat16(shift(-auv * r, k))
    return det, m_uu, m_uv, m_vv


def warp_block(block, formats=IN_FORCE):
    width, height = block.width, block.height
    bx, by = block.block_x, block.block_y
    su, sv = block.shift_u, block.shift_v
    if block.epsilon < 1:
        raise ValueError("epsilon must be at least 1")

    inside = [[bx + x < width and by + y < height for x in range(BLOCK)] for y in range(BLOCK)]
    reference = [[block.reference[y][x] if inside[y][x] else 0 for x in range(BLOCK)]
                 for y in range(BLOCK)]
    flow = [[block.flow[y][x] if inside[y][x] else (0, 0) for x in range(BLOCK)]
            for y in range(BLOCK)]
    data_fraction = max(formats.f_b - 1, 0)
    product_shift = 14 - data_fraction

    pixels = []
    clamp_count = 0
    for y in range(BLOCK):
        for x in range(BLOCK):
            record = PixelRecord(inside=inside[y][x])
            u, v = flow[y][x]
            record.u, record.v = u, v

            # sample position and clamps
            sx = ((x + 16) << 5) + u - (su << 5)
            sy = ((y + 16) << 5) + v - (sv << 5)
            record.sx, record.sy = sx, sy
            record.clamped = sx < 64 or sx > 1951 or sy < 64 or sy > 1951
            sxc = clamp(sx, 64, 1951)
            syc = clamp(sy, 64, 1951)
            gx = ((bx + x) << 5) + u
            gy = ((by + y) << 5) + v
            record.outside_sample = (gx < 0 or gx > (width - 1) << 5
                                     or gy < 0 or gy > (height - 1) << 5)
            if record.inside and record.clamped:
                clamp_count += 1

            # bilinear sample and gradients
            x0, fx = sxc >> 5, sxc & 31
            y0, fy = syc >> 5, syc & 31
            t00 = block.window[y0][x0]
            t01 = block.window[y0][x0 + 1]
            t10 = block.window[y0 + 1][x0]
            t11 = block.window[y0 + 1][x0 + 1]
            top = t00 * (32 - fx) + t01 * fx
            bot = t10 * (32 - fx) + t11 * fx
            warped = top * (32 - fy) + bot * fy
            ix = (t01 - t00) * (32 - fy) + (t11 - t10) * fy
            iy = bot - top
            it = (warped >> 5) - (reference[y][x] << 5)
            record.ix, record.iy, record.it = ix, iy, it

            # data term
            record.data = record.inside and not record.clamped and not record.outside_sample
            wd = data_weight(it, block.epsilon) if record.data else 0
            record.wd = wd
            record.axx = (wd * ((ix * ix) >> 8)) >> 14
            record.ayy = (wd * ((iy * iy) >> 8)) >> 14
            record.axy = (wd * ((ix * iy) >> 8)) >> 14
            record.bxt = (wd * ((ix * it) >> 8)) >> product_shift
            record.byt = (wd * ((iy * it) >> 8)) >> product_shift

            # edge weights and smoothness flow term
            weights = []
            fu = fv = 0
            for dx, dy in EDGES:
                nx, ny = x + dx, y + dy
                open_edge = (record.inside and 0 <= nx < BLOCK and 0 <= ny < BLOCK
                             and inside[ny][nx])
                if open_edge:
                    weight = (block.alpha * SMOOTH[abs(reference[y][x] - reference[ny][nx]) >> 2]) >> 8
                    fu += weight * (flow[ny][nx][0] - u)
                    fv += weight * (flow[ny][nx][1] - v)
                else:
                    weight = 0
                weights.append(weight)
            record.fu, record.fv = fu, fv

            # right-hand sides and block inverse
            total = sum(weights)
            record.auu = record.axx + total
            record.avv = record.ayy + total
            record.auv = record.axy
            record.det, m_uu, m_uv, m_vv = block_inverse(record.auu, record.avv, record.auv, formats)
            record.coef = Coefficients(
                b_u=right_hand_side(record.bxt, fu, formats),
                b_v=right_hand_side(record.byt, fv, formats),
                m_uu=m_uu, m_uv=m_uv, m_vv=m_vv,
                weights=tuple(weights),
            )
            pixels.append(record)

    coef_words = [record.coef.word() for record in pixels]
    flow_words = [pack_flow(record.u, record.v) if record.inside else 0 for record in pixels]
    return WarpResult(pixels, coef_words, flow_words, clamp_count)


# solver tile

@dataclass
class TileResult:
    du: list            # du[y][x], F_DU fraction bits
    dv: list
    flow_out: list      # 1,024 flow words in raster order
    unload: list        # 256 beats of 128 bits
    history: list       # (du, dv) copies after every sweep, when asked for


def tile_block(coef_words, flow_words, sweeps, omega, formats=IN_FORCE, keep_history=False):
    coefficients = [Coefficients.from_word(word) for word in coef_words]
    flows = [unpack_flow(word) for word in flow_words]
    f_sh = formats.f_du - formats.f_b
    f_r = formats.f_du - F_FLOW
    du = [[0] * BLOCK for _ in range(BLOCK)]
    dv = [[0] * BLOCK for _ in range(BLOCK)]
    history = []
    round_m = 1 << (formats.f_m - 1) if formats.rounding else 0
    round_omega = 1 << (F_OMEGA - 1) if formats.rounding else 0

    for _ in range(sweeps):
        for colour in (0, 1):
            for y in range(BLOCK):
                for x in range(colour ^ (y & 1), BLOCK, 2):
                    coef = coefficients[y * BLOCK + x]
                    bu = shift(coef.b_u, -f_sh)
                    bv = shift(coef.b_v, -f_sh)
                    for (dx, dy), weight in zip(EDGES, coef.weights):
                        nx, ny = x + dx, y + dy
                        if weight and 0 <= nx < BLOCK and 0 <= ny < BLOCK:
                            bu += weight * du[ny][nx]
                            bv += weight * dv[ny][nx]
                    tu = clamp((coef.m_uu * bu + coef.m_uv * bv + round_m) >> formats.f_m,
                               -131072, 131071)
                    tv = clamp((coef.m_uv * bu + coef.m_vv * bv + round_m) >> formats.f_m,
                               -131072, 131071)
                    old_u, old_v = du[y][x], dv[y][x]
                    du[y][x] = sat16(old_u + ((omega * (tu - old_u) + round_omega) >> F_OMEGA))
                    dv[y][x] = sat16(old_v + ((omega * (tv - old_v) + round_omega) >> F_OMEGA))
        if keep_history:
            history.append(([row[:] for row in du], [row[:] for row in dv]))

    flow_out = []
    for y in range(BLOCK):
        for x in range(BLOCK):
            u, v = flows[y * BLOCK + x]
            u_out = sat16(u + ((du[y][x] + (1 << (f_r - 1))) >> f_r))
            v_out = sat16(v + ((dv[y][x] + (1 << (f_r - 1))) >> f_r))
            flow_out.append(pack_flow(u_out, v_out))

    unload = []
    for index in range(0, PIXELS, 4):
        beat = 0
        for lane in range(4):
            beat |= flow_out[index + lane] << (32 * lane)
        unload.append(beat)
    return TileResult(du, dv, flow_out, unload, history)


# buffer words, as the top's SRAMs hold them

def window_words(window):
    words = []
    for r in range(WINDOW):
        for quarter in range(4):
            word = 0
            for i in range(16):
                word |= (window[r][16 * quarter + i] & 0xFF) << (8 * i)
            words.append(word)
    return words


def reference_words(reference):
    words = []
    for y in range(BLOCK):
        for eighth in range(8):
            word = 0
            for i in range(4):
                word |= (reference[y][4 * eighth + i] & 0xFF) << (8 * i)
            words.append(word)
    return words


def flow_words_of_block(flow):
    words = []
    for y in range(BLOCK):
        for eighth in range(8):
            word = 0
            for i in range(4):
                word |= pack_flow(*flow[y][4 * eighth + i]) << (32 * i)
            words.append(word)
    return words


# one pass at the AXI level

REGISTER_OFFSETS = {
    "IMG_SIZE": 0x14, "REF_BASE": 0x18, "TGT_BASE": 0x1C, "FLOW_IN_BASE": 0x20,
    "FLOW_OUT_BASE": 0x24, "IMG_STRIDE": 0x28, "FLOW_STRIDE": 0x2C, "SOLVER": 0x30,
    "ROBUST": 0x34,
}


@dataclass
class PassConfig:
    width: int
    height: int
    ref_base: int
    tgt_base: int
    flow_in_base: int
    flow_out_base: int
    img_stride: int
    flow_stride: int
    sweeps: int
    omega: int
    alpha: int
    epsilon: int

    @classmethod
    def from_registers(cls, registers):
        size = registers["IMG_SIZE"]
        solver = registers["SOLVER"]
        return cls(
            width=size & 0xFFF,
            height=(size >> 16) & 0xFFF,
            ref_base=registers["REF_BASE"] & 0xFFFFFFF0,
            tgt_base=registers["TGT_BASE"] & 0xFFFFFFF0,
            flow_in_base=registers["FLOW_IN_BASE"] & 0xFFFFFFF0,
            flow_out_base=registers["FLOW_OUT_BASE"] & 0xFFFFFFF0,
            img_stride=registers["IMG_STRIDE"] & 0xFFF0,
            flow_stride=registers["FLOW_STRIDE"] & 0x3FFF0,
            sweeps=solver & 0xF,
            omega=(solver >> 8) & 0xFF,
            alpha=(solver >> 16) & 0xFFF,
            epsilon=registers["ROBUST"] & 0xFF,
        )


def read_byte(memory, address):
    if isinstance(memory, dict):
        return memory.get(address, 0)
    return memory[address]


def read_flow(memory, address):
    word = 0
    for i in range(4):
        word |= read_byte(memory, address + i) << (8 * i)
    return unpack_flow(word)


def write_flow(memory, address, word):
    for i in range(4):
        memory[address + i] = (word >> (8 * i)) & 0xFF


@dataclass
class BlockRecord:
    block_x: int
    block_y: int
    centre_flow: tuple
    warp_input: WarpInput
    warp: WarpResult
    tile: TileResult


def fetch_block(memory, config, bx, by):
    """Read one block's centre flow, target window, reference and flow-in as the top does."""
    width, height = config.width, config.height

    def flow_at(px, py):
        return read_flow(memory, config.flow_in_base + py * config.flow_stride + 4 * px)

    centre = flow_at(min(bx + 16, width - 1), min(by + 16, height - 1))
    su = (centre[0] + 16) >> 5
    sv = (centre[1] + 16) >> 5
    ox = bx - WINDOW_MARGIN + su
    oy = by - WINDOW_MARGIN + sv

    window = []
    for r in range(WINDOW):
        row_address = config.tgt_base + clamp(oy + r, 0, height - 1) * config.img_stride
        window.append([read_byte(memory, row_address + clamp(ox + c, 0, width - 1))
                       for c in range(WINDOW)])

    reference = [[0] * BLOCK for _ in range(BLOCK)]
    flow = [[(0, 0)] * BLOCK for _ in range(BLOCK)]
    for y in range(min(BLOCK, height - by)):
        for x in range(min(BLOCK, width - bx)):
            reference[y][x] = read_byte(memory, config.ref_base + (by + y) * config.img_stride + bx + x)
            flow[y][x] = flow_at(bx + x, by + y)

    return centre, WarpInput(bx, by, su, sv, width, height, config.alpha, config.epsilon,
                             window, reference, flow)


def pass_blocks(memory, config, formats=IN_FORCE):
    """Yield one BlockRecord per block in raster order, reading memory but not writing it."""
    if not (1 <= config.width <= 4095 and 1 <= config.height <= 4095):
        raise ValueError("image size out of range")
    for by in range(0, config.height, BLOCK):
        for bx in range(0, config.width, BLOCK):
            centre, block = fetch_block(memory, config, bx, by)
            warp = warp_block(block, formats)
            tile = tile_block(warp.coef_words, warp.flow_words, config.sweeps, config.omega,
                              formats)
            yield BlockRecord(bx, by, centre, block, warp, tile)


def write_block(memory, config, record):
    for y in range(min(BLOCK, config.height - record.block_y)):
        for x in range(min(BLOCK, config.width - record.block_x)):
            address = (config.flow_out_base + (record.block_y + y) * config.flow_stride
                       + 4 * (record.block_x + x))
            write_flow(memory, address, record.tile.flow_out[y * BLOCK + x])


def run_pass(memory, registers, formats=IN_FORCE):
    """Run one pass over a bytearray or a {byte address: value} dict.

    Returns the memory after the pass (a new object) and the clamp count.
    """
    config = PassConfig.from_registers(registers)
    result = dict(memory) if isinstance(memory, dict) else bytearray(memory)
    clamp_count = 0
    for record in pass_blocks(memory, config, formats):
        clamp_count += record.warp.clamp_count
        write_block(result, config, record)
    return result, clamp_count
