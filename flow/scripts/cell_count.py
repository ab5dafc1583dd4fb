#!/usr/bin/env python3
"""Cell count of a synthesized netlist: cells, logic cells, flops, clock gates, macros and threshold-voltage shares."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def instances(text):
    """{module: Counter of the masters that it instantiates}."""
    found = {}
    for module, body in MODULE.findall(text):
        found[module] = collections.Counter(master for master, _ in CELL.findall(body) if master not in KEYWORDS)
    return found


def flatten(modules, top):
    """Counter of leaf masters below top."""
    total = collections.Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master).items():
                total[leaf] += count * leaf_count
        else:
            total[master] += count
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    args = parser.parse_args()

    modules = instances(open(args.netlist).read())
    used = {master for counts in modules.values() for master in counts}
    top = args.top or next(name for name in modules if name not in used)
    masters = flatten(modules, top)

    kit = {name: count for name, count in masters.items() if "_ASAP7_75t_" in name}
    macros = {name: count for name, count in masters.items() if name not in kit}
    cells = sum(kit.values())
    if not cells:
        sys.exit(f"{args.netlist}: no kit cells")

    def total(pattern):
        return sum(count for name, count in kit.items() if re.match(pattern, name))

    buffers = total(r"(BUF|HB)\w*x")
    ties = total(r"TIE")
    flops = total(r"(DFF|SDF|ASYNC_DFF)")
    latches = total(r"(DHL|DLL)")
    gates = total(r"ICG")
    flavours = collections.Counter()
    for name, count in kit.items():
        flavours[name.rsplit("_", 1)[1]] += count

    print(f"netlist        {args.netlist} (top {top})")
    print(f"cells          {cells}")
    print(f"logic_cells    {cells - buffers - ties}  (buffers {buffers} and ties {ties} aside)")
    print(f"flops          {flops}")
    print(f"latches        {latches}")
    print(f"clock_gates    {gates}")
    for name, count in sorted(macros.items()):
        print(f"macro          {name} x {count}")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if flavours[flavour]:
            print(f"{label + '_share_pct':<14} {100.0 * flavours[flavour] / cells:.1f}")


if __name__ == "__main__":
    main()
