#!/usr/bin/env python3

import argparse
import sys

NAN = 0x7FC00000
NO_HIT = 0xFFFFFFFF
SIGN = 0x80000000
ONE = 0x3F800000
TWO = 0x40000000


# FP32 FIELDS

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 255 and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 255 and fraction_of(x) == 0


def is_zero(x):
    # Denormals count as zero of their sign.
    return exponent_of(x) == 0


def negate(x):
    return x ^ SIGN


def significand(x):
    # Value is significand * 2**scale for a normal input.
    return fraction_of(x) | (1 << 23), exponent_of(x) - 150


# ROUNDING

def pack(sign, magnitude, scale):
    """Round magnitude * 2**scale to 24 bits, nearest even, with an unbounded exponent."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        magnitude = kept
        scale += shift
    else:
        magnitude <<= 24 - width
        scale -= 24 - width

    biased = scale + 150
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


# OPERATIONS

def fmul(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        return (sign << 31) | 0x7F800000
    if is_zero(a) or is_zero(b):
        return sign << 31
    ma, sa = significand(a)
    mb, sb = significand(b)
    return pack(sign, ma * mb, sa + sb)


def fadd(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return a if sign_of(a) == sign_of(b) else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return SIGN if sign_of(a) and sign_of(b) else 0
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    ma, sa = significand(a)
    mb, sb = significand(b)
    scale = min(sa, sb)
    va = (ma << (sa - scale)) * (-1 if sign_of(a) else 1)
    vb = (mb << (sb - scale)) * (-1 if sign_of(b) else 1)
    total = va + vb
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), scale)


def fsub(a, b):
    return fadd(a, negate(b))


# RECIPROCAL SEED

def seed_fraction(m):
    """F[m] = round((2 / (1 + (m + 0.5)/64) - 1) * 256), halves up, as an exact rational."""
    numerator = 256 * (127 - 2 * m)
    denominator = 129 + 2 * m
    return (2 * numerator + denominator) // (2 * denominator)


SEED_TABLE = [seed_fraction(m) for m in range(64)]


def seed(det):
    sign = sign_of(det)
    biased = 253 - exponent_of(det)
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (SEED_TABLE[(det >> 17) & 0x3F] << 15)


# INTERSECTION TEST

def intersect(origin, direction, triangle):
    """Return (hit, t, trace) for one ray and one triangle (v0, e1, e2 as 3-tuples of bit patterns)."""
    ox, oy, oz = origin
    dx, dy, dz = direction
    (v0x, v0y, v0z), (e1x, e1y, e1z), (e2x, e2y, e2z) = triangle

    px = fsub(fmul(dy, e2z), fmul(dz, e2y))
    py = fsub(fmul(dz, e2x), fmul(dx, e2z))
    pz = fsub(fmul(dx, e2y), fmul(dy, e2x))
    det = fadd(fadd(fmul(e1x, px), fmul(e1y, py)), fmul(e1z, pz))

    tx = fsub(ox, v0x)
    ty = fsub(oy, v0y)
    tz = fsub(oz, v0z)
    qx = fsub(fmul(ty, e1z), fmul(tz, e1y))
    qy = fsub(fmul(tz, e1x), fmul(tx, e1z))
    qz = fsub(fmul(tx, e1y), fmul(ty, e1x))

    uu = fadd(fadd(fmul(tx, px), fmul(ty, py)), fmul(tz, pz))
    vv = fadd(fadd(fmul(dx, qx), fmul(dy, qy)), fmul(dz, qz))
    tt = fadd(fadd(fmul(e2x, qx), fmul(e2y, qy)), fmul(e2z, qz))

    x0 = seed(det)
    x1 = fmul(x0, fsub(TWO, fmul(det, x0)))
    x2 = fmul(x1, fsub(TWO, fmul(det, x1)))
    t = fmul(tt, x2)
    u = fmul(uu, x2)
    v = fmul(vv, x2)
    s = fadd(u, v)

    trace = dict(det=det, uu=uu, vv=vv, tt=tt, x0=x0, x1=x1, x2=x2, t=t, u=u, v=v, s=s)
    return hit_rule(det, t, u, v, s), t, trace


def not_negative(x):
    return not is_nan(x) and (sign_of(x) == 0 or x == SIGN)


def at_most_one(x):
    if is_nan(x):
        return False
    return sign_of(x) == 1 or x <= ONE


def hit_rule(det, t, u, v, s):
    if exponent_of(det) in (0, 255):
        return False
    if not (not_negative(u) and not_negative(v)):
        return False
    if not at_most_one(s):
        return False
    return sign_of(t) == 0 and exponent_of(t) not in (0, 255)


# CLOSEST HIT

def improves(t, triangle_id, held_distance, held_id):
    if held_distance & SIGN:
        return False
    return t < held_distance or (t == held_distance and triangle_id < held_id)


def closest_hit(origin, direction, max_distance, triangles):
    """Fold the update rule over (v0, e1, e2, id) triangles; returns (distance, triangle ID)."""
    distance, best = max_distance, NO_HIT
    for v0, e1, e2, triangle_id in triangles:
        hit, t, _ = intersect(origin, direction, (v0, e1, e2))
        if hit and improves(t, triangle_id, distance, best):
            distance, best = t, triangle_id
    return distance, best


# SELF-TEST

def selftest():
    cases = [
        ("1.0 * 1.0", fmul(0x3F800000, 0x3F800000), 0x3F800000),
        ("1.5 + 2.25", fadd(0x3FC00000, 0x40100000), 0x40700000),
        ("3.0 - 1.0", fsub(0x40400000, 0x3F800000), 0x40000000),
        ("-2.0 * 3.0", fmul(0xC0000000, 0x40400000), 0xC0C00000),
        ("denormal input * 1.0", fmul(0x00400000, 0x3F800000), 0x00000000),
        ("-denormal input * 1.0", fmul(0x80400000, 0x3F800000), 0x80000000),
        ("denormal + denormal", fadd(0x00000001, 0x00000001), 0x00000000),
        ("denormal + 1.0", fadd(0x007FFFFF, 0x3F800000), 0x3F800000),
        ("min normal * 0.5 flushes", fmul(0x00800000, 0x3F000000), 0x00000000),
        ("-min normal * 0.5 flushes", fmul(0x80800000, 0x3F000000), 0x80000000),
        ("just below min normal flushes", fmul(0x00FFFFFF, 0x3F000000), 0x00000000),
        ("rounds up to min normal", fmul(0x00FFFFFE, 0x3F000001), 0x00800000),
        ("min normal difference flushes", fsub(0x00800001, 0x00800000), 0x00000000),
        ("max * 2.0 overflows", fmul(0x7F7FFFFF, 0x40000000), 0x7F800000),
        ("-max - max overflows", fadd(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000),
        ("max + half ulp overflows", fadd(0x7F7FFFFF, 0x73000000), 0x7F800000),
        ("max + quarter ulp stays", fadd(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF),
        ("inf * 0 is NaN", fmul(0x7F800000, 0x00000000), NAN),
        ("-inf * denormal is NaN", fmul(0xFF800000, 0x00000010), NAN),
        ("inf - inf is NaN", fsub(0x7F800000, 0x7F800000), NAN),
        ("inf + inf", fadd(0x7F800000, 0x7F800000), 0x7F800000),
        ("inf * -2.0", fmul(0x7F800000, 0xC0000000), 0xFF800000),
        ("NaN input is canonical", fadd(0xFFFFFFFF, 0x3F800000), NAN),
        ("signalling NaN * 0", fmul(0x7F800001, 0x00000000), NAN),
        ("1.0 + 2^-24 ties to even", fadd(0x3F800000, 0x33800000), 0x3F800000),
        ("(1 + 2^-23) + 2^-24 ties to even", fadd(0x3F800001, 0x33800000), 0x3F800002),
        ("1.0 + 3 * 2^-25 rounds up", fadd(0x3F800000, 0x33C00000), 0x3F800001),
        ("1.0 - 1.0 is +0", fsub(0x3F800000, 0x3F800000), 0x00000000),
        ("-0 + -0 is -0", fadd(0x80000000, 0x80000000), 0x80000000),
        ("-0 - +0 is -0", fsub(0x80000000, 0x00000000), 0x80000000),
        ("-0 + +0 is +0", fadd(0x80000000, 0x00000000), 0x00000000),
        ("-denormal + -0 is -0", fadd(0x80000001, 0x80000000), 0x80000000),
        ("-0 * 5.0", fmul(0x80000000, 0x40A00000), 0x80000000),
        ("seed F[0]", SEED_TABLE[0], 252),
        ("seed F[63]", SEED_TABLE[63], 1),
        ("seed F[32]", SEED_TABLE[32], 84),
        ("seed(1.0)", seed(0x3F800000), 0x3F7E0000),
        ("seed(-4.0)", seed(0xC0800000), 0xBE7E0000),
        ("seed of huge det is zero", seed(0x7E800000), 0x00000000),
    ]

    # Ray along +z against a unit triangle at z = 5: det = -4, x2 = -0.25, t = 5.0 and s = 1.0.
    triangle = ((0xBF800000, 0xBF800000, 0x40A00000), (0x40000000, 0, 0), (0, 0x40000000, 0))
    hit, t, trace = intersect((0, 0, 0), (0, 0, 0x3F800000), triangle)
    cases += [
        ("det", trace["det"], 0xC0800000),
        ("x1", trace["x1"], 0xBE7FFC00),
        ("x2", trace["x2"], 0xBE800000),
        ("t", t, 0x40A00000),
        ("s", trace["s"], 0x3F800000),
        ("hit", hit, True),
    ]
    hit, t, _ = intersect((0, 0, 0), (0, 0, 0xBF800000), triangle)
    cases.append(("triangle behind origin", hit, False))
    hit, t, _ = intersect((0, 0, 0), (0x3F800000, 0, 0), triangle)
    cases.append(("parallel ray", hit, False))

    tri = (triangle[0], triangle[1], triangle[2])
    cases += [
        ("hit at exactly the maximum distance",
         closest_hit((0, 0, 0), (0, 0, ONE), 0x40A00000, [tri + (7,)]), (0x40A00000, 7)),
        ("maximum distance -0.0",
         closest_hit((0, 0, 0), (0, 0, ONE), 0x80000000, [tri + (7,)]), (0x80000000, NO_HIT)),
        ("maximum distance -1.0",
         closest_hit((0, 0, 0), (0, 0, ONE), 0xBF800000, [tri + (7,)]), (0xBF800000, NO_HIT)),
        ("equal distances, lower ID wins",
         closest_hit((0, 0, 0), (0, 0, ONE), 0x42C80000, [tri + (9,), tri + (4,), tri + (6,)]), (0x40A00000, 4)),
    ]

    failures = 0
    for name, got, want in cases:
        if got != want:
            failures += 1
            print(f"FAIL {name}: got {got!r:} want {want!r}" if isinstance(got, bool)
                  else f"FAIL {name}: got {got:#010x} want {want:#010x}")
    print(f"{len(cases) - failures} of {len(cases)} model checks passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the intersection test and closest-hit update.")
    parser.add_argument("--selftest", action="store_true", help="check the arithmetic against hand-worked cases")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
