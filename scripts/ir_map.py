#!/usr/bin/env python3
# ==============================================================================
# ir_map.py: static IR drop map of one supply rail
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np

# ------------------------------------------------------------------------------
# Palette
# ------------------------------------------------------------------------------
# Indexed colours: the drop scale, a grey ramp for text on white, and two
# marks. An indexed PNG keeps a full map well under 200 kB.
SCALE_STEPS = 200
SCALE_ANCHORS = [(0x44, 0x01, 0x54), (0x3B, 0x52, 0x8B), (0x21, 0x91, 0x8C), (0x5E, 0xC9, 0x62), (0xFD, 0xE7, 0x25)]
GREY_STEPS = 16
GREY_BASE = SCALE_STEPS
NO_DATA = GREY_BASE + GREY_STEPS
MARK = NO_DATA + 1
WHITE = GREY_BASE


def palette():
    anchors = np.array(SCALE_ANCHORS, dtype=float)
    position = np.linspace(0, len(anchors) - 1, SCALE_STEPS)
    lower = np.minimum(position.astype(int), len(anchors) - 2)
    fraction = (position - lower)[:, None]
    scale = anchors[lower] * (1 - fraction) + anchors[lower + 1] * fraction
    grey = np.linspace(255, 0, GREY_STEPS)[:, None].repeat(3, axis=1)
    marks = np.array([[0xC8, 0xC8, 0xC8], [0xFF, 0x20, 0x20]])
    return np.vstack([scale, grey, marks]).round().astype(np.uint8)


