#!/usr/bin/env python3
# ============================================================================
# gen_cases.py -- testbench stimulus and expected streams from the model
# ============================================================================

import argparse
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gsr_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

# ----------------------------------------------------------------------------
# Program actions, as the bench decodes them
# ----------------------------------------------------------------------------

SEND = 0
CHECK = 1
CLEAR = 2
CORE_RESET = 3
CFG_RESET = 4
MARK_START = 5
MARK_END = 6
SWEEP = 7
BOTH_RESET = 8
POLL = 9
REGISTERS = 10

SWEEP_CORE_READ = 0
SWEEP_CORE_WRITE = 1
SWEEP_CFG_READ = 2
SWEEP_CFG_WRITE = 3

REG_BASIC = 0
REG_SCRATCH = 1
REG_READ_ONLY = 2

CHECK_ERROR = 1
CHECK_ITEMS = 2
CHECK_PASSES = 4
CHECK_OVERFLOW = 8
CHECK_STATUS = 16
CHECK_FIXED = 32
CHECK_ALL = 63

RESET_READ_AFTER = 1

ID_VALUE = 0x47535201

# ----------------------------------------------------------------------------
# Word layouts
# ----------------------------------------------------------------------------
# program  [255:240] colour beats before it   [239:224] gradient beats before it
#          [223:216] segment  [215:212] action  [210:208] kind  [204] last
#          [199:192] check mask  [191:184] status  [183:160] loss beats taken
#          [159:128] aux  [127:0] data
# loss     [95:80] program word that releases it  [79:72] segment  [64] last
#          [63:0] data
# colour   [79:72] segment  [64] last  [63:0] data
# gradient [143:136] segment  [128] last  [127:0] data

