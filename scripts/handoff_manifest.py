#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import shutil
import struct
import sys
import tomllib

MANIFEST = "MANIFEST.sha256"
ESTIMATE = "estimate, abstract SRAM models"

# Figures of the check power, with their units, in the order they are listed
POWER_FIGURES = (
    ("power_mw", "power, total", "mW"),
    ("macro_power_mw", "power, memory macros", "mW"),
    ("internal_power_mw", "power, internal", "mW"),
    ("switching_power_mw", "power, switching", "mW"),
    ("leakage_power_mw", "power, leakage", "mW"),
    ("clock_power_mw", "power, clock network", "mW"),
    ("sequential_power_mw", "power, sequential cells", "mW"),
    ("combinational_power_mw", "power, combinational cells", "mW"),
    ("workload_energy_nj", "energy of the workload run", "nJ"),
)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(texts, separator="="):
    found = []
    for text in texts:
        if separator not in text:
            raise SystemExit(f"FAIL handoff: {text!r} is not of the form A{separator}B")
        found.append(tuple(text.split(separator, 1)))
    return found


def read_report(path):
    if not pathlib.Path(path).exists():
        return None, f"{path} is missing"
    try:
        return json.loads(pathlib.Path(path).read_text()), None
    except json.JSONDecodeError as error:
        return None, f"{path} is unreadable ({error})"


# COPY
# Every source is looked for before anything is copied, so one run names all that is missing.
def copy(arguments):
    wanted = pairs(arguments.files)
    missing = [source for source, _ in wanted if not pathlib.Path(source).is_file()]
    for source in missing:
        print(f"FAIL handoff: {source} is missing")
    if missing:
        return len(missing)
    for source, target in wanted:
        destination = pathlib.Path(arguments.into) / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
    print(f"handoff: {len(wanted)} files copied into {arguments.into}")
    return 0


# POWER AND DROP
def power(arguments):
    reports, limits, failures = {}, {}, 0
    for level, path in pairs(arguments.report):
        reports[level], problem = read_report(path)
        if problem:
            print(f"FAIL handoff-power: {problem}")
            failures += 1
        elif not {"power", "ir"} <= set(reports[level].get("checks", {})):
            print(f"FAIL handoff-power: {path} has no power or ir check")
            failures += 1
    for level, path in pairs(arguments.limits):
        if not pathlib.Path(path).exists():
            print(f"FAIL handoff-power: {path} is missing")
            failures += 1
            continue
        limits[level] = tomllib.loads(pathlib.Path(path).read_text())
    if failures:
        return failures

    rows = []
    drops = {}
    for level, report in reports.items():
        power_check = report["checks"]["power"]
        ir_check = report["checks"]["ir"]
        figures = power_check.get("figures", {})
        total_status = next((item["status"] for item in power_check.get("items", []) if item.get("name") == "total"), "-")
        for key, label, unit in POWER_FIGURES:
            if key not in figures:
                print(f"FAIL handoff-power: the power check of {level} gives no {key}")
                failures += 1
                continue
            rows.append((level, label, f"{figures[key]['value']:.2f} {unit}", "-", total_status if key == "power_mw" else "-"))
        bar = limits.get(level, {}).get("limits", {}).get("ir_drop_pct")
        found = 0
        for item in ir_check.get("items", []):
            net = re.match(r"drop/(\S+)$", item.get("name", ""))
            value = re.match(r"\s*([-+0-9.eE]+) %.*?([0-9.]+) mV at (.*)$", item.get("text", ""))
            if not net or not value:
                continue
            found += 1
            drops.setdefault(net.group(1), {})[level] = float(value.group(1))
            rows.append((level, f"static drop {net.group(1)}, worst at {value.group(3)}",
                         f"{float(value.group(1)):.3f} % ({value.group(2)} mV)", f"{bar:g} %" if bar is not None else "-",
                         item.get("status", "-")))
        if not found:
            print(f"FAIL handoff-power: the ir check of {level} gives no drop/NET item ({ir_check.get('status', 'not run')})")
            failures += 1
    if failures:
        return failures
    for net, levels in sorted(drops.items()):
        if set(levels) != set(reports):
            print(f"FAIL handoff-power: {net} is analysed at {', '.join(sorted(levels))} only")
            failures += 1
            continue
        total = sum(levels.values())
        rows.append(("unit", f"static drop {net}, sum of the levels", f"{total:.3f} %", f"{arguments.sum_limit:g} %",
                     "pass" if total <= arguments.sum_limit else "fail"))
    if failures:
        return failures

    lines = [
        "Power and static IR drop of both levels, from their sign-off reports",
        "",
        "Every figure below is an estimate. The memory macros are abstract fakeram models, whose power is only what",
        "their Liberty and the analysis figures below give, and the drop follows from that power. The top's power counts",
        "every partition with its own run's power, so it is the unit's.",
        "",
    ]
    heading = ("level", "figure", "value", "limit", "check")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(5)]
    for row in [heading] + rows:
        level, label, value, bar, status = row
        lines.append(f"{level:<{widths[0]}}  {label:<{widths[1]}}  {value:>{widths[2]}}  {bar:>{widths[3]}}  "
                     f"{status:<{widths[4]}}  {'basis' if row is heading else ESTIMATE}")
    lines.append("")
    lines.append("Analysis figures of the memory macros (power.macro_mw):")
    for level, data in limits.items():
        macros = data.get("power", {}).get("macro_mw", {})
        if macros:
            lines.append(f"  {level}: " + ", ".join(f"{name} {value:g} mW" for name, value in macros.items()))
    lines.append("")
    lines.append("Reports:")
    for level, path in pairs(arguments.report):
        report = reports[level]
        gds = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")}
        lines.append(f"  {level}: {path}, verdict {report.get('verdict')}, judged "
                     + ", ".join(f"{key} (sha256 {value[:16]})" for key, value in sorted(gds.items())))
        for check in ("power", "ir"):
            lines.append(f"    check {check}: {report['checks'][check]['status']}")
            for item in report["checks"][check].get("items", []):
                if item.get("status") != "pass":
                    lines.append(f"      {item.get('status')} {item.get('name')}: {item.get('text')}")
            for note in report["checks"][check].get("notes", []):
                lines.append(f"      note: {note}")
        for item in report["checks"]["power"].get("items", []):
            if item.get("name") == "total":
                lines.append(f"    power total: {item.get('text')}, a run of {report['figures'].get('workload_ns', 0):g} ns")
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"handoff-power: {len(rows)} figures, each marked as an estimate, written to {arguments.out}")
    return 0


