#!/usr/bin/env python3
# ============================================================================
# check_float.py -- fixed-point model against floating point
# ============================================================================

import math
import random
import sys

import gsr_model as m

COLOR_BOUND = 0.004
T_RELATIVE_BOUND = 0.02
T_FLOOR = 2 * m.T_MIN / m.T_ONE
GRAD_RELATIVE_BOUND = 0.02
GRAD_FLOOR = 0.002


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

def random_gaussian(rng, pixels):
    sigma_x = rng.uniform(0.6, 6.0)
    sigma_y = rng.uniform(0.6, 6.0)
    angle = rng.uniform(0.0, math.pi)
    cos_a, sin_a = math.cos(angle), math.sin(angle)
    var_x = (sigma_x * cos_a) ** 2 + (sigma_y * sin_a) ** 2
    var_y = (sigma_x * sin_a) ** 2 + (sigma_y * cos_a) ** 2
    cov = (sigma_x ** 2 - sigma_y ** 2) * cos_a * sin_a
    det = var_x * var_y - cov * cov
    conic = (var_y / det, -cov / det, var_x / det)
    mean = (rng.uniform(-4, pixels + 4), rng.uniform(-4, 20))
    return dict(mx=round(mean[0] * 256), my=round(mean[1] * 256),
                ca=round(conic[0] * 4096), cb=round(conic[1] * 4096), cc=round(conic[2] * 4096),
                op=rng.randrange(200, 4096), color=[rng.randrange(4096) for _ in range(3)])


def faint_run(pixels):
    scene = []
    for _ in range(3):
        scene.append(dict(mx=pixels * 128, my=8 * 256, ca=8, cb=0, cc=8, op=4029,
                          color=[4000, 100, 2000]))
    for _ in range(120):
        scene.append(dict(mx=pixels * 128, my=8 * 256, ca=8, cb=0, cc=8, op=18,
                          color=[500, 3000, 1200]))
    return scene


def scenes(pixels):
    rng = random.Random(7)
    yield "random", [random_gaussian(rng, pixels) for _ in range(60)]
    yield "faint_run", faint_run(pixels)
    clamped = [dict(mx=512, my=512, ca=400, cb=0, cc=400, op=4095, color=[4095, 0, 2048])] * 3
    yield "three_clamped", clamped + [random_gaussian(rng, pixels) for _ in range(10)]


# ----------------------------------------------------------------------------
# Floating-point pixel, with the fixed model's skip, clamp and end decisions
# ----------------------------------------------------------------------------

def float_alpha(g, row, column, term):
    dx = (column + 0.5) - g["mx"] / 256.0
    dy = (row + 0.5) - g["my"] / 256.0
    a, b, c = g["ca"] / 4096.0, g["cb"] / 4096.0, g["cc"] / 4096.0
    q = max(a * dx * dx + 2 * b * dx * dy + c * dy * dy, 0.0)
    gauss = math.exp(-q / 2)
    alpha = 0.99 if term.clamped else g["op"] / 4096.0 * gauss
    return alpha, gauss


def check_scene(name, scene, pixels, bg):
    worst = dict(color=0.0, t=0.0, grad=0.0)
    failures = 0
    dl = [0.3, -0.2, 0.1]
    grad_fixed = [[0.0] * 4 for _ in scene]
    grad_float = [[0.0] * 4 for _ in scene]
    for row in range(m.LANES):
        for column in range(pixels):
            pixel = m.Pixel()
            m.forward_init(pixel)
            history = []
            t_float = 1.0
            c_float = [0.0] * 3
            for index, g in enumerate(scene):
                gauss = m.Gaussian(m.pack_gaussian(**g))
                term = m.Alpha(gauss, row, column)
                before = (pixel.last, pixel.open)
                m.forward_gauss(pixel, gauss, row, column, index, False)
                blended = pixel.last == index + 1 and before[0] != index + 1
                if blended:
                    alpha, gauss_value = float_alpha(g, row, column, term)
                    history.append((index, alpha, t_float, [x / 4096.0 for x in gauss.color],
                                    gauss_value, term.clamped))
                    for channel in range(3):
                        c_float[channel] += alpha * t_float * gauss.color[channel] / 4096.0
                    t_float *= 1 - alpha
            word = m.color_word(pixel, bg)
            for channel in range(3):
                fixed = ((word >> (16 * channel)) & 0xFFFF) / 65536.0
                exact = c_float[channel] + t_float * bg[channel] / 4096.0
                worst["color"] = max(worst["color"], abs(fixed - exact))
                if abs(fixed - exact) > COLOR_BOUND:
                    failures += 1
            pixel.dl = [round(x * 4096) for x in dl]
            m.backward_init(pixel, bg)
            back = t_float * 1.0
            behind = [t_float * bg[ch] / 4096.0 for ch in range(3)]
            recovered = {}
            for index in reversed(range(len(scene))):
                gauss = m.Gaussian(m.pack_gaussian(**scene[index]))
                grads = m.backward_gauss(pixel, gauss, row, column, index)
                recovered[index] = pixel.t / m.T_ONE
                for channel in range(4):
                    grad_fixed[index][channel] += grads[channel] / 65536.0
            for index, alpha, t_ahead, color, gauss_value, clamped in reversed(history):
                error = abs(recovered[index] - t_ahead)
                allowed = max(T_RELATIVE_BOUND * t_ahead, T_FLOOR)
                worst["t"] = max(worst["t"], error / max(t_ahead, T_FLOOR))
                if error > allowed:
                    failures += 1
                d_alpha = sum(dl[ch] * (t_ahead * color[ch] - behind[ch] / (1 - alpha))
                              for ch in range(3))
                if not clamped:
                    grad_float[index][3] += d_alpha * gauss_value
                for channel in range(3):
                    grad_float[index][channel] += alpha * t_ahead * dl[channel]
                    behind[channel] += alpha * t_ahead * color[channel]
    for index in range(len(scene)):
        for channel in range(4):
            fixed, exact = grad_fixed[index][channel], grad_float[index][channel]
            error = abs(fixed - exact)
            worst["grad"] = max(worst["grad"], error / (abs(exact) + GRAD_FLOOR))
            if error > GRAD_RELATIVE_BOUND * abs(exact) + GRAD_FLOOR:
                failures += 1
    print(f"{name:14s} pixels={pixels:2d} colour={worst['color']:.5f} "
          f"t_rel={worst['t']:.4f} grad_rel={worst['grad']:.4f} failures={failures}")
    return failures


def broken_recip(one_minus):
    return round(correct_recip(one_minus) * 1.03)


correct_recip = m.recip


def main():
    # --broken runs against a reciprocal 3% high and must fail
    if "--broken" in sys.argv:
        m.recip = broken_recip
    failures = 0
    bg = [1000, 2000, 3000]
    for pixels in (8, 16):
        for name, scene in scenes(pixels):
            failures += check_scene(name, scene, pixels, bg)
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