PROGRAM_DIGITS = 64
LOSS_DIGITS = 24
COLOR_DIGITS = 20
GRAD_DIGITS = 36


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, pixels, seed):
        self.name = name
        self.pixels = pixels
        self.rng = random.Random(seed * 1000 + pixels)
        self.segment = 0
        self.block = model.Block(pixels)
        self.program = []
        self.loss = []
        self.colors = []
        self.grads = []
        self.items = []
        self.group_id = None
        self.saturations = {}
        self.fixed = False
        self.forward_start = 0

    # -- low-level emission --------------------------------------------------

    def emit(self, action, kind=0, last=False, data=0, aux=0, mask=0, status=0, taken=0):
        word = len(self.colors) << 240
        word |= len(self.grads) << 224
        word |= self.segment << 216
        word |= action << 212
        word |= (kind & 7) << 208
        word |= (1 if last else 0) << 204
        word |= mask << 192
        word |= status << 184
        word |= taken << 160
        word |= (aux & 0xFFFFFFFF) << 128
        word |= data & ((1 << 128) - 1)
        self.program.append(word)
        return len(self.program) - 1

    def send(self, kind, data, last=False, loss=None, release=None):
        block = self.block
        active = block.pass_active
        forward = active and not block.backward
        starts_backward = not active and kind == model.KIND_HEADER and data & 1
        starts_forward = not active and kind == model.KIND_HEADER and not data & 1
        cached = block.group_cached
        open_before = block.group_open
        index_before = block.index
        colors_before = len(block.colors)
        grads_before = len(block.grads)
        if starts_backward and loss is None:
            raise ValueError("a backward header needs its loss beats")
        # the specification sizes T, C and B, so no record may read them wider
        for row, column, pixel in block.pixels_all() if active else ():
            sums = pixel.b if block.backward else pixel.c + pixel.cg
            if not (0 <= pixel.t <= model.T_ONE and all(0 <= value < 1 << 26 for value in sums)):
                raise ValueError("%s: pixel %d,%d is past its state widths" % (self.name, row, column))
        position = self.emit(SEND, kind, last, data)
        block.feed(kind, data, last, loss if starts_backward else None)

        # forward items as the block numbered them
        if starts_forward:
            self.items = []
            self.group_id = None
            self.forward_start = position
        if forward and kind == model.KIND_BEGIN and not open_before and block.group_cached:
            self.group_id = data & 0xFFFF
        if forward and block.index != index_before:
            if kind == model.KIND_GAUSS and not cached:
                self.items.append((model.KIND_GAUSS, data))
            else:
                self.items.append((model.KIND_GROUP, self.group_id))

        if starts_backward:
            gate = self.forward_start if release is None else release
            for beat, (value, beat_last) in enumerate(loss):
                self.loss.append((gate, self.segment, beat_last, value))
        for number, color in enumerate(block.colors[colors_before:]):
            tail = (colors_before + number + 1) % (model.LANES * self.pixels) == 0
            self.colors.append((self.segment, tail, color))
        for record in block.grads[grads_before:]:
            for beat, value in enumerate(record):
                self.grads.append((self.segment, beat == 2, value))
        return position

    def check(self, hold_load=False, fixed=None):
        block = self.block
        taken = len(self.loss) - (model.LANES * self.pixels if hold_load else 0)
        status = 0
        if block.pass_active:
            status = 1 | (2 if block.backward else 0) | (4 if hold_load else 0)
        mask = CHECK_ERROR | CHECK_STATUS if block.pass_active else CHECK_ALL & ~CHECK_FIXED
        if self.fixed if fixed is None else fixed:
            mask |= CHECK_FIXED
        data = block.error & 0xFFFFFFFF
        data |= (block.items_forward & 0xFFFF) << 32
        data |= ((block.passes_forward & 0xFFFF) | (block.passes_backward & 0xFFFF) << 16) << 64
        data |= (block.overflows & 0xFFFF) << 96
        return self.emit(CHECK, data=data, mask=mask, status=status, taken=taken)

    def clear(self, mask):
        self.emit(CLEAR, data=mask)
        self.block.error &= ~mask

    def fresh_block(self):
        self.segment += 1
        self.block = model.Block(self.pixels)
        self.items = []
        self.group_id = None

    def core_reset(self, delay, length, flags=0):
        self.fresh_block()
        self.emit(CORE_RESET, aux=(length << 16) | delay, data=flags)

    def both_reset(self, delay, length, cfg_length):
        self.fresh_block()
        self.emit(BOTH_RESET, aux=(length << 16) | delay, data=cfg_length)

    def cfg_reset(self, delay, length):
        self.emit(CFG_RESET, aux=(length << 16) | delay)

    def sweep(self, kind, count):
        self.emit(SWEEP, aux=(count << 16) | kind)
        if kind in (SWEEP_CORE_READ, SWEEP_CORE_WRITE):
            self.fresh_block()

    # -- records ---------------------------------------------------------------

    def background(self):
        return [self.rng.randrange(4096) for _ in range(3)]

    def header(self, backward, bg=None, last=False, junk=False, loss=None, release=None):
        word = model.pack_header(backward, bg or self.background())
        if junk:
            word |= self.junk_bits(HEADER_USED)
        return self.send(model.KIND_HEADER, word, last, loss, release)

    def gauss(self, splat, last=False):
        return self.send(model.KIND_GAUSS, splat, last)

    def begin(self, group, last=False, junk=False):
        word = group & 0xFFFF
        if junk:
            word |= self.junk_bits(0xFFFF)
        return self.send(model.KIND_BEGIN, word, last)

    def end(self, last=False, junk=False):
        return self.send(model.KIND_END, self.junk_bits(0) if junk else 0, last)

    def group(self, group, last=False):
        return self.send(model.KIND_GROUP, group & 0xFFFF, last)

    def junk_bits(self, used):
        return self.rng.getrandbits(128) & ~used

    def loss_beats(self, scale=2048, junk=True, misplace=None, fixed=False):
        count = model.LANES * self.pixels
        beats = []
        for number in range(count):
            value = 0
            for channel in range(3):
                if fixed:
                    sample = 32767 if number % 3 else -32768
                elif self.rng.random() < 0.08:
                    sample = self.rng.choice([32767, -32768, 0])
                else:
                    sample = int(self.rng.gauss(0, scale))
                    sample = max(-32768, min(32767, sample))
                value |= (sample & 0xFFFF) << (16 * channel)
            if junk:
                value |= self.rng.getrandbits(16) << 48
            beats.append([value, number == count - 1])
        if misplace is not None:
            for number in misplace:
                beats[number][1] = not beats[number][1]
        return [tuple(beat) for beat in beats]

    # -- passes ----------------------------------------------------------------

    def forward(self, records, bg=None, junk=False, marks=None):
        """records: list of (kind, data); tlast goes on the last one."""
        self.header(False, bg, last=not records, junk=junk)
        for number, (kind, data) in enumerate(records):
            if marks and number == marks[0]:
                self.emit(MARK_START)
            self.send(kind, data, number == len(records) - 1)
            if marks and number == marks[1]:
                self.emit(MARK_END)

    def backward_records(self):
        return list(reversed(self.items))

    def backward(self, records=None, bg=None, loss=None, junk=False, loss_scale=2048):
        if records is None:
            records = self.backward_records()
        loss = loss or self.loss_beats(loss_scale)
        self.header(True, bg, last=not records, junk=junk, loss=loss)
        for number, (kind, data) in enumerate(records):
            self.send(kind, data, number == len(records) - 1)

    # -- output ----------------------------------------------------------------

    def files(self):
        def table(words, digits, pack):
            lines = ["// Generated by %s; do not edit." % COMMAND, "%0*x" % (digits, len(words))]
            lines += ["%0*x" % (digits, pack(word)) for word in words]
            return "\n".join(lines) + "\n"

        return {
            "program": table(self.program, PROGRAM_DIGITS, lambda word: word),
            "loss": table(self.loss, LOSS_DIGITS,
                          lambda beat: beat[0] << 80 | beat[1] << 72 | int(beat[2]) << 64 | beat[3]),
            "color": table(self.colors, COLOR_DIGITS,
                           lambda beat: beat[0] << 72 | int(beat[1]) << 64 | beat[2]),
            "grad": table(self.grads, GRAD_DIGITS,
                          lambda beat: beat[0] << 136 | int(beat[1]) << 128 | beat[2]),
        }


