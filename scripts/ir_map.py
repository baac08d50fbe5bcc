"""Static IR drop map of one rail, from the sign-off command's voltage file.

usage: python3 scripts/ir_map.py VOLTAGE_CSV NET OUTPUT_PNG

Each um square of the die is drawn as a 2 x 2 pixel block and shows the
largest drop of the cell pins in it, dark blue for none up to red for the worst; pixels without
a pin stay white.
"""

import csv
import struct
import sys
import zlib

NOMINAL = 0.63
SCALE = 2


def ramp(value):
    """Blue through green and yellow to red for 0 to 1."""
    stops = [(0.0, (20, 40, 160)), (0.33, (40, 170, 80)),
             (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share)
                         for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, net, target = sys.argv[1:4]
    drops = {}
    worst = (0.0, None)
    with open(source, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = NOMINAL - voltage if net == "VDD" else voltage
            x = float(row["X location"])
            y = float(row["Y location"])
            key = (int(x), int(y))
            drops[key] = max(drops.get(key, 0.0), drop)
            if drop > worst[0]:
                worst = (drop, (x, y, row["Instance"]))
    if not drops:
        sys.exit(f"{source}: no pins read")
    width = max(x for x, _ in drops) + 1
    height = max(y for _, y in drops) + 1
    rows = []
    for y in range(height - 1, -1, -1):
        row = []
        for x in range(width):
            if (x, y) in drops:
                colour = ramp(drops[(x, y)] / worst[0])
            else:
                colour = (255, 255, 255)
            row.extend(colour * SCALE)
        rows.extend([row] * SCALE)
    write_png(target, width * SCALE, height * SCALE, rows)
    x, y, instance = worst[1]
    print(f"{net}: worst drop {worst[0] * 1000:.2f} mV ({worst[0] / NOMINAL * 100:.2f}%)"
          f" at {instance} ({x:.2f}, {y:.2f}), {len(drops)} um2 with pins")


if __name__ == "__main__":
    main()
