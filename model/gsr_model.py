# ============================================================================
# gsr_model.py -- bit-exact reference model of Silene-GSR
# ============================================================================

import math

LANES = 16
ENTRIES = 16
WAYS = 4

KIND_HEADER = 0
KIND_GAUSS = 1
KIND_BEGIN = 2
KIND_END = 3
KIND_GROUP = 4

ERR_NOBEGIN = 1 << 0
ERR_NESTED = 1 << 1
ERR_OPEN = 1 << 2
ERR_MISS = 1 << 3
ERR_KIND = 1 << 4
ERR_DLOSS = 1 << 5

T_ONE = 1 << 24
T_MIN = 1678
ALPHA_MAX = 64881
MASK32 = (1 << 32) - 1


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

EXP_TABLE = [round(65536.0 * math.exp(-index / 16.0)) for index in range(257)]
SEED_TABLE = [round(65536.0 / (0.5 + (2 * index + 1) / 512.0)) for index in range(128)]


def recip(one_minus):
    assert 655 <= one_minus <= 65278
    shift = 15 - (one_minus.bit_length() - 1)
    normal = one_minus << shift
    seed = SEED_TABLE[(normal >> 8) & 127]
    product = rne(normal * seed, 16)
    refined = rne(seed * (131072 - product), 16)
    return refined << shift


# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

class Gaussian:
    def __init__(self, data):
        self.mx = signed(field(data, 0, 16), 16)
        self.my = signed(field(data, 16, 16), 16)
        self.ca = signed(field(data, 32, 16), 16)
        self.cb = signed(field(data, 48, 16), 16)
        self.cc = signed(field(data, 64, 16), 16)
        self.op = field(data, 80, 12)
        self.color = [field(data, 92, 12), field(data, 104, 12), field(data, 116, 12)]


def background(data):
    return [field(data, 16, 12), field(data, 32, 12), field(data, 48, 12)]


def pack_gaussian(mx, my, ca, cb, cc, op, color):
    word = mx & 0xFFFF
    word |= (my & 0xFFFF) << 16
    word |= (ca & 0xFFFF) << 32
    word |= (cb & 0xFFFF) << 48
    word |= (cc & 0xFFFF) << 64
    word |= (op & 0xFFF) << 80
    word |= (color[0] & 0xFFF) << 92
    word |= (color[1] & 0xFFF) << 104
    word |= (color[2] & 0xFFF) << 116
    return word


def pack_header(backward, bg):
    word = 1 if backward else 0
    word |= (bg[0] & 0xFFF) << 16
    word |= (bg[1] & 0xFFF) << 32
    word |= (bg[2] & 0xFFF) << 48
    return word


# ----------------------------------------------------------------------------
# Alpha evaluation of one pixel
# ----------------------------------------------------------------------------

class Alpha:
    """Alpha of one Gaussian at one pixel, with the terms that the gradient reuses."""

    def __init__(self, gauss, row, column):
        px = 256 * column + 128
        py = 256 * row + 128
        self.dx = px - gauss.mx
        self.dy = py - gauss.my
        self.skip = True
        self.clamped = False
        self.alpha = 0
        self.g = 0
        self.xx = self.xy = self.yy = 0
        if not (-32767 <= self.dx <= 32767 and -32767 <= self.dy <= 32767):
            return
        self.xx = rne(self.dx * self.dx, 6)
        self.xy = rne(self.dx * self.dy, 6)
        self.yy = rne(self.dy * self.dy, 6)
        quad_sum = gauss.ca * self.xx + 2 * gauss.cb * self.xy + gauss.cc * self.yy
        quad = max(rne(quad_sum, 12), 0)
        if quad >= 32768:
            return
        index = quad >> 7
        fraction = quad & 127
        self.g = EXP_TABLE[index] - rne((EXP_TABLE[index] - EXP_TABLE[index + 1]) * fraction, 7)
        raw = rne(gauss.op * self.g, 12)
        if 255 * raw < 65536:
            return
        self.skip = False
        if raw > ALPHA_MAX:
            self.alpha = ALPHA_MAX
            self.clamped = True
        else:
            self.alpha = raw


# ----------------------------------------------------------------------------
# Per-pixel state and lane operations
# ----------------------------------------------------------------------------

class Pixel:
    def __init__(self):
        self.t = T_ONE
        self.c = [0, 0, 0]
        self.last = 0
        self.open = True
        self.tg = 0
        self.cg = [0, 0, 0]
        self.b = [0, 0, 0]
        self.dl = [0, 0, 0]


def forward_init(pixel):
    pixel.t = T_ONE
    pixel.c = [0, 0, 0]
    pixel.last = 0
    pixel.open = True
    pixel.tg = 0
    pixel.cg = [0, 0, 0]


