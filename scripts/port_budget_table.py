#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PLACE_PIN = re.compile(r"place_pin -pin_name \{?([^\s}]+)\}? -layer (\S+) -location \{([-0-9.]+) ([-0-9.]+)\}")
BUDGET = re.compile(r"^set (budget_\w+) ([-0-9.]+)\s*$")
SHIFT_PERIOD = re.compile(r'if \{\$mode eq "shift"\} \{ set period ([0-9.]+) \}')
CLOCK = re.compile(r"create_clock -name (\S+) -period \$period \[get_ports (\S+)\]")
BEGIN_MARKER = "# BEGIN PARTITION BUDGETS"
END_MARKER = "# END PARTITION BUDGETS"
NEEDED = ("budget_max", "budget_input_min", "budget_output_min", "budget_shift_share")

# place_pin snaps each pin to a track of its layer, so the abstract can lie a little off the script.
PIN_TOLERANCE_UM = 0.1

# Pin edge after each DEF orientation; N keeps the partition's own frame
SIDES = {
    "N": {"north": "north", "south": "south", "east": "east", "west": "west"},
    "FS": {"north": "south", "south": "north", "east": "east", "west": "west"},
    "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
    "FN": {"north": "north", "south": "south", "east": "west", "west": "east"},
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL port-budgets: {text}")


# SOURCES
def placed_pins(path):
    pins = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = PLACE_PIN.match(line)
        if found:
            name, layer, x, y = found.groups()
            pins[name] = (layer, float(x), float(y))
    if not pins:
        raise ValueError(f"{path} places no pin")
    return pins


def budget_set(path):
    text = pathlib.Path(path).read_text()
    if BEGIN_MARKER not in text or END_MARKER not in text:
        raise ValueError(f"{path} has no budget markers")
    inside = text.split(BEGIN_MARKER, 1)[1].split(END_MARKER, 1)[0]
    budgets = {}
    for line in inside.splitlines():
        found = BUDGET.match(line.strip())
        if found:
            budgets[found.group(1)] = float(found.group(2))
    missing = [name for name in NEEDED if name not in budgets]
    if missing:
        raise ValueError(f"{path} sets no {', '.join(missing)} between its budget markers")
    period = SHIFT_PERIOD.search(text)
    clock = CLOCK.search(text)
    if not period or not clock:
        raise ValueError(f"{path}: shift period or clock not found")
    budgets["shift_period"] = float(period.group(1))
    budgets["clock"] = clock.group(1)
    budgets["clock_port"] = clock.group(2)
    return budgets


def abstract(path):
    size, pins, name = None, {}, None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "layer": None, "rect": None, "use": "SIGNAL"}
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER" and pins[name]["layer"] is None:
            pins[name]["layer"] = words[1]
        elif name and words[0] == "RECT" and pins[name]["rect"] is None:
            pins[name]["rect"] = tuple(float(value) for value in words[1:5])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if size is None:
        raise ValueError(f"{path} has no SIZE")
    signals = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    return size, signals


def placed_instances(path, master):
    units, instances, inside, pending = 1000.0, [], False, ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if len(words) < 3 or words[2] != master:
                    continue
                if "PLACED" not in words and "FIXED" not in words:
                    raise ValueError(f"{path}: {words[1]} is not placed")
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                instances.append((words[1], float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]))
    return instances


# GEOMETRY
def pin_edge(x, y, width, height):
    distances = {"north": abs(height - y), "south": abs(y), "west": abs(x), "east": abs(width - x)}
    return min(distances, key=distances.get)