HEADER_USED = 1 | 0xFFF << 16 | 0xFFF << 32 | 0xFFF << 48


# ----------------------------------------------------------------------------
# Gaussians
# ----------------------------------------------------------------------------

def conic_of(sigma_x, sigma_y, angle):
    cos_a, sin_a = math.cos(angle), math.sin(angle)
    var_x = (sigma_x * cos_a) ** 2 + (sigma_y * sin_a) ** 2
    var_y = (sigma_x * sin_a) ** 2 + (sigma_y * cos_a) ** 2
    cov = (sigma_x ** 2 - sigma_y ** 2) * cos_a * sin_a
    det = var_x * var_y - cov * cov
    return [max(-32768, min(32767, round(value * 4096))) for value in (var_y / det, -cov / det, var_x / det)]


def splat(x, y, sigma_x, sigma_y, angle, opacity, color):
    ca, cb, cc = conic_of(sigma_x, sigma_y, angle)
    return model.pack_gaussian(round(x * 256), round(y * 256), ca, cb, cc, opacity, color)


def random_splat(case, sigma=(0.6, 5.0), opacity=(200, 4096), margin=3.0):
    rng = case.rng
    return splat(rng.uniform(-margin, case.pixels + margin), rng.uniform(-margin, 16 + margin),
                 rng.uniform(*sigma), rng.uniform(*sigma), rng.uniform(0, math.pi),
                 rng.randrange(*opacity), [rng.randrange(4096) for _ in range(3)])


def clamped_splat(case, column, row, sigma=1.0, color=None):
    rng = case.rng
    return splat(column + 0.5, row + 0.5, sigma, sigma, 0.0, 4095,
                 color or [rng.randrange(4096) for _ in range(3)])


def gauss_records(splats):
    return [(model.KIND_GAUSS, value) for value in splats]


def group_records(group, splats):
    return [(model.KIND_BEGIN, group)] + gauss_records(splats) + [(model.KIND_END, 0)]


def alpha_at(data, row, column):
    return model.Alpha(model.Gaussian(data), row, column)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def case_workload(case):
    plain = [random_splat(case, sigma=(0.5, 3.0), opacity=(100, 1500)) for _ in range(520)]
    records = gauss_records(plain)
    records += group_records(3, [random_splat(case) for _ in range(8)])
    records += gauss_records([random_splat(case, opacity=(100, 1500)) for _ in range(20)])
    records += group_records(6, [random_splat(case) for _ in range(8)])
    records += gauss_records([random_splat(case, opacity=(100, 1500)) for _ in range(30)])
    case.forward(records, marks=(32, 487))

    # items on both sides of 512 reach one pixel, so bit 9 of the index matters
    late = sum(1 for _, _, pixel in case.block.pixels_all() if pixel.last > 530)
    assert late > 10, late
    case.check()
    case.backward()
    case.check()