def forward_gauss(pixel, gauss, row, column, index, in_group):
    term = Alpha(gauss, row, column)
    if term.skip or not pixel.open:
        return
    weight = rne(term.alpha * pixel.t, 16)
    remaining = pixel.t - weight
    if remaining < T_MIN:
        pixel.open = False
        return
    pixel.t = remaining
    for channel in range(3):
        added = rne(weight * gauss.color[channel], 12)
        pixel.c[channel] += added
        if in_group:
            pixel.cg[channel] += added
    pixel.last = index + 1


def forward_begin(pixel):
    pixel.tg = pixel.t
    pixel.cg = [0, 0, 0]


def cache_word(pixel):
    word = pixel.tg & 0x1FFFFFF
    for channel in range(3):
        word |= (rne(pixel.cg[channel], 12) & 0x1FFF) << (25 + 13 * channel)
    return word


def color_word(pixel, bg):
    word = 0
    for channel in range(3):
        total = pixel.c[channel] + rne(pixel.t * bg[channel], 12)
        word |= min(rne(total, 8), 65535) << (16 * channel)
    word |= min(rne(pixel.t, 8), 65535) << 48
    return word


def backward_init(pixel, bg):
    pixel.b = [rne(pixel.t * bg[channel], 12) for channel in range(3)]


def backward_gauss(pixel, gauss, row, column, index):
    """Returns the nine gradients of one pixel, s16.16."""
    zero = [0] * 9
    if index >= pixel.last:
        return zero
    term = Alpha(gauss, row, column)
    if term.skip:
        return zero
    reciprocal = recip(65536 - term.alpha)
    gain = rne(term.alpha * reciprocal, 16)
    t_ahead = min(rne(pixel.t * reciprocal, 16), T_ONE)
    weight = min(rne(pixel.t * gain, 16), T_ONE)
    grad = [0] * 9
    alpha_sum = 0
    for channel in range(3):
        grad[channel] = rne(weight * pixel.dl[channel], 20)
        behind = rne(rne(pixel.b[channel], 8) * reciprocal, 16)
        own = rne(t_ahead * gauss.color[channel], 20)
        alpha_sum += rne((own - behind) * pixel.dl[channel], 12)
    d_alpha = 0 if term.clamped else sat(alpha_sum, 24)
    grad[3] = rne(d_alpha * term.g, 16)
    d_g = rne(d_alpha * gauss.op, 12)
    d_q = -rne(d_g * term.g, 17)
    grad[4] = sat(rne(d_q * term.xx, 10), 32)
    grad[5] = sat(rne(d_q * term.xy, 9), 32)
    grad[6] = sat(rne(d_q * term.yy, 10), 32)
    slope_x = rne(gauss.ca * term.dx + gauss.cb * term.dy, 12)
    slope_y = rne(gauss.cb * term.dx + gauss.cc * term.dy, 12)
    grad[7] = sat(-rne(d_q * slope_x, 7), 32)
    grad[8] = sat(-rne(d_q * slope_y, 7), 32)
    pixel.t = t_ahead
    for channel in range(3):
        pixel.b[channel] += rne(weight * gauss.color[channel], 12)
    return grad


