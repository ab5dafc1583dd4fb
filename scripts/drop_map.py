#!/usr/bin/env python3
"""Static drop map of one supply net from the sign-off's voltage file, as a PPM picture."""
import argparse
import csv
import sys


def colour(fraction):
    # blue, green, yellow, red
    stops = [(0.0, (40, 40, 160)), (0.4, (40, 170, 80)), (0.7, (230, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return bytes(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return bytes(stops[-1][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv")
    parser.add_argument("output_ppm")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop shown in full red, mV")
    parser.add_argument("--bin-um", type=float, default=2.0)
    args = parser.parse_args()

    drops = {}
    width = height = 0.0
    count = 0
    with open(args.voltage_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"drop_map: unreadable row {row}: {error}")
            drop = volts if args.ground else args.supply - volts
            cell = (int(x / args.bin_um), int(y / args.bin_um))
            drops[cell] = max(drops.get(cell, 0.0), drop)
            width = max(width, x)
            height = max(height, y)
            count += 1
    if count == 0:
        sys.exit(f"drop_map: {args.voltage_csv} has no nodes")

    columns = int(width / args.bin_um) + 1
    rows = int(height / args.bin_um) + 1
    pixels = bytearray()
    for row in range(rows - 1, -1, -1):
        for column in range(columns):
            drop = drops.get((column, row))
            pixels += bytes((255, 255, 255)) if drop is None else colour(drop * 1000.0 / args.scale_mv)
    with open(args.output_ppm, "wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        handle.write(pixels)
    worst = max(drops.values())
    print(f"{count} nodes in {len(drops)} bins of {args.bin_um} um, worst {worst * 1000.0:.2f} mV, "
          f"full red at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