def case_groups(case):
    pixels = case.pixels
    rng = case.rng

    # dense frozen groups, Gaussians in front of them
    front = [random_splat(case, sigma=(1.0, 4.0), opacity=(300, 2500)) for _ in range(6)]
    dense_one = [clamped_splat(case, rng.randrange(pixels), rng.randrange(16), 1.5) for _ in range(4)]
    dense_one += [clamped_splat(case, 2, 3, 2.0) for _ in range(3)]
    dense_two = [clamped_splat(case, rng.randrange(pixels), rng.randrange(16), 2.5) for _ in range(5)]
    behind = [random_splat(case) for _ in range(5)]
    records = gauss_records(front) + group_records(1, dense_one) + group_records(2, dense_two)
    records += gauss_records(behind)
    case.forward(records)
    case.check()
    case.backward()
    case.check()

    # full set and a fifth group in it
    records = []
    for group in (0x10, 0x14, 0x18, 0x1C, 0x20):
        records += gauss_records([random_splat(case)])
        records += group_records(group, [random_splat(case) for _ in range(rng.randrange(2, 4))])
    records += gauss_records([random_splat(case) for _ in range(2)])
    case.forward(records)
    case.check()
    case.backward()
    case.check()

    # sixteen groups, every way of every set
    records = []
    for group in rng.sample(range(16), 16):
        group |= rng.randrange(64) << 4
        records += group_records(group, [random_splat(case) for _ in range(rng.randrange(1, 3))])
        if rng.random() < 0.5:
            records += gauss_records([random_splat(case)])
    case.forward(records)
    case.check()
    case.backward()
    case.check()

    # one group ID twice in a pass
    records = group_records(7, [random_splat(case) for _ in range(2)])
    records += gauss_records([random_splat(case)])
    records += group_records(7, [random_splat(case) for _ in range(2)])
    records += group_records(11, [random_splat(case) for _ in range(2)])
    records += gauss_records([random_splat(case)])
    case.forward(records)
    case.check()
    case.backward()
    case.check()

    # group end without a begin, cleared before the backward pass
    records = gauss_records([random_splat(case) for _ in range(3)]) + [(model.KIND_END, 0)]
    records += group_records(5, [random_splat(case) for _ in range(2)])
    records += gauss_records([random_splat(case) for _ in range(3)])
    case.forward(records)
    case.check()
    case.clear(model.ERR_NOBEGIN)
    case.check()
    case.backward()
    case.check()
    case.clear(0x3F)

    # begin inside a group
    records = [(model.KIND_BEGIN, 0x21)] + gauss_records([random_splat(case) for _ in range(2)])
    records += [(model.KIND_BEGIN, 0x22)] + gauss_records([random_splat(case) for _ in range(2)])
    records += [(model.KIND_END, 0)] + gauss_records([random_splat(case)]) + [(model.KIND_END, 0)]
    records += gauss_records([random_splat(case) for _ in range(2)])
    case.forward(records)
    case.check()
    case.backward()
    case.check()
    case.clear(0x3F)

    # pass ending inside a group, whose record then misses
    records = gauss_records([random_splat(case) for _ in range(3)])
    records += group_records(9, [random_splat(case) for _ in range(2)])
    records += [(model.KIND_BEGIN, 0x0D)] + gauss_records([random_splat(case) for _ in range(3)])
    case.forward(records)
    case.check()
    case.backward()
    case.check()
    case.clear(model.ERR_OPEN)
    case.check()
    case.clear(0x3F)

    # clean forward pass, backward miss
    records = gauss_records([random_splat(case) for _ in range(3)])
    records += group_records(12, [random_splat(case) for _ in range(3)])
    records += gauss_records([random_splat(case) for _ in range(4)])
    case.forward(records)
    case.check()
    backward = case.backward_records()
    backward.insert(3, (model.KIND_GROUP, 0x99))
    case.backward(backward)
    case.check()
    case.clear(0x3F)

    # records where they are not valid
    case.send(model.KIND_GAUSS, random_splat(case))
    case.send(model.KIND_END, 0, last=True)
    case.check()
    records = gauss_records([random_splat(case) for _ in range(2)])
    records += [(5, rng.getrandbits(128)), (model.KIND_GROUP, 3), (6, 0)]
    records += group_records(4, [random_splat(case)])
    records += [(7, rng.getrandbits(128))] + gauss_records([random_splat(case)])
    case.forward(records)
    case.check()
    case.clear(0x3F)
    case.check()
    case.backward()
    case.check()
    case.clear(0x3F)
    case.forward(gauss_records([random_splat(case) for _ in range(5)]))
    case.check()
    backward = case.backward_records()
    backward.insert(2, (model.KIND_BEGIN, 8))
    backward.insert(3, (model.KIND_END, 0))
    backward.insert(4, (5, 0))
    backward.insert(5, (model.KIND_HEADER, 0))
    case.backward(backward)
    case.check()
    case.clear(0x3F)

    # header inside a forward pass, with tlast
    case.header(False)
    case.gauss(random_splat(case))
    case.header(False, last=True)
    case.check()
    case.clear(0x3F)

    # misplaced loss tlast
    case.forward(gauss_records([random_splat(case) for _ in range(4)]))
    case.check()
    loss = case.loss_beats(misplace=[5, model.LANES * pixels - 1])
    case.backward(loss=loss)
    case.check()
    case.clear(0x3F)

    # empty forward pass
    case.forward([])
    case.check()


def exact_threshold_splats(case, row, column, target):
    """Three Gaussians that leave T of one pixel at target exactly."""
    rng = case.rng
    for _ in range(5000):
        first = splat(column + 0.5 + rng.uniform(-0.4, 0.4), row + 0.5 + rng.uniform(-0.4, 0.4),
                      0.8, 0.8, 0.0, rng.randrange(1000, 4096), [4000, 300, 900])
        second = splat(column + 0.5 + rng.uniform(-0.5, 0.5), row + 0.5 + rng.uniform(-0.5, 0.5),
                       1.2, 1.2, 0.0, rng.randrange(1000, 4096), [200, 3900, 1500])
        pixel = model.Pixel()
        for index, value in enumerate((first, second)):
            model.forward_gauss(pixel, model.Gaussian(value), row, column, index, False)
        before = pixel.t
        if pixel.open and 2000 <= before <= 60000:
            break
    else:
        raise RuntimeError("no pixel state found near the threshold")
    wanted = [alpha for alpha in range(258, model.ALPHA_MAX + 1)
              if before - model.rne(alpha * before, 16) == target]
    for offset in range(0, 256):
        x = column + 0.5 + offset / 256.0
        probe = splat(x, row + 0.5, 1.0, 1.0, 0.0, 4095, [2500, 2500, 100])
        gain = alpha_at(probe, row, column).g
        for alpha in wanted:
            estimate = alpha * 4096 // max(gain, 1)
            for opacity in range(max(estimate - 2, 1), min(estimate + 3, 4096)):
                third = splat(x, row + 0.5, 1.0, 1.0, 0.0, opacity, [2500, 2500, 100])
                term = alpha_at(third, row, column)
                if not term.skip and before - model.rne(term.alpha * before, 16) == target:
                    return [first, second, third]
    raise RuntimeError("no Gaussian found for an exact threshold")


