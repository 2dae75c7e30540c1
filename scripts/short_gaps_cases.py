# Layouts for scripts/short_gaps.py: one that breaks each measured rule once,
# and its twin at the kit's spacing
# Run: klayout -b -rd folder=DIR -r scripts/short_gaps_cases.py
import os

import pya

DBU = 0.00025


def nm(value):
    return int(round(value / 1000 / DBU))


def box(x1, y1, x2, y2):
    return pya.Box(nm(x1), nm(y1), nm(x2), nm(y2))


def write(path, bad):
    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell("cases")
    m1, m2, m3, v6 = (layout.layer(number, 0) for number in (19, 20, 30, 65))

    # Wires side by side at 18 nm on every metal
    for layer in (m1, m2, m3):
        top.shapes(layer).insert(box(0, 0, 1000, 18))
        top.shapes(layer).insert(box(0, 36, 1000, 54))

    # M2.S.2: an 18 nm tip facing a long side
    gap = 20 if bad else 25
    top.shapes(m2).insert(box(2000, 0, 3000, 18))
    top.shapes(m2).insert(box(2400, 18 + gap, 2418, 418 + gap))

    # M2.S.5: an 18 nm tip facing a 30 nm edge
    gap = 28 if bad else 31
    top.shapes(m2).insert(box(4000, 0, 4400, 18))
    top.shapes(m2).insert(box(4400 + gap, -6, 4800 + gap, 24))

    # M3.S.4: two 18 nm tips
    gap = 28 if bad else 31
    top.shapes(m3).insert(box(6000, 0, 6400, 18))
    top.shapes(m3).insert(box(6400 + gap, 0, 6800 + gap, 18))

    # V6.S.1-2-3
    gap = 40 if bad else 45
    top.shapes(v6).insert(box(8000, 0, 8032, 32))
    top.shapes(v6).insert(box(8032 + gap, 0, 8064 + gap, 32))

    layout.write(path)


os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "bad.gds"), True)
write(os.path.join(folder, "good.gds"), False)