# SOURCES
# The cell in a GDS as its element count and the cells it references. KLayout rewrites a cell when it
# merges a GDS, so its bytes differ from the block's own stream while these stay.
def gds_cells(path):
    data = pathlib.Path(path).read_bytes()
    cells, name, at = {}, None, 0
    while at + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, at)
        if length < 4:
            break
        if record == 0x06:
            name = data[at + 4:at + length].rstrip(b"\0").decode()
            cells[name] = [0, set()]
        elif record in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D, 0x2E) and name:
            cells[name][0] += 1
        elif record == 0x12 and name:
            cells[name][1].add(data[at + 4:at + length].rstrip(b"\0").decode())
        at += length
    return cells


def sources(arguments):
    root = pathlib.Path(arguments.dir)
    reports, lines, failures, mismatches = {}, [], 0, []
    for level, path in pairs(arguments.report):
        reports[level], problem = read_report(path)
        if problem:
            print(f"FAIL handoff-sources: {problem}")
            failures += 1
    if failures:
        return failures
    hashes = {}

    def hashed(path):
        if path not in hashes:
            hashes[path] = sha256(path)
        return hashes[path]

    # Views against the inputs that each level's sign-off judged
    lines.append(f"{'hand-off file':<34} {'sign-off':<9} {'judged input':<36} {'sha256 here':<16} {'sha256 judged':<16} verdict")
    for target, judged in pairs(arguments.judged):
        level, key = judged.split(":", 1)
        path = root / target
        if not path.is_file():
            print(f"FAIL handoff-sources: {path} is missing")
            failures += 1
            continue
        expected = reports[level].get("inputs", {}).get(key)
        if expected is None:
            print(f"FAIL handoff-sources: the sign-off report of {level} lists no input {key}")
            failures += 1
            continue
        here = hashed(path)
        verdict = "same" if here == expected else "differs"
        lines.append(f"{target:<34} {level:<9} {key:<36} {here[:16]:<16} {expected[:16]:<16} {verdict}")
        if verdict == "differs":
            mismatches.append(f"{target} is not the {key} that the sign-off of {level} judged")

    # The partition's layout inside the top's GDS
    for merged in arguments.merged:
        top_gds, rest = merged.split(":", 1)
        cell, part_gds = rest.split("=", 1)
        top_cells, part_cells = gds_cells(root / top_gds), gds_cells(root / part_gds)
        if cell not in top_cells or top_cells[cell][0] == 0:
            print(f"FAIL handoff-sources: {top_gds} holds no layout of {cell}, so it was not merged with the partition's GDS")
            failures += 1
            continue
        if cell not in part_cells:
            print(f"FAIL handoff-sources: {part_gds} has no cell {cell}")
            failures += 1
            continue
        inside, own = top_cells[cell], part_cells[cell]
        same = inside[0] == own[0] and inside[1] == own[1]
        lines.append("")
        lines.append(f"{cell} in {top_gds}: {inside[0]} elements, {len(inside[1])} cells referenced; "
                     f"in {part_gds}: {own[0]} elements, {len(own[1])} cells referenced; {'same' if same else 'differs'}")
        if not same:
            mismatches.append(f"{top_gds} was merged with another layout of {cell} than {part_gds}")

    # Flat timing: its recorded inputs, their content and their age against the sessions' results
    if arguments.flat:
        flat = pathlib.Path(arguments.flat)
        recorded = flat / "inputs.txt"
        if not recorded.exists():
            print(f"FAIL handoff-sources: {recorded} is missing")
            return failures + 1
        inputs = recorded.read_text().split()
        results = [flat / session / "results.tsv" for session in arguments.sessions]
        oldest = min((path.stat().st_mtime for path in results if path.exists()), default=None)
        if oldest is None:
            print(f"FAIL handoff-sources: no results.tsv of {', '.join(arguments.sessions)} in {flat}")
            return failures + 1
        lines.append("")
        lines.append(f"Flat timing inputs recorded in {recorded}:")
        seen = set()
        for name in dict.fromkeys(inputs):
            path = pathlib.Path(name)
            if not path.is_file():
                print(f"FAIL handoff-sources: {name}, an input of the flat sessions, is missing, so their age cannot be judged")
                failures += 1
                continue
            newer = path.stat().st_mtime > oldest
            here = hashed(path)
            matching = [target for target in arguments.flat_view if hashed(root / target) == here]
            seen.update(matching)
            lines.append(f"  {name:<48} {here[:16]}  {'= ' + ', '.join(matching) if matching else ''}"
                         f"{'  newer than the results' if newer else ''}")
            if newer:
                mismatches.append(f"{name} changed after the flat sessions ran")
        for target in arguments.flat_view:
            if target not in seen:
                mismatches.append(f"the flat sessions read no file with the content of {target}")

    if failures:
        return failures
    if mismatches:
        header = ["MIXED: these views do not all come from one build and its sign-off runs."]
        header += [f"  {text}" for text in mismatches]
    else:
        header = ["Every view here is the one that its level's sign-off run and the flat sessions read."]
    pathlib.Path(arguments.out).write_text("\n".join(header + [""] + lines) + "\n")
    for text in mismatches:
        print(f"{'note' if arguments.mixed else 'FAIL'} handoff-sources: {text}")
    if mismatches and not arguments.mixed:
        print("handoff-sources: set HANDOFF_MIXED=1 to hand off views of different runs, with the mismatches listed in "
              f"{arguments.out}")
        return len(mismatches)
    print(f"handoff-sources: {len(mismatches)} mismatches, written to {arguments.out}")
    return 0