# ------------------------------------------------------------------------------
# PNG output
# ------------------------------------------------------------------------------
def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, image, colours):
    height, width = image.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), image]).tobytes()
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(png_chunk(b"IHDR", header))
        handle.write(png_chunk(b"PLTE", colours.tobytes()))
        handle.write(png_chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(png_chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------
# KLayout's stroke font, rasterized with coverage, stands in for a plotting
# library, which the tools' Python lacks. The font has capitals only, so
# units are spelled out where mV would read as megavolt.
FONT = kdb.TextGenerator.default_generator()
FONT_DBU = 0.001


def text_width(text, height_px):
    step = FONT.dheight() / FONT_DBU / height_px
    return int(FONT.text(text, FONT_DBU, 1.0).bbox().width() / step) + 2


def draw_text(image, text, left, top, height_px):
    region = FONT.text(text, FONT_DBU, 1.0)
    box = region.bbox()
    step = FONT.dheight() / FONT_DBU / height_px
    columns = text_width(text, height_px)
    rows = height_px + 2
    area = region.rasterize(kdb.Point(0, round(box.top - rows * step)), kdb.Vector(round(step), round(step)),
                            kdb.Vector(round(step), round(step)), columns, rows)
    coverage = np.array(area, dtype=float)[::-1] / (round(step) ** 2)
    shade = GREY_BASE + np.clip(coverage * (GREY_STEPS - 1), 0, GREY_STEPS - 1).round().astype(np.uint8)
    target = image[top:top + rows, left:left + columns]
    shade = shade[:target.shape[0], :target.shape[1]]
    target[:] = np.where(shade > WHITE, shade, target)


# ------------------------------------------------------------------------------
# Voltages
# ------------------------------------------------------------------------------
def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: {path} holds no voltages")
    return np.array(points)


def drop_grid(points, nominal, pixel_um):
    x, y, volts = points.T
    drop_mv = np.abs(nominal - volts) * 1000.0
    left, bottom = x.min(), y.min()
    columns = int((x.max() - left) / pixel_um) + 1
    rows = int((y.max() - bottom) / pixel_um) + 1
    grid = np.full((rows, columns), -1.0)
    column = ((x - left) / pixel_um).astype(int)
    row = rows - 1 - ((y - bottom) / pixel_um).astype(int)
    np.maximum.at(grid, (row, column), drop_mv)

    # Close single empty squares between pins with their worst neighbour
    padded = np.pad(grid, 1, constant_values=-1.0)
    neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    around = np.sum([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns] >= 0
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = np.where((grid < 0) & (around >= 5), neighbours, grid)
    worst = int(np.argmax(drop_mv))
    return grid, drop_mv[worst], x[worst], y[worst], (left, bottom, x.max(), y.max())


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------
def draw_map(grid, worst_mv, worst_at, extent, pixel_um, titles, footer, map_px):
    rows, columns = grid.shape
    zoom = max(1, map_px // max(rows, columns))
    scaled = np.kron(grid, np.ones((zoom, zoom)))
    height, width = scaled.shape
    margin, line_px, bar_px, label_px = 12, 22, 18, 110
    title_px = margin + line_px * len(titles)
    text_px = max(text_width(line, 13) for line in titles + [footer])
    image = np.full((title_px + height + 2 * margin + 14, max(margin + width + margin + bar_px + label_px,
                                                               text_px + 2 * margin)), WHITE, dtype=np.uint8)

    levels = np.clip(scaled / worst_mv * (SCALE_STEPS - 1), 0, SCALE_STEPS - 1).round().astype(np.uint8)
    image[title_px:title_px + height, margin:margin + width] = np.where(scaled < 0, NO_DATA, levels)

    # Worst pin
    left, bottom, right, top = extent
    mark_x = margin + int((worst_at[0] - left) / pixel_um) * zoom + zoom // 2
    mark_y = title_px + (rows - 1 - int((worst_at[1] - bottom) / pixel_um)) * zoom + zoom // 2
    for offset in range(-6, 7):
        for thickness in (-1, 0, 1):
            for row, column in ((mark_y + offset, mark_x + thickness), (mark_y + thickness, mark_x + offset)):
                if title_px <= row < title_px + height and margin <= column < margin + width:
                    image[row, column] = MARK

    # Scale bar
    bar_left = margin + width + margin
    ramp = np.linspace(SCALE_STEPS - 1, 0, height).round().astype(np.uint8)
    image[title_px:title_px + height, bar_left:bar_left + bar_px] = ramp[:, None]
    label_left = bar_left + bar_px + 4
    draw_text(image, f"{worst_mv:.2f}", label_left, title_px, 10)
    draw_text(image, f"{worst_mv / 2:.2f}", label_left, title_px + height // 2 - 5, 10)
    draw_text(image, "0 millivolt", label_left, title_px + height - 12, 10)

    for number, line in enumerate(titles):
        draw_text(image, line, margin, margin // 2 + number * line_px, 13 if number < 2 else 10)
    draw_text(image, footer, margin, title_px + height + 6, 10)
    return image


def main():
    parser = argparse.ArgumentParser(description="Draws the IR drop of one rail over the die.")
    parser.add_argument("voltages", help="NET.voltage.csv of a static IR run")
    parser.add_argument("output", help="PNG file to write")
    parser.add_argument("--design", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="ideal voltage of the rail in V (0 for ground)")
    parser.add_argument("--vdd", type=float, required=True, help="core supply in V, for the drop in percent")
    parser.add_argument("--pixel-um", type=float, default=0.0, help="grid step; by default about 500 squares a side")
    parser.add_argument("--map-px", type=int, default=520)
    arguments = parser.parse_args()

    points = read_voltages(arguments.voltages)
    span = max(np.ptp(points[:, 0]), np.ptp(points[:, 1]))
    # A rail's pins lie on every other 0.27 um row, so a finer grid than
    # 1.08 um leaves empty stripes
    pixel_um = arguments.pixel_um or max(1.08, span / arguments.map_px)
    grid, worst_mv, worst_x, worst_y, extent = drop_grid(points, arguments.nominal, pixel_um)

    worst_pct = worst_mv / 10.0 / arguments.vdd
    left, bottom, right, top = extent
    titles = [f"{arguments.design} {arguments.net}: worst drop {worst_mv:.2f} millivolt, "
              f"{worst_pct:.2f}% of {arguments.vdd:.2f} V",
              f"at x {worst_x:.1f}, y {worst_y:.1f} micron (red cross)",
              f"static IR drop at {len(points)} cell pins, worst pin in each {pixel_um:.2f} micron square"]
    footer = f"pins span {right - left:.1f} x {top - bottom:.1f} micron from ({left:.1f}, {bottom:.1f}), grey where no pin lies"
    image = draw_map(grid, worst_mv, (worst_x, worst_y), extent, pixel_um, titles, footer, arguments.map_px)
    write_png(arguments.output, image, palette())
    print(f"ir_map: {arguments.design} {arguments.net} worst {worst_mv:.3f} mV ({worst_pct:.3f}%) "
          f"at ({worst_x:.2f}, {worst_y:.2f}) um, {arguments.output}")


if __name__ == "__main__":
    main()
