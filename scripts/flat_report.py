#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

class Judge:
    def __init__(self, check):
        self.check = check
        self.lines = []
        self.failures = 0

    # Every line goes to the summary; a long list is cut short on the terminal only.
    def say(self, text, shown=True):
        self.lines.append(text)
        if shown:
            print(text)

    def passed(self, text):
        self.say(f"PASS {self.check} {text}")

    def failed(self, text, shown=True):
        self.failures += 1
        self.say(f"FAIL {self.check} {text}", shown)

    def failed_list(self, texts, kind, shown=10):
        for index, text in enumerate(texts):
            self.failed(text, index < shown)
        if len(texts) > shown:
            print(f"... {len(texts) - shown} more {kind}, listed in the summary")

    def note(self, text):
        self.say(f"note {self.check} {text}")


def read_session(folder):
    return read_session_file(pathlib.Path(folder) / "results.tsv")


def read_session_file(path):
    if not path.exists():
        return None, path
    records = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        records.setdefault(words[0], []).append(words[1:])
    return records, path


# What every check needs from a session: it ran to the end, on inputs that still stand, with parasitics
def session_sound(judge, folder):
    records, path = read_session(folder)
    label = pathlib.Path(folder).name
    if records is None:
        stopped, _ = read_session_file(pathlib.Path(folder) / "stopped.tsv")
        reasons = [words[0] for words in (stopped or {}).get("error", [])]
        judge.failed(f"{label}: {path} is missing, the session did not run"
                     + (f" ({'; '.join(reasons)})" if reasons else f", see {pathlib.Path(folder) / 'sta.log'}"))
        return None
    for words in records.get("error", []):
        judge.failed(f"{label}: {words[0]}")
    if "end" not in records:
        judge.failed(f"{label}: the session did not finish, see {path.parent}")
        return None
    inputs = {words[0]: words[1] for words in records.get("input", [])}
    judge.note(f"{label}: {inputs.get('top_netlist')} and {inputs.get('part_netlist')}")
    written = path.stat().st_mtime
    for label_name, file in [(words[0], words[1]) for words in records.get("input", [])] + \
                            [(words[0], words[2]) for words in records.get("spef", []) if words[1] == "read"]:
        if not pathlib.Path(file).exists():
            judge.failed(f"{label}: {label_name} {file} has gone since the session")
        elif pathlib.Path(file).stat().st_mtime > written:
            judge.failed(f"{label}: {file} is newer than the session's results, run it again")
    status = {words[0]: words[1] for words in records.get("spef", [])}
    expected = ["rbu_top"] + (records.get("partitions") or [[]])[0]
    missing = [name for name in expected if status.get(name, "missing") == "missing"]
    unreadable = [name for name in expected if status.get(name) == "unreadable"]
    if missing:
        judge.failed(f"{label}: NO PARASITICS for {' '.join(missing)}. This is a development run, not a sign-off result")
    if unreadable:
        judge.failed(f"{label}: parasitics unreadable for {' '.join(unreadable)}, see {path.parent}/sta.log")
    for words in records.get("edit", []):
        judge.note(f"{label}: the netlist or constraints were edited by {words[0]}")
    for unannotated, partial, *unloaded in records.get("annotation", []):
        if int(unannotated) or int(partial):
            judge.failed(f"{label}: {unannotated} unannotated and {partial} partially annotated loaded nets, see {path.parent}/annotation.rpt")
        if unloaded and int(unloaded[0]):
            judge.note(f"{label}: {unloaded[0]} drivers without a load have no parasitics and are left out")
    return records


def number(text):
    try:
        return float(text)
    except ValueError:
        return math.nan


# TIMING
def timing(arguments, judge):
    for folder in arguments.sessions:
        records = session_sound(judge, folder)
        if records is None:
            continue
        label = pathlib.Path(folder).name
        slacks = {words[0]: words[1:] for words in records.get("slack", [])}
        for check in ("setup", "hold"):
            if check not in slacks:
                judge.failed(f"{label}: no {check} slack recorded")
                continue
            worst, total, violations = slacks[check]
            text = f"{label}: {check} WNS {number(worst):.1f} ps, TNS {number(total):.1f} ps, {violations} violating endpoints"
            if math.isnan(number(worst)) or number(worst) < 0 or int(violations) > 0:
                judge.failed(text)
            else:
                judge.passed(text)