# MANIFEST
def listed_files(root):
    return sorted(str(path.relative_to(root)) for path in root.rglob("*") if path.is_file() and path.name != MANIFEST)


def write(arguments):
    root = pathlib.Path(arguments.dir)
    names = listed_files(root)
    if not names:
        print(f"FAIL handoff-manifest: {root} holds no file")
        return 1
    text = "".join(f"{sha256(root / name)}  {name}\n" for name in names)
    (root / MANIFEST).write_text(text)
    print(f"handoff-manifest: {len(names)} files in {root / MANIFEST}")
    return 0


def verify(arguments):
    root = pathlib.Path(arguments.dir)
    manifest = root / MANIFEST
    if not manifest.exists():
        print(f"FAIL handoff-verify: {manifest} is missing")
        return 1
    listed = {}
    for line in manifest.read_text().splitlines():
        digest, _, name = line.partition("  ")
        listed[name] = digest
    failures = 0
    present = set(listed_files(root))
    for name in sorted(present - set(listed)):
        print(f"FAIL handoff-verify: {name} is not in the manifest")
        failures += 1
    for name, digest in sorted(listed.items()):
        if name not in present:
            print(f"FAIL handoff-verify: {name} is missing")
            failures += 1
        elif sha256(root / name) != digest:
            print(f"FAIL handoff-verify: {name} differs from the manifest")
            failures += 1
    if not failures:
        print(f"PASS handoff-verify: {len(listed)} files of {manifest} unchanged")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("copy")
    command.add_argument("--into", required=True)
    command.add_argument("files", nargs="+", help="SOURCE=TARGET, the target relative to --into")
    command.set_defaults(run=copy)

    command = commands.add_parser("power")
    command.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    command.add_argument("--limits", action="append", required=True, help="LEVEL=NAME.limits.toml")
    command.add_argument("--sum-limit", type=float, required=True, help="static drop of both levels together, %%")
    command.add_argument("--out", required=True)
    command.set_defaults(run=power)

    command = commands.add_parser("sources")
    command.add_argument("--dir", required=True)
    command.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    command.add_argument("--judged", action="append", default=[], help="FILE=LEVEL:INPUT, FILE relative to --dir")
    command.add_argument("--merged", action="append", default=[], help="TOP_GDS:CELL=PART_GDS, relative to --dir")
    command.add_argument("--flat", help="folder of the flat timing sessions")
    command.add_argument("--sessions", nargs="*", default=[])
    command.add_argument("--flat-view", action="append", default=[], help="a view, relative to --dir, that the flat sessions read")
    command.add_argument("--mixed", type=int, default=0)
    command.add_argument("--out", required=True)
    command.set_defaults(run=sources)

    command = commands.add_parser("write")
    command.add_argument("dir")
    command.set_defaults(run=write)

    command = commands.add_parser("verify")
    command.add_argument("dir")
    command.set_defaults(run=verify)

    arguments = parser.parse_args()
    sys.exit(1 if arguments.run(arguments) else 0)


if __name__ == "__main__":
    main()