def case_precision(case):
    pixels = case.pixels
    rng = case.rng

    # pixels ending at and just past the threshold, three clamped Gaussians on one pixel
    at_threshold = exact_threshold_splats(case, 10, pixels - 2, model.T_MIN)
    below = exact_threshold_splats(case, 13, 1, model.T_MIN - 1)
    case.header(False)
    for value in at_threshold + below:
        case.gauss(value)
    state = case.block.state
    assert state[10][pixels - 2].t == model.T_MIN and state[10][pixels - 2].open
    assert not state[13][1].open
    for _ in range(3):
        case.gauss(clamped_splat(case, 3, 5, 0.7, [4095, 100, 2000]))
    case.gauss(splat(pixels - 1.5, 10.5, 1.0, 1.0, 0.0, 600, [100, 200, 300]))
    assert not state[10][pixels - 2].open
    for number in range(6):
        case.gauss(random_splat(case, opacity=(200, 1200)), last=number == 5)
    case.check()
    case.backward()
    case.check()

    # pixels left near the threshold, then a long run of faint Gaussians
    heavy = []
    for _ in range(10):
        heavy.append(splat(rng.uniform(0, pixels), rng.uniform(0, 16), 2.5, 2.5, 0.0,
                           rng.randrange(3600, 4000), [rng.randrange(4096) for _ in range(3)]))
    faint = []
    for _ in range(120):
        faint.append(splat(pixels / 2 + rng.uniform(-1.5, 1.5), 8 + rng.uniform(-1.5, 1.5),
                           rng.uniform(8, 14), rng.uniform(8, 14), rng.uniform(0, math.pi),
                           rng.choice([17, 18]), [rng.randrange(4096) for _ in range(3)]))
    case.forward(gauss_records(heavy + faint))
    case.check()
    case.backward()
    case.check()


def case_fields(case):
    pixels = case.pixels
    rng = case.rng
    counting = model.sat
    evaluating = model.backward_gauss
    order = [0]

    def counted(value, bits):
        result = counting(value, bits)
        if result != value:
            term = SATURATING[order[0]] + (" high" if value > 0 else " low")
            case.saturations[term] = case.saturations.get(term, 0) + 1
        order[0] += 1
        return result

    def evaluated(*args):
        order[0] = 0
        return evaluating(*args)

    model.sat = counted
    model.backward_gauss = evaluated
    try:
        for _ in range(2):
            splats = [random_splat(case, sigma=(0.5, 6.0), opacity=(100, 4096)) for _ in range(36)]
            splats += [splat(rng.uniform(0, pixels), rng.uniform(0, 16), 60.0, 60.0, rng.uniform(0, 3),
                             4095, [4095, 4095, 4095]) for _ in range(2)]
            splats += [splat(rng.uniform(0, pixels), rng.uniform(0, 16), 0.3, 9.0, rng.uniform(0, 3),
                             rng.randrange(2000, 4096), [rng.randrange(4096) for _ in range(3)])
                       for _ in range(2)]
            rng.shuffle(splats)
            records = gauss_records(splats[:20])
            records += group_records(rng.randrange(1 << 16) | 0x8000, splats[20:24])
            records += gauss_records(splats[24:])
            case.header(False, junk=True)
            for number, (kind, data) in enumerate(records):
                last = number == len(records) - 1
                if kind == model.KIND_BEGIN:
                    case.begin(data, last, junk=True)
                elif kind == model.KIND_END:
                    case.end(last, junk=True)
                else:
                    case.gauss(data, last)
            case.check()
            case.backward(junk=True, loss_scale=6000)
            case.check()

        # a Gaussian over the whole tile, far off-centre, saturates the conic terms
        wide = model.pack_gaussian(-100 * 256, -100 * 256, 0, 0, 0, 4055, [4095, 4095, 4095])

        # flat Gaussians at the edge of the coordinate range cut the window inside the tile
        edges = [model.pack_gaussian(-32000, 8 * 256, 0, 0, 0, 900, [3000, 100, 500]),
                 model.pack_gaussian(pixels * 128, -32000, 0, 0, 0, 700, [200, 3500, 900])]
        case.forward(gauss_records(edges + [wide] + [random_splat(case) for _ in range(5)]), bg=[0, 0, 0])
        case.check()
        case.backward(loss=case.loss_beats(fixed=True))
        case.check()

        # A backward record that differs from its forward item saturates the alpha
        # gradient. Only one is sent, because a second would carry B past its 26 bits.
        # Its conic is indefinite, so q is 0 over the tile and the mean terms saturate.
        faint = [splat(pixels / 2, 8, 40.0, 40.0, 0.0, 20, [100, 100, 100]) for _ in range(3)]
        case.forward(gauss_records(faint), bg=[4095, 4095, 4095])
        case.check()
        saddle = model.pack_gaussian(-90 * 256, -100 * 256, 32767, 0, -32768, 4055, [4095, 4095, 4095])
        case.backward(gauss_records([saddle]), loss=case.loss_beats(fixed=True))
        case.check()

        # the error flag of the gradient record
        records = gauss_records([random_splat(case) for _ in range(6)])
        records.insert(2, (model.KIND_END, 0))
        case.forward(records)
        case.check()
        case.backward()
        case.check()
    finally:
        model.sat = counting
        model.backward_gauss = evaluating


