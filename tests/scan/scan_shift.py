#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Icarus: a random pattern goes through every chain and is checked at scan_out."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACRO_MODELS = sorted((ROOT / "rtl/mem/models").glob("*.v"))
MARGIN = 64  # cycles shifted beyond the longest chain


def read_chains(path):
    """{scan port index: (length, [flop names])} of a chain list."""
    chains = {}
    flops = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            chains[int(words[1])] = int(words[-1])
        elif words[:1] == ["flop"]:
            flops.setdefault(int(words[1]), []).append(words[2])
    for index, length in chains.items():
        if len(flops.get(index, [])) != length:
            sys.exit(f"{path}: chain {index} lists {len(flops.get(index, []))} flops, {length} stated")
    return {index: (length, flops[index]) for index, length in chains.items()}


def verilog_name(name):
    """An odb instance name as a Verilog identifier."""
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else f"\\{plain} "


def module_text(netlist, module):
    match = re.search(rf"^module\s+{module}\b.*?^endmodule", netlist, re.M | re.S)
    if not match:
        sys.exit(f"module {module} not found in the netlist")
    return match.group(0)


def ports(netlist, module):
    """[(direction, width, name)] of a module in a netlist."""
    found = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module_text(netlist, module), re.M):
        found.append((direction, int(msb) - int(lsb) + 1 if msb else 1, name))
    return found


def expression_bits(expression, port):
    """Top port bit indices, LSB first, of a connection such as port[79:40] or {port[3], port[2]}."""
    items = [item.strip() for item in expression.strip().strip("{}").split(",")]
    bits = []
    for item in reversed(items):
        match = re.fullmatch(rf"\\?{port}\[(\d+)(?::(\d+))?\]", item)
        if not match:
            return None
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        bits += list(range(low, high + 1)) if high >= low else list(range(low, high - 1, -1))
    return bits


def partition_ports(top_netlist, part_chains):
    """{top scan port index: length} for the chains that run through the partitions."""
    lengths = {}
    for instance, body in re.findall(r"^\s*rbu_part\s+(\\?\S+)\s*\((.*?)\);", top_netlist, re.M | re.S):
        for direction in ("scan_in", "scan_out"):
            bits = {}
            bus = re.search(rf"\.{direction}\s*\(([^()]*)\)", body)
            if bus:
                bits = dict(enumerate(expression_bits(bus.group(1), direction) or []))
            for offset, expression in re.findall(rf"\.\\{direction}\[(\d+)\]\s*\(([^()]*)\)", body):
                found = expression_bits(expression, direction)
                if found and len(found) == 1:
                    bits[int(offset)] = found[0]
            if sorted(bits) != list(range(len(part_chains))):
                sys.exit(f"{instance}: {direction} does not reach the top's {direction} bit by bit")
            for offset, index in bits.items():
                length = part_chains[offset][0]
                if lengths.setdefault((direction, index), length) != length:
                    sys.exit(f"scan port {index} reaches two partition chains")
    inputs = {index: length for (direction, index), length in lengths.items() if direction == "scan_in"}
    outputs = {index: length for (direction, index), length in lengths.items() if direction == "scan_out"}
    if inputs != outputs:
        sys.exit("partition scan_in and scan_out bits do not pair up")
    return inputs


def cell_models(work, masters):
    """Verilog of the kit cells from their Liberty, of the clock gates, which Liberty leaves to a statetable, and of the taps."""
    path = work / "cells.v"
    if not path.exists():
        libraries = [str(lib) for group in LIB_GROUPS for flavour in ("L", "R", "SL") for lib in LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_2*.lib*")]
        script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libraries) + f"write_verilog -noattr {path}\n"
        (work / "cells.ys").write_text(script)
        subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], check=True)
    text = path.read_text()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    gates = []
    for master in sorted(masters):
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) and master not in defined:
            gates.append(f"module {master} ();\nendmodule\n")
        elif master.startswith("ICG") and master not in defined:
            gates.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enabled;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;\n"
                         "  assign GCLK = CLK & enabled;\n"
                         "endmodule\n")
    (work / "clock_gates.v").write_text("".join(gates))
    missing = {master for master in masters if not master.startswith(("ICG", "TAPCELL", "FILLER", "DECAP")) and master not in defined}
    if missing:
        sys.exit(f"no model for {sorted(missing)}")
    return [path, work / "clock_gates.v"]