def in_top(orient, origin_x, origin_y, width, height, x, y):
    if orient == "N":
        return origin_x + x, origin_y + y
    if orient == "FS":
        return origin_x + x, origin_y + height - y
    if orient == "S":
        return origin_x + width - x, origin_y + height - y
    return origin_x + width - x, origin_y + y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="flow/rbu_part/pins.tcl")
    parser.add_argument("--sdc", required=True, help="flow/constraints/rbu_part.sdc")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--master", default="rbu_part")
    parser.add_argument("--count", type=int, required=True, help="placed instances expected")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.pins, arguments.sdc, arguments.lef, arguments.def_file):
        if not pathlib.Path(path).exists():
            fail(f"{path} is missing")
    if failures:
        sys.exit(1)
    try:
        pins = placed_pins(arguments.pins)
        budgets = budget_set(arguments.sdc)
        (width, height), lef_pins = abstract(arguments.lef)
        instances = placed_instances(arguments.def_file, arguments.master)
    except ValueError as error:
        fail(str(error))
        sys.exit(1)

    # PINS AGAINST THE ABSTRACT
    for name in sorted(set(pins) - set(lef_pins)):
        fail(f"{name} is placed in {arguments.pins} but is no pin of {arguments.lef}")
    for name in sorted(set(lef_pins) - set(pins)):
        fail(f"{name} of {arguments.lef} has no place in {arguments.pins}")
    for name in sorted(set(pins) & set(lef_pins)):
        layer, x, y = pins[name]
        built = lef_pins[name]
        if built["rect"] is None or built["direction"] is None:
            fail(f"{name} has no shape or direction in {arguments.lef}")
            continue
        if built["layer"] != layer:
            fail(f"{name} is on {built['layer']} in {arguments.lef} and on {layer} in {arguments.pins}")
        x_low, y_low, x_high, y_high = built["rect"]
        built_x = (x_low + x_high) / 2.0
        touches = min(abs(y - y_low), abs(y - y_high), abs(x - x_low), abs(x - x_high)) <= PIN_TOLERANCE_UM
        if abs(built_x - x) > PIN_TOLERANCE_UM or not touches:
            fail(f"{name} stands at ({built_x:.3f}, {y_high:.3f}) in {arguments.lef} and at ({x:.3f}, {y:.3f}) in {arguments.pins}")

    # INSTANCES
    if len(instances) != arguments.count:
        fail(f"{arguments.def_file} places {len(instances)} instances of {arguments.master}, expected {arguments.count}")
    for name, _, _, orient in instances:
        if orient not in SIDES:
            fail(f"{name} has orientation {orient}, which the table does not handle")
    if failures:
        sys.exit(1)

    # TABLE
    shift_max = budgets["budget_shift_share"] * budgets["shift_period"]
    order = sorted(pins, key=lambda name: (pins[name][1], name))
    lines = [
        f"# Generated by scripts/port_budget_table.py from {arguments.pins}, {arguments.sdc} (between its budget markers), "
        f"{arguments.lef} and {arguments.def_file}.",
        f"# One budget set holds for every instance: set_input_delay on inputs and set_output_delay on outputs, in ps from the "
        f"mean arrival of {budgets['clock']} at the partition's registers. The shift budget is {budgets['budget_shift_share']:g} "
        f"of the {budgets['shift_period']:g} ps shift period.",
        "#",
        f"# {'instance':<9} {'origin_x_um':>11} {'origin_y_um':>11} {'orient':<6} pin_edge",
    ]
    for name, origin_x, origin_y, orient in instances:
        lines.append(f"# {name:<9} {origin_x:>11.3f} {origin_y:>11.3f} {orient:<6} {SIDES[orient]['north']}")
    lines.append("#")
    lines.append(f"{'instance':<9} {'order':>5} {'pin':<24} {'dir':<6} {'layer':<5} {'side':<5} {'part_x_um':>9} "
                 f"{'x_um':>9} {'y_um':>9} {'func_max_ps':>11} {'func_min_ps':>11} {'shift_max_ps':>12} "
                 f"{'shift_min_ps':>12} clock")
    for name, origin_x, origin_y, orient in instances:
        for index, pin in enumerate(order, start=1):
            layer, x, y = pins[pin]
            direction = lef_pins[pin]["direction"]
            side = SIDES[orient][pin_edge(x, y, width, height)]
            top_x, top_y = in_top(orient, origin_x, origin_y, width, height, x, y)
            if pin == budgets["clock_port"]:
                values = ["clock"] * 4
            else:
                low = budgets["budget_input_min"] if direction == "input" else budgets["budget_output_min"]
                values = [f"{budgets['budget_max']:g}", f"{low:g}", f"{shift_max:g}", f"{low:g}"]
            lines.append(f"{name:<9} {index:>5} {pin:<24} {direction:<6} {layer:<5} {side:<5} {x:>9.3f} {top_x:>9.3f} "
                         f"{top_y:>9.3f} {values[0]:>11} {values[1]:>11} {values[2]:>12} {values[3]:>12} {budgets['clock']}")
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"PASS port-budgets: {len(order)} pins on {len(instances)} instances of {arguments.master}, "
          f"max {budgets['budget_max']:g} ps, min {budgets['budget_input_min']:g} ps in and "
          f"{budgets['budget_output_min']:g} ps out, written to {arguments.out}")


if __name__ == "__main__":
    main()