def case_backpressure(case):
    rng = case.rng
    for number in range(3):
        records = []
        for group in range(4):
            records += gauss_records([random_splat(case) for _ in range(rng.randrange(4, 10))])
            records += group_records(group * 5 + number, [random_splat(case) for _ in range(3)])
        records += gauss_records([random_splat(case) for _ in range(12)])
        case.forward(records)
        case.check()
        case.backward()
        case.check()


def short_pair(case, count=12, group=None):
    records = gauss_records([random_splat(case) for _ in range(count)])
    if group is not None:
        records += group_records(group, [random_splat(case) for _ in range(3)])
        records += gauss_records([random_splat(case) for _ in range(2)])
    case.forward(records)
    case.check()
    case.backward()
    case.check()


def case_resets(case):
    pixels = case.pixels
    rng = case.rng

    # first records right after the initial reset, register traffic beside them
    case.emit(POLL, aux=1)
    records = gauss_records([random_splat(case) for _ in range(40)])
    case.header(False)
    for number, (kind, data) in enumerate(records):
        if number == 10:
            case.cfg_reset(5, 4)
        if number == 30:
            case.cfg_reset(0, 6)
        case.send(kind, data, number == len(records) - 1)
    case.emit(POLL, aux=0)
    case.check()
    case.emit(REGISTERS, aux=REG_SCRATCH, data=0x5EED0001)
    case.emit(POLL, aux=1)
    case.backward()
    case.cfg_reset(20, 4)
    case.emit(POLL, aux=0)
    case.check()

    # core reset in the middle of a forward pass
    case.header(False)
    for number in range(30):
        case.gauss(random_splat(case))
        if number == 20:
            case.core_reset(3, 12, RESET_READ_AFTER)
            case.header(False)
    case.gauss(random_splat(case), last=True)
    case.check()
    case.backward()
    case.check()

    # core reset in the middle of a backward pass
    case.forward(gauss_records([random_splat(case) for _ in range(24)]))
    case.check()
    records = case.backward_records()
    case.header(True, loss=case.loss_beats())
    for number, (kind, data) in enumerate(records[:14]):
        case.send(kind, data)
    case.core_reset(6, 9, RESET_READ_AFTER)
    short_pair(case, group=2)

    # core reset in the load phase
    case.forward(gauss_records([random_splat(case) for _ in range(8)]))
    case.check()
    case.header(True, loss=case.loss_beats())
    case.core_reset(60, 8)
    short_pair(case)

    # core reset while colours stream out
    case.forward(gauss_records([random_splat(case) for _ in range(10)]))
    case.core_reset(40 + pixels * 3, 10, RESET_READ_AFTER)
    short_pair(case)

    # register accesses cut by either reset
    case.sweep(SWEEP_CORE_READ, 48)
    case.check()
    case.sweep(SWEEP_CORE_WRITE, 48)
    case.check()
    case.emit(REGISTERS, aux=REG_SCRATCH, data=0x0BADF00D)
    case.sweep(SWEEP_CFG_READ, 8)
    case.check()
    case.sweep(SWEEP_CFG_WRITE, 8)
    case.check()

    # minimum lengths, alone and together
    short_pair(case, 6)
    case.emit(REGISTERS, aux=REG_SCRATCH, data=0x600DCAFE)
    case.core_reset(0, 8, RESET_READ_AFTER)
    case.check()
    short_pair(case, 6)
    case.emit(REGISTERS, aux=REG_SCRATCH, data=0x12345678)
    case.cfg_reset(0, 4)
    case.check()
    short_pair(case, 6)
    case.both_reset(0, 8, 4)
    case.check()
    short_pair(case, 6, group=1)


