#!/usr/bin/env python3
# ============================================================================
# heatmap.py
# Congestion heat map picture from a dumped CSV
# ============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]

# Grid cells
cells = []
with open(source) as lines:
    next(lines)
    for line in lines:
        x0, y0, x1, y1, value = (float(word) for word in line.split(","))
        cells.append((x0, y0, x1, y1, value))

step = min(cell[2] - cell[0] for cell in cells)
width = int(round(max(cell[2] for cell in cells) / step))
height = int(round(max(cell[3] for cell in cells) / step))

# Colour scale: blue at 0%, green at 50%, red at 100% (macros read as full)
def colour(value):
    share = max(0.0, min(1.0, value / 100.0))
    if share < 0.5:
        return (0, int(510 * share), 255 - int(510 * share))
    return (int(510 * (share - 0.5)), 255 - int(510 * (share - 0.5)), 0)

pixels = [[(0, 0, 0)] * width for _ in range(height)]
for x0, y0, x1, y1, value in cells:
    for column in range(int(x0 / step), min(width, int(x1 / step) + 1)):
        for row in range(int(y0 / step), min(height, int(y1 / step) + 1)):
            pixels[height - 1 - row][column] = colour(value)

# Plain PPM, converted by the caller
with open(target, "w") as out:
    out.write(f"P3\n{width} {height}\n255\n")
    for row in pixels:
        out.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")
