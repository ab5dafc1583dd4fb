#!/usr/bin/env python3
"""Four-state reset simulation of rbu_top in Icarus, with every flop and memory word unknown at the start."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
FIFO_PATCH = HERE / "fifo_count_no_reset.patch"
ARBITER_PATCH = HERE / "arbiter_signed_index.patch"
RUN_SECONDS = 300

# Internal control state that must be known after release, found by name so that no instance path
# is fixed: FIFO counts, ray-slot state, credits, busy flags and every handshake valid and ready.
# Registered reads of slot and entry state are left out, because their address is unknown while
# no command waits and they are used only together with their command's valid. So are the hit
# predicates of the intersection datapath (det_valid, u_valid and so on), which are functions of
# operand data that holds no reset and are used only in a cycle with done.
STATE_NAMES = re.compile(r"^(count|state|credit|xfer_req|\w*busy|\w*_full|\w*_valid|\w*_ready)$")
READ_RESULTS = re.compile(r"^(read_\w+|d_hit_valid|det_valid|u_valid|v_valid|s_valid|distance_valid)$")
STATE_SKIP = re.compile(r"(^|\.)(g_entry|u_ram\w*)(\.|$)")


def fail(message):
    sys.exit(f"FOURSTATE FAIL: {message}")


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} not found")


def need_icarus(name):
    """Icarus 13 or later, since Icarus 12 leaves the delayed inputs of the kit cell models undriven."""
    need_tool(name)
    result = subprocess.run([name, "-V"], capture_output=True, text=True)
    banner = result.stdout + result.stderr
    version = re.search(r"version (\d+)\.", banner)
    if not version or int(version.group(1)) < 13:
        fail(f"{shutil.which(name)} is not Icarus Verilog 13 or later")


def need_file(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    return Path(path)


def break_sources(sources, work, patch):
    """Copies of the RTL files that a fault patch touches, patched under the work folder."""
    need_tool("patch")
    need_file(patch)
    copy = work / "broken"
    shutil.rmtree(copy, ignore_errors=True)
    targets = re.findall(r"^\+\+\+ (?:b/)?(\S+)", patch.read_text(), re.M)
    for target in targets:
        (copy / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / target, copy / target)
    subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(patch)], check=True)
    patched = {str((ROOT / target).resolve()): copy / target for target in targets}
    return [patched.get(str(source.resolve()), source) for source in sources]


def snapshot_values(path):
    """{signal path: value} from the first value section of a VCD file."""
    names = {}
    scope = []
    values = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0] == "$dumpvars":
                break
        for line in vcd:
            text = line.strip()
            if text.startswith("$end"):
                break
            if not text or text.startswith("#"):
                continue
            if text[0] in "bBrR":
                value, code = text[1:].split()
            else:
                value, code = text[0], text[1:]
            for name in names.get(code, []):
                values[name] = value
    return values


def control_state(values):
    """{signal path: value} of the internal control signals in a snapshot."""
    chosen = {}
    for name, value in values.items():
        leaf = name.rsplit(".", 1)[-1]
        if STATE_NAMES.match(leaf) and not READ_RESULTS.match(leaf) and not STATE_SKIP.search(name):
            chosen[name] = value
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/rbu_top.json", help="design file with the RTL list")
    parser.add_argument("--work", default="build/fourstate", help="scratch folder")
    broken = parser.add_mutually_exclusive_group()
    broken.add_argument("--broken", action="store_true", help="remove the FIFO count reset in a copy, which must then fail")
    broken.add_argument("--broken-arbiter", action="store_true",
                        help="give the fetch arbiter its signed round-robin index in a copy, which must then fail")
    args = parser.parse_args()

    os.chdir(ROOT)
    need_icarus("iverilog")
    need_icarus("vvp")
    design = json.loads(need_file(args.design).read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    # Kit cells first, then a timescale for the RTL, which has none of its own.
    cells = [need_file(CELL_DIR / name) for name in CELL_MODELS]
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    rtl = [need_file(name) for name in design["files"]]
    # A hardened partition is a macro of the layout but simulates as its RTL.
    hardened = {Path(name).stem for name in design["files"]}
    macros = [need_file(f"rtl/mem/models/{name}.v") for name in design["macros"] if name not in hardened]
    bench = need_file(HERE / "fourstate_tb.sv")
    if args.broken:
        rtl = break_sources(rtl, work, FIFO_PATCH)
    if args.broken_arbiter:
        rtl = break_sources(rtl, work, ARBITER_PATCH)

    # COMPILE
    start = time.monotonic()
    binary = work / "fourstate.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(binary), "-s", "fourstate_tb",
               *map(str, cells), str(timescale), *map(str, rtl), *map(str, macros), str(bench)]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        messages = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
        print("\n".join(messages[:40]))
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")

    # SIMULATE
    snapshot = work / "snapshot.vcd"
    unknown = []
    snapshot.unlink(missing_ok=True)
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+snapshot={snapshot}"],
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {RUN_SECONDS} s")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    passed = result.returncode == 0 and "OUTPUTS PASS" in result.stdout and "OUTPUTS FAIL" not in result.stdout

    # INTERNAL STATE
    if snapshot.is_file():
        state = control_state(snapshot_values(snapshot))
        unknown = sorted((name, value) for name, value in state.items() if re.search(r"[xXzZ]", value))
        for name, value in unknown[:20]:
            print(f"ERROR after release: {name} = {value}")
        if not state:
            print("STATE FAIL: the snapshot holds no internal control signal")
            passed = False
        elif unknown:
            print(f"STATE FAIL: {len(unknown)} of {len(state)} internal control signals unknown after release")
            passed = False
        else:
            print(f"STATE PASS: {len(state)} internal control signals known after release")
    else:
        print("STATE FAIL: no snapshot of the internal state was written")
        passed = False
    print(f"run time {time.monotonic() - start:.1f} s")

    # The broken run counts only if it failed on an unknown value, not on a crash or a timeout.
    if args.broken:
        if passed or not (unknown or "must be 0 or 1" in result.stdout):
            fail("the FIFO count without reset was not detected")
        print("FOURSTATE PASS: the FIFO count without reset was detected, as it must be")
        return
    # The broken arbiter counts only if a north-row fetch failed while the south-row one passed.
    if args.broken_arbiter:
        north = re.search(r"^ERROR at .*\(fetch, partition [4-7]\)", result.stdout, re.M)
        south = re.search(r"^ERROR at .*\(fetch, partition [0-3]\)", result.stdout, re.M)
        if passed or not north or south:
            fail("the signed round-robin index was not detected")
        print("FOURSTATE PASS: the signed round-robin index was detected, as it must be")
        return
    if not passed:
        fail("unknown control values or a wrong fetch, see above")
    print("FOURSTATE PASS")


if __name__ == "__main__":
    main()