def case_registers(case):
    rng = case.rng

    # counts and sticky bits ahead of the map tests, which must not touch them
    case.send(model.KIND_GAUSS, random_splat(case))
    case.check()
    case.forward([])
    case.check()
    case.emit(REGISTERS, aux=REG_BASIC)
    case.emit(REGISTERS, aux=REG_READ_ONLY)
    case.check()
    records = gauss_records([random_splat(case) for _ in range(3)])
    records += group_records(1, [random_splat(case)]) + group_records(5, [random_splat(case)])
    records += group_records(9, [random_splat(case)]) + group_records(13, [random_splat(case)])
    records += group_records(17, [random_splat(case) for _ in range(2)])
    records += [(model.KIND_END, 0)] + gauss_records([random_splat(case)])
    case.forward(records)
    case.check()
    case.emit(REGISTERS, aux=REG_READ_ONLY)
    case.check()

    # status inside passes
    case.header(False)
    for _ in range(4):
        case.gauss(random_splat(case))
    case.check()
    case.begin(2)
    case.gauss(random_splat(case))
    case.send(model.KIND_GAUSS, random_splat(case), last=True)
    case.check()
    records = case.backward_records()
    case.header(True, loss=case.loss_beats(), release=len(case.program) + 2)
    case.check(hold_load=True)
    case.send(*records[0])
    case.check()
    for number, (kind, data) in enumerate(records[1:]):
        case.send(kind, data, number == len(records) - 2)
    case.check()

    # write one to clear
    case.clear(0)
    case.check()
    case.clear(model.ERR_NOBEGIN)
    case.check()
    case.clear(0xFFFFFFC0)
    case.check()
    case.clear(0xFFFFFFFF)
    case.check()
    case.header(True, loss=case.loss_beats(misplace=[0]), last=True)
    case.check()
    case.clear(model.ERR_DLOSS)
    case.check()


def case_xcheck(case):
    case.forward(gauss_records([random_splat(case) for _ in range(6)]))
    case.check()
    case.backward()
    case.check()


CASES = {
    "workload": (case_workload, 1),
    "groups": (case_groups, 2),
    "precision": (case_precision, 3),
    "fields": (case_fields, 4),
    "backpressure": (case_backpressure, 5),
    "resets": (case_resets, 6),
    "registers": (case_registers, 7),
    "xcheck": (case_xcheck, 8),
}


# ----------------------------------------------------------------------------
# Coverage of the gradient fields
# ----------------------------------------------------------------------------

SATURATING = ["alpha", "conic a", "conic b", "conic c", "mean x", "mean y"]

GRAD_FIELDS = ["colour red", "colour green", "colour blue", "opacity", "conic a", "conic b",
               "conic c", "mean x", "mean y"]


def field_report(case):
    seen = {name: [0, 0] for name in GRAD_FIELDS}
    flags = 0
    beats = [value for _, _, value in case.grads]
    for start in range(0, len(beats), 3):
        words = [(beats[start + beat] >> (32 * field)) & 0xFFFFFFFF for beat in range(3) for field in range(4)]
        for name, word in zip(GRAD_FIELDS, words[:8] + words[8:9]):
            if word:
                seen[name][word >> 31] += 1
        flags += (beats[start + 2] >> 48) & 1
    return seen, flags


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build(name, pixels):
    function, seed = CASES[name]
    case = Case(name, pixels, seed)
    case.fixed = name in ("resets", "registers")
    case.check(fixed=True)
    function(case)
    last = case.program[-1]
    if (last >> 212) & 15 == CHECK and not case.block.pass_active:
        case.program[-1] = last | CHECK_FIXED << 192
    else:
        case.check(fixed=True)
    return case


def write_all(root, names, quiet=False):
    for pixels in (8, 16):
        folder = os.path.join(root, "p%d" % pixels)
        os.makedirs(folder, exist_ok=True)
        for name in names:
            case = build(name, pixels)
            for kind, text in case.files().items():
                with open(os.path.join(folder, "%s.%s.hex" % (name, kind)), "w") as handle:
                    handle.write(text)
            if not quiet:
                print("p%-2d %-13s %5d program %5d loss %5d colour %5d gradient beats, %d segments"
                      % (pixels, name, len(case.program), len(case.loss), len(case.colors),
                         len(case.grads), case.segment + 1))
            if name == "fields" and not quiet:
                seen, flags = field_report(case)
                for field, (positive, negative) in seen.items():
                    print("    %-13s %4d positive %4d negative" % (field, positive, negative))
                print("    error flags   %4d" % flags)
                for term in SATURATING:
                    print("    %-13s %4d saturated high %4d low" % (term, case.saturations.get(term + " high", 0),
                                                                 case.saturations.get(term + " low", 0)))
                missing = [field for field, counts in seen.items() if not all(counts)]
                missing += [term for term in SATURATING for side in (" high", " low")
                            if not case.saturations.get(term + side)]
                if missing or not flags:
                    raise SystemExit("fields case leaves gaps: %s" % ", ".join(missing or ["flag or saturation"]))


def compare(root, names):
    with tempfile.TemporaryDirectory() as scratch:
        write_all(scratch, names, quiet=True)
        stale = []
        for pixels in (8, 16):
            for name in names:
                for kind in ("program", "loss", "color", "grad"):
                    relative = os.path.join("p%d" % pixels, "%s.%s.hex" % (name, kind))
                    fresh = open(os.path.join(scratch, relative)).read()
                    path = os.path.join(root, relative)
                    if not os.path.exists(path) or open(path).read() != fresh:
                        stale.append(relative)
        return stale


