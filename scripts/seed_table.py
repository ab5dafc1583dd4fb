#!/usr/bin/env python3
from fractions import Fraction
import math


def seed_entry(m):
    value = (Fraction(2) / (1 + (Fraction(m) + Fraction(1, 2)) / 64) - 1) * 256
    return math.floor(value + Fraction(1, 2))


def main():
    for m in range(64):
        print(f"      6'd{m}: fraction = 8'd{seed_entry(m)};")


if __name__ == "__main__":
    main()