# NODE-FETCH BUS
def bus(arguments, judge):
    for folder in arguments.sessions:
        records = session_sound(judge, folder)
        if records is None:
            continue
        label = pathlib.Path(folder).name
        stages = records.get("bus_stages", [[]])[0]
        if len(stages) != arguments.stages:
            judge.failed(f"{label}: {len(stages)} bus stages in the settings, wanted {arguments.stages}")
        exits, traces, slacks = {}, {}, {}
        for bit, port, level in records.get("bus_exit", []):
            exits.setdefault(bit, []).append((port, int(level)))
        for words in records.get("bus_trace", []):
            traces.setdefault(words[0], {})[int(words[1])] = words[2:]
        for bit, segment, check, slack in records.get("bus_slack", []):
            slacks[(bit, int(segment), check)] = number(slack)
        bits = sorted({bit for bit, _, _ in slacks} | set(traces))
        if len(bits) != 257:
            judge.failed(f"{label}: {len(bits)} bus bits traced, wanted 257")

        structure = []
        for bit in bits:
            wanted = bit.replace("nf_in_", "nf_out_")
            reached = exits.get(bit, [])
            if not reached:
                structure.append(f"{bit} never reaches {wanted}")
            for port, level in reached:
                if port != wanted:
                    structure.append(f"{bit} also reaches {port} through {level} registers")
                elif level != arguments.stages:
                    structure.append(f"{bit} reaches {port} through {level} registers, wanted {arguments.stages}")
            for level, registers in sorted(traces.get(bit, {}).items()):
                if level > len(stages):
                    continue
                stage = stages[level - 1]
                strays = [name for name in registers if not (name.startswith(stage + ".") or name.startswith(stage + "/"))]
                if strays:
                    structure.append(f"{bit} register {level} is {strays[0]}, outside {stage}")
        judge.failed_list([f"{label}: {text}" for text in structure], "structural faults", 20)
        if not structure:
            judge.passed(f"{label}: all {len(bits)} bits pass exactly {arguments.stages} registers in {' '.join(stages)}")

        segments = arguments.stages + 1
        for check in ("setup", "hold"):
            misses, untimed, worst = [], [], None
            for bit in bits:
                for segment in range(1, segments + 1):
                    slack = slacks.get((bit, segment, check), math.nan)
                    if math.isnan(slack):
                        untimed.append((bit, segment))
                        continue
                    if worst is None or slack < worst[0]:
                        worst = (slack, bit, segment)
                    if slack < 0:
                        misses.append((slack, bit, segment))
            judge.failed_list([f"{label}: {bit} segment {segment} has no timed {check} path" for bit, segment in untimed],
                              f"untimed {check} segments")
            judge.failed_list([f"{label}: {bit} segment {segment} misses {check} by {-slack:.1f} ps"
                               for slack, bit, segment in sorted(misses)], f"{check} misses")
            if worst is not None:
                text = f"{label}: worst {check} bit {worst[1]}, segment {worst[2]} of {segments}, slack {worst[0]:.1f} ps"
                if misses or untimed:
                    judge.note(text)
                else:
                    judge.passed(text)


# PORT SKEW
def skew(arguments, judge):
    for folder in arguments.sessions:
        records = session_sound(judge, folder)
        if records is None:
            continue
        label = pathlib.Path(folder).name
        means = {words[0]: (number(words[1]), int(words[2])) for words in records.get("skew_mean", [])}
        if "all" not in means or not means["all"][1]:
            judge.failed(f"{label}: no mean clock arrival recorded")
            continue
        mean = means["all"][0]
        judge.note(f"{label}: mean arrival of clk {mean:.1f} ps over {means['all'][1]} registers"
                   + (f", {means['partitions'][0]:.1f} ps over the partitions' {means['partitions'][1]}" if "partitions" in means else ""))
        groups = {}
        for group, side, port, pin, arrival in records.get("skew_register", []):
            groups.setdefault(group, {})[pin] = (side, port, number(arrival))
        for group in ("partition_ports", "top_ports"):
            registers = groups.get(group, {})
            if not registers:
                judge.failed(f"{label}: no registers found on {group.replace('_', ' ')}")
                continue
            unclocked = [pin for pin, (_, _, arrival) in registers.items() if math.isnan(arrival)]
            judge.failed_list([f"{label}: {pin} has no clock arrival" for pin in unclocked], "registers without an arrival")
            clocked = {pin: entry for pin, entry in registers.items() if not math.isnan(entry[2])}
            offsets = sorted(((entry[2] - mean, pin, entry) for pin, entry in clocked.items()), key=lambda item: -abs(item[0]))
            outside = [item for item in offsets if abs(item[0]) > arguments.window_ps]
            for side in sorted({entry[0] for entry in clocked.values()}):
                times = [entry[2] for entry in clocked.values() if entry[0] == side]
                judge.note(f"{label}: {group} {side} side, {len(times)} registers, "
                           f"{min(times) - mean:+.1f} to {max(times) - mean:+.1f} ps from the mean")
            judge.failed_list([f"{label}: {pin} ({side} side of {port}) is {offset:+.1f} ps from the mean, "
                               f"window {arguments.window_ps:g} ps" for offset, pin, (side, port, _) in outside],
                              f"registers outside the window")
            if offsets and not outside:
                offset, pin, _ = offsets[0]
                judge.passed(f"{label}: {len(offsets)} registers on {group.replace('_', ' ')} within {arguments.window_ps:g} ps "
                             f"of the mean, worst {pin} at {offset:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "bus", "skew"))
    parser.add_argument("sessions", nargs="+", help="session folders, each with its results.tsv")
    parser.add_argument("--summary", help="file for the verdict lines")
    parser.add_argument("--stages", type=int, default=4)
    parser.add_argument("--window-ps", type=float, default=30.0)
    arguments = parser.parse_args()

    judge = Judge({"timing": "flat-timing", "bus": "bus-latency", "skew": "port-skew"}[arguments.check])
    {"timing": timing, "bus": bus, "skew": skew}[arguments.check](arguments, judge)
    judge.say(f"{judge.check}: {'FAIL' if judge.failures else 'PASS'}, {judge.failures} failures")
    if arguments.summary:
        pathlib.Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.summary).write_text("\n".join(judge.lines) + "\n")
    sys.exit(1 if judge.failures else 0)


if __name__ == "__main__":
    main()