def read_table(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    if words[0] != len(words) - 1:
        raise ValueError("%s: count %d, %d words" % (path, words[0], len(words) - 1))
    return words[1:]


def replay(root, name, pixels):
    """Decodes one case set as the bench does and runs it through a fresh model."""
    prefix = os.path.join(root, "p%d" % pixels, name)
    program = read_table(prefix + ".program.hex")
    loss = read_table(prefix + ".loss.hex")
    colors = read_table(prefix + ".color.hex")
    grads = read_table(prefix + ".grad.hex")
    problems = []
    segment = 0
    block = model.Block(pixels)
    loss_next = 0
    color_base = grad_base = 0
    seen_colors = []
    seen_grads = []

    def collect():
        for number, value in enumerate(block.colors[len(seen_colors) - color_base:]):
            seen_colors.append((segment, value))
        for record in block.grads[(len(seen_grads) - grad_base) // 3:]:
            for value in record:
                seen_grads.append((segment, value))

    for position, word in enumerate(program):
        action = word >> 212 & 15
        word_segment = word >> 216 & 255
        if word_segment != segment:
            segment = word_segment
            block = model.Block(pixels)
            color_base = len(seen_colors)
            grad_base = len(seen_grads)
            while loss_next < len(loss) and loss[loss_next] >> 72 & 255 < segment:
                loss_next += 1
            while len(seen_colors) < len(colors) and colors[len(seen_colors)] >> 72 & 255 < segment:
                seen_colors.append(None)
            while len(seen_grads) < len(grads) and grads[len(seen_grads)] >> 136 & 255 < segment:
                seen_grads.append(None)
            color_base = len(seen_colors)
            grad_base = len(seen_grads)
        data = word & ((1 << 128) - 1)
        if action == SEND:
            kind = word >> 208 & 7
            last = bool(word >> 204 & 1)
            beats = None
            if not block.pass_active and kind == model.KIND_HEADER and data & 1:
                count = model.LANES * pixels
                chunk = loss[loss_next:loss_next + count]
                gates = {beat >> 80 for beat in chunk}
                if len(chunk) != count or any(gate > position + 2 for gate in gates):
                    problems.append("word %d: loss beats missing or released elsewhere" % position)
                beats = [(beat & ((1 << 64) - 1), bool(beat >> 64 & 1)) for beat in chunk]
                loss_next += count
            block.feed(kind, data, last, beats)
            collect()
        elif action == CHECK:
            if word >> 240 != len(seen_colors) or word >> 224 & 0xFFFF != len(seen_grads):
                problems.append("word %d: checkpoint counts differ" % position)
            held = model.LANES * pixels if word >> 184 & 4 else 0
            if word >> 160 & 0xFFFFFF != loss_next - held:
                problems.append("word %d: checkpoint loss count differs" % position)
            expected = [data >> (32 * field) & 0xFFFFFFFF for field in range(4)]
            actual = [block.error, block.items_forward & 0xFFFF,
                      (block.passes_forward & 0xFFFF) | (block.passes_backward & 0xFFFF) << 16,
                      block.overflows & 0xFFFF]
            mask = word >> 192 & 255
            for bit, name_of, want, have in zip((CHECK_ERROR, CHECK_ITEMS, CHECK_PASSES, CHECK_OVERFLOW),
                                                ("ERROR", "ITEMS", "PASSES", "OVERFLOW"), expected, actual):
                if mask & bit and want != have:
                    problems.append("word %d: %s %x, model %x" % (position, name_of, want, have))
        elif action == CLEAR:
            block.error &= ~(data & 0xFFFFFFFF)
    if loss_next != len(loss):
        problems.append("%d loss beats never used" % (len(loss) - loss_next))
    for label, files, seen, shift, width in (("colour", colors, seen_colors, 72, 64),
                                             ("gradient", grads, seen_grads, 136, 128)):
        if len(seen) != len(files):
            problems.append("%s: %d beats in the file, %d from the model" % (label, len(files), len(seen)))
        for number, (file_word, entry) in enumerate(zip(files, seen)):
            if entry is not None and (file_word >> shift != entry[0] or file_word & ((1 << width) - 1) != entry[1]):
                problems.append("%s beat %d differs" % (label, number))
                break
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case sets")
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ")
    parser.add_argument("--replay", action="store_true", help="run the files through the model")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.names:
        if name not in CASES:
            raise SystemExit("unknown case %s" % name)
    if args.replay:
        failed = False
        for pixels in (8, 16):
            for name in args.names:
                problems = replay(args.out, name, pixels)
                for problem in problems[:10]:
                    print("p%d %s: %s" % (pixels, name, problem))
                failed |= bool(problems)
        if failed:
            raise SystemExit(1)
        print("case files replay through the model")
        return
    if args.check:
        stale = compare(args.out, args.names)
        for relative in stale:
            print("stale: %s" % relative)
        if stale:
            raise SystemExit(1)
        print("case files match the model")
        return
    write_all(args.out, args.names)


if __name__ == "__main__":
    main()
