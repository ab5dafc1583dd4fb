#!/usr/bin/env python3
import argparse
import gzip
import json
import pathlib
import re
import sys
import tomllib

# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # bit name: direction
        self.ranges = {}          # vector name: bit indices, most significant first
        self.instances = {}       # name: (master, {pin bit: net})
        self.loads = {}           # net: [(instance, pin)]


def tokens(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for word in TOKEN.findall(text):
        yield word[1:] if word.startswith("\\") else word


class Reader:
    def __init__(self, path):
        self.words = list(tokens(path))
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else ""

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ValueError(f"expected {expected!r}, found {word!r} at token {self.at}")
        self.at += 1
        return word

    def skip_to(self, word):
        while self.peek() and self.take() != word:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # An expression as its list of bit nets, most significant first
    def bits(self, module):
        word = self.take()
        if word == "{":
            found = []
            while True:
                found.extend(self.bits(module))
                if self.take() == "}":
                    return found
        if "'" in word:
            return [f"const:{word}"]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in module.ranges:
            return [f"{word}[{index}]" for index in module.ranges[word]]
        return [word]


def read_netlist(path, top=None):
    reader = Reader(path)
    modules = {}
    while reader.peek():
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        modules[module.name] = module
        reader.skip_to(";")
        while reader.peek() and reader.peek() != "endmodule":
            word = reader.take()
            if word in DIRECTIONS or word in ("wire", "reg", "tri"):
                indices = reader.range()
                while True:
                    name = reader.take()
                    if indices is not None:
                        module.ranges[name] = indices
                    if word in DIRECTIONS:
                        for bit in ([f"{name}[{index}]" for index in indices] if indices is not None else [name]):
                            module.ports[bit] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = reader.bits(module)
                reader.take("=")
                right = reader.bits(module)
                reader.take(";")
                for target, source in zip(left, right):
                    module.instances[f"assign:{target}"] = ("assign", {"A": source, "Y": target})
            else:
                instance = reader.take()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    nets = [] if reader.peek() == ")" else reader.bits(module)
                    reader.take(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[instance] = (word, pins)
        reader.take("endmodule")
    if not modules:
        raise ValueError(f"{path} holds no module")
    module = modules[top] if top else list(modules.values())[-1]
    for instance, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            module.loads.setdefault(net, []).append((instance, pin))
    return module


# LIBERTY
def pin_directions(platform, corner="SS"):
    directions = {"assign": {"A": "input", "Y": "output"}}
    library = pathlib.Path(platform) / "lib" / "NLDM"
    files = sorted(library.glob(f"asap7sc7p5t_*VT_{corner}_nldm_2*.lib*")) + sorted(library.glob("fakeram*.lib"))
    if not files:
        raise FileNotFoundError(f"no Liberty files in {library}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = directions.setdefault(found.group(1), {})
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell is not None and pin is not None:
                    cell[pin] = found.group(1)
    return directions


class Design:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.drivers = {}
        for instance, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (instance, pin)

    def direction(self, master, pin):
        cell = self.directions.get(master, {})
        return cell.get(pin) or cell.get(pin.split("[")[0], "input")

    def master(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.module.instances[instance][1].get(pin)


REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|assign)")


# SLVT SHARE
def cell_flavor(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return found.group(1) if found else None


def slvt(arguments):
    failures = 0
    for entry in arguments.netlist:
        level, path = entry.split("=", 1)
        if not pathlib.Path(path).exists():
            print(f"FAIL slvt {level}: {path} is missing")
            failures += 1
            continue
        module = read_netlist(path, level)
        counts = {"SL": 0, "L": 0, "R": 0}
        for master, _ in module.instances.values():
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            flavor = cell_flavor(master)
            if flavor:
                counts[flavor] += 1
        cells = sum(counts.values())
        if not cells:
            print(f"FAIL slvt {level}: no kit cells in {path}")
            failures += 1
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt {level}: {counts['SL']} SLVT of {cells} cells, {share:.2f}%, at most {arguments.limit:g}% "
              f"(LVT {counts['L']}, RVT {counts['R']})")
    return failures


# SCAN CHAINS
SYNC_FIRST_STAGE = re.compile(r"sync\w*[./]stage1(?![\w])")


def read_chain_list(path):
    stated, members = {}, {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$", line)
        if found:
            stated[int(found.group(1))] = (found.group(2), found.group(3), found.group(4), int(found.group(5)))
            continue
        found = re.match(r"flop\s+(\d+)\s+(\S+)\s*$", line)
        if found:
            members.setdefault(int(found.group(1)), []).append(found.group(2).replace("\\", ""))
    return stated, members


def clock_root(design, net, cache):
    start, inverted, seen = net, False, set()
    while net not in cache:
        if net in seen:
            return "loop:" + start
        seen.add(net)
        if design.module.ports.get(net) == "input":
            root = net
            break
        driver = design.drivers.get(net)
        if driver is None:
            root = "undriven:" + net
            break
        instance, pin = driver
        master = design.master(instance)
        if master.startswith("ICG"):
            net = design.net(instance, "CLK")
        elif REPEATER.match(master):
            inverted ^= "INV" in master
            net = design.net(instance, "A")
        else:
            root = f"{instance}/{pin}"
            break
    else:
        root = cache[net]
    cache[start] = root
    return root + (" inverted" if inverted else "")


# The scan loads reached from a net through repeaters: SI pins of flops, and scan output ports. A flop's
# output also reaches its functional loads, and through repeaters even a functional output port.
def scan_loads(design, net):
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.module.ports.get(net) == "output" and net.startswith("scan_out"):
            found.append(("port", net))
        for instance, pin in design.module.loads.get(net, []):
            master = design.master(instance)
            if pin == "SI":
                found.append(("flop", instance))
            elif REPEATER.match(master) and design.direction(master, pin) == "input":
                for output, other in design.module.instances[instance][1].items():
                    if design.direction(master, output) == "output":
                        waiting.append(other)
    return found


def trace_chain(design, scan_in, scan_out, limit):
    flops, net = [], scan_in
    while len(flops) <= limit:
        loads = scan_loads(design, net)
        if len(loads) != 1:
            return flops, f"{len(loads)} scan loads after {flops[-1] if flops else scan_in}"
        kind, name = loads[0]
        if kind == "port":
            return flops, None if name == scan_out else f"ends on {name}, not {scan_out}"
        flops.append(name)
        pins = design.module.instances[name][1]
        net = pins.get("QN") or pins.get("Q")
        if net is None:
            return flops, f"{name} drives no scan output"
    return flops, f"no end within {limit} flops"


def chains(arguments):
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        print(f"FAIL chains {arguments.level}: {text}")

    for path in (arguments.chains, arguments.netlist):
        if not pathlib.Path(path).exists():
            fail(f"{path} is missing")
            return failures
    stated, members = read_chain_list(arguments.chains)
    if not stated:
        fail(f"no chains in {arguments.chains}")
        return failures
    design = Design(read_netlist(arguments.netlist, arguments.level), pin_directions(arguments.platform))
    cache, longest, total = {}, 0, 0
    for index in sorted(stated):
        scan_in, scan_out, domain, length = stated[index]
        listed = members.get(index, [])
        longest = max(longest, len(listed))
        total += len(listed)
        if len(listed) > arguments.max_length:
            fail(f"chain {index} has {len(listed)} flops, at most {arguments.max_length}")
        if len(listed) != length:
            fail(f"chain {index} lists {len(listed)} flops but states {length}")
        missing = [name for name in listed if name not in design.module.instances]
        if missing:
            fail(f"chain {index}: {len(missing)} listed flops are not in the netlist, first {missing[0]}")
        roots = sorted({clock_root(design, design.net(name, "CLK") or "", cache) for name in listed if name not in missing})
        if len(roots) != 1 or roots[0] != domain:
            fail(f"chain {index} is clocked by {{{' '.join(roots)}}}, stated {domain}")
        if listed and SYNC_FIRST_STAGE.search(listed[-1]):
            fail(f"chain {index} ends on the synchronizer first stage {listed[-1]}")
        traced, problem = trace_chain(design, scan_in, scan_out, 10 * arguments.max_length)
        if problem:
            fail(f"chain {index} from {scan_in}: {problem}")
        elif traced != listed:
            position = next((at for at, (one, other) in enumerate(zip(traced, listed)) if one != other), min(len(traced), len(listed)))
            fail(f"chain {index} in the netlist ({len(traced)} flops) differs from the list at position {position}")
        elif SYNC_FIRST_STAGE.search(traced[-1] if traced else ""):
            fail(f"chain {index} ends on the synchronizer first stage {traced[-1]} in the netlist")
    if failures == 0:
        print(f"PASS chains {arguments.level}: {len(stated)} chains, {total} flops, longest {longest} "
              f"(at most {arguments.max_length}), one clock each, traced in {arguments.netlist}")
    return failures


# IR DROP SUM
def rail_drops(path):
    report = json.loads(pathlib.Path(path).read_text())
    check = report.get("checks", {}).get("ir", {})
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path} has no drop/NET items under the check ir ({check.get('status', 'not run')})")
    return drops, check.get("status")


def ir(arguments):
    failures = 0
    levels = {}
    for level, path in (("partition", arguments.part_report), ("top", arguments.top_report)):
        if not pathlib.Path(path).exists():
            print(f"FAIL ir: {path} is missing")
            failures += 1
            continue
        try:
            levels[level], status = rail_drops(path)
        except (ValueError, json.JSONDecodeError) as error:
            print(f"FAIL ir: {error}")
            failures += 1
            continue
        print(f"note ir: {level} {path}: check ir {status}, " + ", ".join(f"{net} {value:g}%" for net, value in sorted(levels[level].items())))
    if failures:
        return failures
    for net in sorted(set(levels["partition"]) | set(levels["top"])):
        if net not in levels["partition"] or net not in levels["top"]:
            print(f"FAIL ir {net}: analysed at one level only")
            failures += 1
            continue
        part, top = levels["partition"][net], levels["top"][net]
        total = part + top
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir {net}: partition {part:.3f}% + top {top:.3f}% = {total:.3f}% of the supply, at most {arguments.limit:g}%")
    return failures


# UTILIZATION
def goal_bars(config, figure):
    bars, waiting, seen = [], [pathlib.Path(config)], set()
    while waiting:
        path = waiting.pop()
        if path in seen:
            continue
        seen.add(path)
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        waiting.extend(pathlib.Path(name) for name in ([include] if isinstance(include, str) else include))
        for goal in data.get("goal", []):
            if goal.get("figure") == figure:
                bars.append((path, goal))
    return bars


def utilization(arguments):
    if not pathlib.Path(arguments.stats).exists():
        print(f"FAIL utilization: {arguments.stats} is missing")
        return 1
    stats = {}
    for line in pathlib.Path(arguments.stats).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            stats[words[0]] = float(words[1])
    needed = ("core_area_um2", "cell_area_um2", "tap_area_um2", "macro_area_um2")
    if any(name not in stats for name in needed) or stats["core_area_um2"] <= 0:
        print(f"FAIL utilization: {arguments.stats} lacks one of {', '.join(needed)}")
        return 1
    used = stats["cell_area_um2"] + stats["tap_area_um2"] + stats["macro_area_um2"]
    share = 100.0 * used / stats["core_area_um2"]
    print(f"note utilization {arguments.level}: {share:.2f}% (cells {stats['cell_area_um2']:.1f}, taps {stats['tap_area_um2']:.1f}, "
          f"macros {stats['macro_area_um2']:.1f} of a {stats['core_area_um2']:.1f} um2 core), planned {arguments.planned:g}%")
    if arguments.report and pathlib.Path(arguments.report).exists():
        figures = json.loads(pathlib.Path(arguments.report).read_text()).get("figures", {})
        if "utilisation_pct" in figures:
            print(f"note utilization {arguments.level}: sign-off reads utilisation_pct {figures['utilisation_pct']}")
    failures = 0
    bars = goal_bars(arguments.config, "utilisation_pct")
    for path, goal in bars:
        low, high = goal.get("min", float("-inf")), goal.get("max", float("inf"))
        verdict = "PASS" if low <= share <= high else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} utilization {arguments.level}: {share:.2f}% against the goal in {path} (min {low:g}, max {high:g})")
    if not bars:
        print(f"PASS utilization {arguments.level}: informational, no goal on utilisation_pct in {arguments.config} or its includes")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("slvt")
    command.add_argument("--netlist", action="append", required=True, help="LEVEL=final.v")
    command.add_argument("--limit", type=float, default=25.0)
    command.set_defaults(run=slvt)

    command = commands.add_parser("chains")
    command.add_argument("--level", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--max-length", type=int, default=250)
    command.set_defaults(run=chains)

    command = commands.add_parser("ir")
    command.add_argument("--part-report", required=True)
    command.add_argument("--top-report", required=True)
    command.add_argument("--limit", type=float, default=3.0)
    command.set_defaults(run=ir)

    command = commands.add_parser("utilization")
    command.add_argument("--level", required=True)
    command.add_argument("--stats", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--report")
    command.add_argument("--planned", type=float, default=52.0)
    command.set_defaults(run=utilization)

    arguments = parser.parse_args()
    failures = arguments.run(arguments)
    print(f"{arguments.command}: {'FAIL' if failures else 'PASS'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