def break_chain(netlist, name):
    """The netlist with the SI pin of one flop tied low."""
    pattern = re.compile(rf"(\bSDFH\w+\s+{re.escape(verilog_name(name))}\s*\(.*?\.SI\()([^)]*)(\))", re.S)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist, count=1)
    if not count:
        sys.exit(f"flop {name} not found in the netlist")
    return broken


def testbench(module, port_list, lengths, width):
    longest = max(lengths.values())
    cycles = longest + MARGIN
    connections = []
    for direction, port_width, name in port_list:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in ("clk", "apb_clk"):
            value = "clock"
        elif name in ("rst_n", "apb_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{port_width}'d0"
        connections.append(f"    .{name}({value})")
    instance = ",\n".join(connections)
    checks = "\n".join(f"    length[{index}] = {length};" for index, length in sorted(lengths.items()))
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int length [CHAINS];
  int errors [CHAINS];
  int failed;

  {module} dut (
{instance}
  );

  always #5 clock = ~clock;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
      errors[i] = 0;
    end
{checks}
    for (int t = 0; t < CYCLES; t++) begin
      for (int i = 0; i < CHAINS; i++) pattern[t][i] = $urandom % 2;
    end
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      scan_in = pattern[t];
      @(posedge clock);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] > 0 && t >= length[i] - 1) begin
          if (scan_out[i] !== (pattern[t - length[i] + 1][i] ^ (length[i] % 2))) errors[i]++;
        end
      end
    end
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] != 0) begin
        $display("chain %0d: %0d of %0d bits wrong at scan_out", i, errors[i], CYCLES - length[i] + 1);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains, %0d cycles", {len(lengths)}, CYCLES);
    else $display("SCAN FAIL: %0d of %0d chains", failed, {len(lengths)});
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rbu_part", "rbu_top"])
    parser.add_argument("--netlist", help="stitched netlist (default build/LEVEL/scan_stitched.v)")
    parser.add_argument("--chains", help="chain list (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--part-netlist", default="build/rbu_part/scan_stitched.v", help="partition netlist, for the top")
    parser.add_argument("--part-chains", default="build/rbu_part/scan_chains.txt", help="partition chain list, for the top")
    parser.add_argument("--break-chain", type=int, help="tie low the SI of the middle flop of this chain, which must then fail")
    parser.add_argument("--work", help="scratch folder (default build/LEVEL/scan_shift)")
    args = parser.parse_args()

    os.chdir(ROOT)
    netlist_path = Path(args.netlist or f"build/{args.level}/scan_stitched.v")
    chains = read_chains(args.chains or f"build/{args.level}/scan_chains.txt")
    work = Path(args.work or f"build/{args.level}/scan_shift")
    work.mkdir(parents=True, exist_ok=True)
    netlist = netlist_path.read_text()
    sources = []

    lengths = {index: length for index, (length, _) in chains.items()}
    if args.level == "rbu_top":
        part_netlist = Path(args.part_netlist).read_text()
        part_lengths = partition_ports(netlist, read_chains(args.part_chains))
        if set(part_lengths) & set(lengths):
            sys.exit("a scan port is on a top chain and a partition chain")
        lengths.update(part_lengths)
        part_file = work / "rbu_part.v"
        part_file.write_text(part_netlist)
        sources.append(part_file)
        netlist += "\n" + part_netlist

    if args.break_chain is not None:
        names = chains[args.break_chain][1]
        name = names[len(names) // 2]
        print(f"breaking chain {args.break_chain} at {name}")
        netlist_text = break_chain(netlist_path.read_text(), name)
    else:
        netlist_text = netlist_path.read_text()
    dut_file = work / f"{args.level}.v"
    dut_file.write_text(netlist_text)

    port_list = ports(netlist_text, args.level)
    width = next((port_width for direction, port_width, name in port_list if name == "scan_in"), 0)
    if sorted(lengths) != list(range(width)):
        sys.exit(f"the chains cover scan ports {sorted(lengths)[:8]}..., the netlist has {width}")
    if max(lengths.values()) > 250:
        sys.exit(f"a chain of {max(lengths.values())} flops, more than 250")

    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(args.level, port_list, lengths, width))
    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       *map(str, cell_models(work, masters)), *map(str, MACRO_MODELS), *map(str, sources), str(dut_file), str(bench)]
    subprocess.run(compile_command, check=True)
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    print(result.stdout, end="")
    passed = result.returncode == 0 and "SCAN PASS" in result.stdout and "SCAN FAIL" not in result.stdout
    if args.break_chain is not None:
        if passed:
            sys.exit("the broken chain was not detected")
        print(f"broken chain {args.break_chain} detected, as it must be")
        return
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
