"""Static drop map from signoff's ir/VDD.voltage.csv and ir/VSS.voltage.csv, for the run records.

Run as: python3 flow/ir_map.py IR_FOLDER SUPPLY_VOLTS OUTPUT.png
"""
import csv
import struct
import sys
import zlib

import numpy

PIXELS = 300


def drops(path, supply, ground):
    xs, ys, values = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts = float(row["Voltage"])
            values.append(volts if ground else supply - volts)
    if not values:
        sys.exit(f"ir_map: no nodes in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(values)


# Worst drop in each pixel, on one scale for both rails
def raster(xs, ys, values, width, height):
    image = numpy.full((PIXELS, PIXELS), numpy.nan)
    columns = numpy.minimum((xs / width * PIXELS).astype(int), PIXELS - 1)
    rows = numpy.minimum(((1 - ys / height) * PIXELS).astype(int), PIXELS - 1)
    for row, column, value in zip(rows, columns, values):
        if numpy.isnan(image[row, column]) or value > image[row, column]:
            image[row, column] = value
    return image


def colour(image, worst):
    scaled = numpy.clip(numpy.nan_to_num(image, nan=0.0) / worst, 0.0, 1.0)
    red = (255 * scaled).astype(numpy.uint8)
    green = (255 * (1 - numpy.abs(2 * scaled - 1))).astype(numpy.uint8)
    blue = (255 * (1 - scaled)).astype(numpy.uint8)
    pixels = numpy.stack([red, green, blue], axis=-1)
    pixels[numpy.isnan(image)] = 255
    return pixels


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(folder, supply, output):
    rails = [drops(f"{folder}/VDD.voltage.csv", supply, False), drops(f"{folder}/VSS.voltage.csv", supply, True)]
    width = max(rail[0].max() for rail in rails)
    height = max(rail[1].max() for rail in rails)
    # The scale tops out at the 99.5th percentile, since a few nodes at
    # the worst spot would otherwise leave the rest of the map one colour.
    worst = max(numpy.percentile(rail[2], 99.5) for rail in rails)
    images = [colour(raster(*rail, width, height), worst) for rail in rails]
    gap = numpy.full((PIXELS, 10, 3), 255, dtype=numpy.uint8)
    write_png(output, numpy.concatenate([images[0], gap, images[1]], axis=1))
    for name, rail in zip(("VDD", "VSS"), rails):
        print(f"{name}: worst drop {1000 * rail[2].max():.2f} mV ({100 * rail[2].max() / supply:.3f}% of {supply} V)")
    print(f"scale: blue 0 mV to red {1000 * worst:.2f} mV and above; VDD left, VSS right")


main(sys.argv[1], float(sys.argv[2]), sys.argv[3])
