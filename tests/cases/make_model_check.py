#!/usr/bin/env python3
"""Write model_check.hex, frames and expected RGB for the testbench's model run.

The expected values come from this second implementation of the specification,
written apart from the SystemVerilog reference model, so that both can be held
against each other. Run from this folder: python3 make_model_check.py
"""

import random

F = 10


def reflect(i, n):
    if i < 0:
        return -i
    if i >= n:
        return 2 * (n - 1) - i
    return i


def clamp(i, n):
    return min(max(i, 0), n - 1)


def sext12(v):
    v &= 0xFFF
    return v - 4096 if v & 0x800 else v


def interpolated_clear(img, w, h, y, x, ni):
    if (x + y) % 2 == 1:
        return img[y][x]

    def p(dy, dx):
        return img[reflect(y + dy, h)][reflect(x + dx, w)]

    ch = p(0, -1) + p(0, 1)
    cv = p(-1, 0) + p(1, 0)
    gh = abs(p(0, -1) - p(0, 1)) + (abs(2 * p(0, 0) - p(0, -2) - p(0, 2)) >> 1)
    gv = abs(p(-1, 0) - p(1, 0)) + (abs(2 * p(0, 0) - p(-2, 0) - p(2, 0)) >> 1)
    gh = max(gh - ni, 0)
    gv = max(gv - ni, 0)
    d = gh + gv
    if d == 0:
        wh = 1 << (F - 1)
    else:
        e = d.bit_length() - 1
        m = d >> (e - F) if e >= F else d << (F - e)
        assert (1 << F) <= m < (1 << (F + 1))
        r = (1 << (2 * F + 1)) // m
        wh = min(1 << F, (gv * r) >> (e + 1))
    return (wh * ch + ((1 << F) - wh) * cv + (1 << F)) >> (F + 1)


def frame(img, settings):
    w = settings["width"]
    h = len(img)
    ni, ns, knee = settings["ni"], settings["ns"], settings["knee"]
    mat = settings["matrix"]
    lw, lh = w // 2, h // 2

    cf = [[interpolated_clear(img, w, h, y, x, ni) for x in range(w)] for y in range(h)]

    xr = [[0] * lw for _ in range(lh)]
    xb = [[0] * lw for _ in range(lh)]
    g = [[0] * lw for _ in range(lh)]
    for j in range(lh):
        for k in range(lw):
            r, c1 = img[2 * j][2 * k], img[2 * j][2 * k + 1]
            c2, b = img[2 * j + 1][2 * k], img[2 * j + 1][2 * k + 1]
            xr[j][k] = 2 * r - (c1 + c2)
            xb[j][k] = 2 * b - (c1 + c2)
            g[j][k] = c1 + c2

    sm = {}
    for name, xc in (("r", xr), ("b", xb)):
        ys = [[0] * lw for _ in range(lh)]
        for j in range(lh):
            ys[j][0] = xc[j][0]
            for k in range(1, lw):
                act = sum(abs(g[reflect(j + a, lh)][reflect(k + b, lw)] - g[j][k])
                          for a in (-1, 0, 1) for b in (-1, 0, 1) if a or b)
                wt = (1 << F) if act + ns == 0 else (act << F) // (act + ns)
                prev = ys[j][k - 1]
                step = (wt * (xc[j][k] - prev) + (1 << (F - 1))) >> F
                ys[j][k] = min(max(prev + step, -32768), 32767)
        sm[name] = ys

    slope = (1 << 20) // (16383 - knee)
    out = []
    for y in range(h):
        j = y // 2
        far = clamp(j - 1, lh) if y % 2 == 0 else clamp(j + 1, lh)
        dl = []
        for k in range(lw):
            vr = (3 * sm["r"][j][k] + sm["r"][far][k] + 2) >> 2
            vb = (3 * sm["b"][j][k] + sm["b"][far][k] + 2) >> 2
            dl.append([min(max((m0 * vr + m1 * vb + 1024) >> 11, -16384), 16383)
                       for m0, m1 in mat])
        row = []
        for x in range(w):
            k = x // 2
            kk = clamp(k - 1, lw) if x % 2 == 0 else clamp(k + 1, lw)
            c = cf[y][x]
            s = 256 if c <= knee else min(256, ((16383 - c) * slope + 2048) >> 12)
            rgb = []
            for ch in range(3):
                e = (3 * dl[k][ch] + dl[kk][ch] + 2) >> 2
                val = c + ((e * s + 128) >> 8)
                rgb.append(min(max((val + 2) >> 2, 0), 4095))
            row.append(rgb)
        out.append(row)
    return out


def scene(w, h, seed):
    rnd = random.Random(seed)
    img = []
    for y in range(h):
        row = []
        for x in range(w):
            red_site = y % 2 == 0 and x % 2 == 0
            blue_site = y % 2 == 1 and x % 2 == 1
            base = 3000 + 40 * x + 300 * y
            if x > w // 2:
                base += 5000
            if red_site:
                v = base * 3 // 2
            elif blue_site:
                v = base // 3
            else:
                v = base
            v += rnd.randint(-200, 200)
            if (x * 7 + y * 3) % 29 == 0:
                v = 16383
            row.append(min(max(v, 0), 16383))
        img.append(row)
    return img


def words(settings):
    def pair(m0, m1):
        return ((m1 & 0xFFF) << 16) | (m0 & 0xFFF)

    mat = settings["matrix"]
    return [settings["width"], pair(*mat[0]), pair(*mat[1]), pair(*mat[2]),
            (settings["ns"] << 16) | settings["ni"], settings["knee"]]


def main():
    cases = [
        (scene(64, 8, 1), dict(width=64, ni=64, ns=256, knee=12288,
                               matrix=[(1024, 0), (-256, -256), (0, 1024)])),
        (scene(64, 10, 2), dict(width=64, ni=0, ns=40, knee=9000,
                                matrix=[(2047, -700), (-2048, 300), (-150, 1900)])),
        ([[random.Random(3 * y + x).randint(0, 16383) for x in range(68)] for y in range(12)],
         dict(width=68, ni=3000, ns=0, knee=0,
              matrix=[(-1024, 512), (800, -900), (100, -2048)])),
    ]
    lines = [f"{len(cases):09x}"]
    for img, settings in cases:
        lines.append(f"{len(img):09x}")
        lines += [f"{v:09x}" for v in words(settings)]
        out = frame(img, settings)
        for y, row in enumerate(img):
            lines += [f"{v:09x}" for v in row]
        for row in out:
            lines += [f"{(r << 24) | (g << 12) | b:09x}" for r, g, b in row]
    with open("model_check.hex", "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
