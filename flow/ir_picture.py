import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

CELL = 2.0  # um a map cell
ZOOM = 4  # pixels a map cell


def read_drops(path, supply):
    names, xs, ys, drops = [], [], [], []
    with open(path) as file:
        rows = csv.reader(file)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir: unexpected header in {path}: {header}")
        for row in rows:
            voltage = float(row[5])
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(supply - voltage if supply > 0 else voltage)
    if not names:
        sys.exit(f"ir: no instances in {path}")
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_boxes(path):
    die, notches, macros = None, [], []
    with open(path) as file:
        for line in file:
            kind, *values = line.split()
            values = [float(value) for value in values]
            if kind == "die":
                die = values
            elif kind == "notch":
                notches.append(values)
            elif kind == "macro":
                macros.append(values)
    if die is None:
        sys.exit(f"ir: no die in {path}")
    return die, notches, macros


def read_sources(path, net):
    points, current = [], None
    with open(path) as file:
        for line in file:
            match = re.match(r"sources\.(\w+)", line)
            if match:
                current = match.group(1)
                continue
            match = re.search(r'\["\w+", *([-0-9.]+), *([-0-9.]+)\]', line)
            if match and current == net:
                points.append((float(match.group(1)), float(match.group(2))))
    if not points:
        sys.exit(f"ir: no {net} sources in {path}")
    return points


def colour(fraction):
    # Blue through green and yellow to red.
    stops = np.array([[40, 60, 160], [40, 170, 90], [240, 220, 40], [210, 40, 30]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_box(image, box, rgb, height, fill=False):
    x1, y1, x2, y2 = [int(round(value / CELL * ZOOM)) for value in box]
    top, bottom = height - y2, height - y1
    if fill:
        image[max(top, 0):bottom, max(x1, 0):x2] = rgb
        return
    image[max(top, 0):bottom, max(x1, 0):x1 + 2] = rgb
    image[max(top, 0):bottom, max(x2 - 2, 0):x2] = rgb
    image[max(top, 0):top + 2, max(x1, 0):x2] = rgb
    image[max(bottom - 2, 0):bottom, max(x1, 0):x2] = rgb


def picture(xs, ys, drops, die, notches, macros, sources, scale, scale_percent, path):
    columns, rows = int(np.ceil(die[0] / CELL)), int(np.ceil(die[1] / CELL))
    worst = np.full((rows, columns), np.nan)
    for x, y, drop in zip(xs, ys, drops):
        column, row = min(int(x / CELL), columns - 1), min(int(y / CELL), rows - 1)
        if not drop <= worst[row, column]:
            worst[row, column] = drop
    # Cells without an instance take the mean of their filled neighbours, a few rounds deep.
    for _ in range(4):
        empty = np.isnan(worst)
        if not empty.any():
            break
        padded = np.pad(worst, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        counts = (~np.isnan(neighbours)).sum(axis=0)
        sums = np.nansum(neighbours, axis=0)
        mean = np.where(counts > 0, sums / np.maximum(counts, 1), np.nan)
        worst = np.where(empty, mean, worst)
    map_rgb = colour(np.nan_to_num(worst, nan=0.0) / scale)
    map_rgb[np.isnan(worst)] = (255, 255, 255)
    image = np.repeat(np.repeat(map_rgb[::-1], ZOOM, axis=0), ZOOM, axis=1)
    height = image.shape[0]

    for notch in notches:
        draw_box(image, notch, (200, 200, 200), height, fill=True)
    for macro in macros:
        centre = ((macro[0] + macro[2]) / 2, (macro[1] + macro[3]) / 2)
        inside = (xs >= macro[0]) & (xs <= macro[2]) & (ys >= macro[1]) & (ys <= macro[3])
        near = np.hypot(xs - centre[0], ys - centre[1]) < 0.5
        drop = drops[inside & near].max() if (inside & near).any() else 0.0
        draw_box(image, macro, colour(np.array(drop / scale)), height, fill=True)
        draw_box(image, macro, (0, 0, 0), height)
    for x, y in sources:
        draw_box(image, (x - 0.8, y - 0.8, x + 0.8, y + 0.8), (255, 255, 255), height, fill=True)

    index = int(np.argmax(drops))
    x, y = int(xs[index] / CELL * ZOOM), height - int(ys[index] / CELL * ZOOM)
    image[max(y - 12, 0):y + 12, max(x - 1, 0):x + 2] = (0, 0, 0)
    image[max(y - 1, 0):y + 2, max(x - 12, 0):x + 12] = (0, 0, 0)

    # Colour bar on the right, from no drop at the bottom to the scale at the top, ticks every 0.5%.
    bar = np.full((height, 40, 3), 255, dtype=np.uint8)
    levels = np.linspace(1.0, 0.0, height)
    bar[:, 8:32] = colour(levels)[:, None, :]
    for tick in np.arange(0.0, scale_percent + 1e-9, 0.5):
        row = int((1 - tick / scale_percent) * (height - 1))
        bar[max(row - 1, 0):row + 1, 0:40] = (0, 0, 0)
    write_png(path, np.concatenate([image, bar], axis=1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.8)
    parser.add_argument("--scale", type=float, default=3.5, help="percent at the top of the colour bar")
    arguments = parser.parse_args()

    die, notches, macros = read_boxes(f"{arguments.voltages}/boxes.txt")
    scale = arguments.scale / 100 * arguments.supply
    over = []
    for net, supply in (("VDD", arguments.supply), ("VSS", 0.0)):
        names, xs, ys, drops = read_drops(f"{arguments.voltages}/{net}.voltage.csv", supply)
        index = int(np.argmax(drops))
        percent = drops[index] / arguments.supply * 100
        print(f"ir: {net} worst drop {drops[index] * 1e3:.1f} mV ({percent:.2f}%) at ({xs[index]:.1f}, {ys[index]:.1f}) "
              f"in {names[index]}, mean {drops.mean() * 1e3:.2f} mV")
        if percent > arguments.limit:
            over.append(net)
        path = f"{arguments.out}/ir_{net}.png"
        picture(xs, ys, drops, die, notches, macros, read_sources(arguments.sources, net), scale, arguments.scale,
                path)
        print(f"ir: {net} map in {path}, colour bar 0 to {arguments.scale}% in steps of 0.5%")
    print(f"ir: {'over' if over else 'within'} the aim of {arguments.limit}% a rail" + (f" on {' '.join(over)}" if over else ""))


if __name__ == "__main__":
    main()