def backward_group(pixel, word, index):
    if index >= pixel.last:
        return
    pixel.t = min(word & 0x1FFFFFF, T_ONE)
    for channel in range(3):
        pixel.b[channel] += ((word >> (25 + 13 * channel)) & 0x1FFF) << 12


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """Silene-GSR at the stream ports. feed() takes one Gaussian-stream record."""

    def __init__(self, pixels):
        self.pixels = pixels
        self.state = [[Pixel() for _ in range(pixels)] for _ in range(LANES)]
        self.sram = {}
        self.colors = []
        self.grads = []
        self.error = 0
        self.items_forward = 0
        self.passes_forward = 0
        self.passes_backward = 0
        self.overflows = 0
        self.pass_active = False
        self.backward = False
        self.bg = [0, 0, 0]
        self.clear_tags()
        self.group_open = False
        self.group_cached = False
        self.group_entry = 0
        self.index = 0
        self.tile_error = False
        self.pass_error = False

    def clear_tags(self):
        self.tag_id = [[None] * WAYS for _ in range(4)]
        self.tag_valid = [[False] * WAYS for _ in range(4)]

    def raise_error(self, bit):
        self.error |= bit
        self.pass_error = True
        if not self.backward:
            self.tile_error = True

    def pixels_all(self):
        for row in range(LANES):
            for column in range(self.pixels):
                yield row, column, self.state[row][column]

    # forward records

    def forward_record(self, kind, data):
        if kind == KIND_GAUSS:
            gauss = Gaussian(data)
            for row, column, pixel in self.pixels_all():
                forward_gauss(pixel, gauss, row, column, self.index, self.group_cached)
            if not self.group_cached:
                self.index += 1
        elif kind == KIND_BEGIN:
            if self.group_open:
                self.raise_error(ERR_NESTED)
                return
            group = data & 0xFFFF
            ways = self.tag_id[group & 3]
            self.group_open = True
            self.group_cached = False
            if group in ways or None not in ways:
                self.overflows += 1
                return
            way = ways.index(None)
            ways[way] = group
            self.group_cached = True
            self.group_entry = (group & 3) * WAYS + way
            for _, _, pixel in self.pixels_all():
                forward_begin(pixel)
        elif kind == KIND_END:
            if not self.group_open:
                self.raise_error(ERR_NOBEGIN)
                return
            if self.group_cached:
                for row, column, pixel in self.pixels_all():
                    self.sram[(row, self.group_entry, column)] = cache_word(pixel)
                self.tag_valid[self.group_entry // WAYS][self.group_entry % WAYS] = True
                self.index += 1
            self.group_open = False
            self.group_cached = False
        else:
            self.raise_error(ERR_KIND)

    def forward_end(self):
        if self.group_open:
            self.raise_error(ERR_OPEN)
            if self.group_cached:
                self.index += 1
            self.group_open = False
            self.group_cached = False
        self.items_forward = self.index & 0xFFFF
        self.passes_forward += 1
        for row, column, pixel in self.pixels_all():
            self.colors.append(color_word(pixel, self.bg))

    # backward records

    def backward_record(self, kind, data):
        if kind == KIND_GAUSS:
            gauss = Gaussian(data)
            sums = [0] * 9
            for row, column, pixel in self.pixels_all():
                grad = backward_gauss(pixel, gauss, row, column, self.index)
                sums = [wrap(total + value) for total, value in zip(sums, grad)]
            self.emit_grad(sums)
            self.index = (self.index - 1) & 0xFFFF
        elif kind == KIND_GROUP:
            group = data & 0xFFFF
            ways = self.tag_id[group & 3]
            valid = self.tag_valid[group & 3]
            hit = [way for way in range(WAYS) if ways[way] == group and valid[way]]
            if hit:
                entry = (group & 3) * WAYS + hit[0]
                for row, column, pixel in self.pixels_all():
                    backward_group(pixel, self.sram.get((row, entry, column), 0), self.index)
            else:
                self.raise_error(ERR_MISS)
            self.index = (self.index - 1) & 0xFFFF
        else:
            self.raise_error(ERR_KIND)

    def emit_grad(self, sums):
        words = [value & MASK32 for value in sums]
        beat0 = words[0] | words[1] << 32 | words[2] << 64 | words[3] << 96
        beat1 = words[4] | words[5] << 32 | words[6] << 64 | words[7] << 96
        beat2 = words[8] | (self.index & 0xFFFF) << 32 | (1 if self.pass_error else 0) << 48
        self.grads.append((beat0, beat1, beat2))

    def load_dloss(self, beats):
        count = LANES * self.pixels
        for number in range(count):
            data, last = beats[number]
            if last != (number == count - 1):
                self.error |= ERR_DLOSS
                self.pass_error = True
            pixel = self.state[number // self.pixels][number % self.pixels]
            pixel.dl = [signed(field(data, 16 * channel, 16), 16) for channel in range(3)]

    # stream entry

    def feed(self, kind, data, last, dloss=None):
        """One record of the Gaussian stream. dloss supplies the load phase of a backward header."""
        if not self.pass_active:
            if kind != KIND_HEADER:
                self.error |= ERR_KIND
                return
            self.start_pass(data, dloss)
        elif kind == KIND_HEADER:
            self.raise_error(ERR_KIND)
        elif self.backward:
            self.backward_record(kind, data)
        else:
            self.forward_record(kind, data)
        if last:
            self.end_pass()

    def start_pass(self, data, dloss):
        self.pass_active = True
        self.backward = bool(data & 1)
        self.bg = background(data)
        if self.backward:
            self.pass_error = self.tile_error
            self.load_dloss(dloss)
            self.index = (self.items_forward - 1) & 0xFFFF
            for _, _, pixel in self.pixels_all():
                backward_init(pixel, self.bg)
        else:
            self.clear_tags()
            self.tile_error = False
            self.pass_error = False
            self.index = 0
            self.overflows = 0
            self.group_open = False
            self.group_cached = False
            for _, _, pixel in self.pixels_all():
                forward_init(pixel)

    def end_pass(self):
        if self.backward:
            self.passes_backward += 1
        else:
            self.forward_end()
        self.pass_active = False
        self.backward = False
