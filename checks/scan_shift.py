#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MACRO_MODELS = {
    "fakeregfile_128x64": "views/fakeregfile_128x64.sv",
    "fakeram_256x64": "views/fakeram_256x64.sv",
    "fakeram7_256x32": "views/fakeram7_256x32.sv",
    "fakeram7_64x256": "views/fakeram7_64x256.sv",
    "thermal_sensor": "views/thermal_sensor/thermal_sensor.sv",
}
SHIFT_PERIOD_NS = 5.0
UNLOAD_BITS = 256                  # bits compared at each scan_out once its chain is full
SEED = 7

# The cell models have no delay, so a flop behind a deeper clock buffer chain
# would take its neighbour's new value in the same edge. Every flop output is
# therefore given 10 ps, which is more than any number of zero-delay buffers.
CLOCK_TO_OUTPUT_NS = 0.01
FLOP = re.compile(r"^(SDF|DFF)\w+$")
CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(?:L|R|SL)\b")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.MULTILINE)


def netlist_of(path, work):
    if path.suffix == ".v":
        return path
    out = work / (path.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {out}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not out.exists():
        sys.exit(f"FAIL could not write a netlist from {path}: {result.stderr.strip()[-400:]}")
    return out


def cell_ports(text):
    ports = {}
    for match in re.finditer(r"^module (\w+) \(([^)]*)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, order, body = match.groups()
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.MULTILINE):
            for port in names.split(","):
                directions[port.strip()] = direction
        ports[name] = [(port.strip(), directions[port.strip()]) for port in order.split(",")]
    return ports


def flop_wrapper(name, ports):
    lines = [f"module {name}_shift ({', '.join(p for p, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = []
    for port, direction in ports:
        if direction == "output":
            lines.append(f"  wire {port}_model;")
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_model;")
            connections.append(f".{port}({port}_model)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {name}_ASAP7_75t_R u_model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def modules_of(text):
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.MULTILINE)
        modules[name] = {"body": body, "instances": [cell for cell, _ in instances]}
    return modules


def scan_flops(module, modules):
    count = 0
    for cell in modules[module]["instances"]:
        if cell in modules:
            count += scan_flops(cell, modules)
        elif cell.startswith("SDF"):
            count += 1
    return count


def expected_lengths(entries):
    lengths = {}
    for entry in entries:
        offset, report = entry.split("=", 1)
        for line in Path(report).read_text().splitlines()[1:]:
            fields = line.split()
            if fields:
                lengths[int(offset) + int(fields[0])] = int(fields[1])
    return lengths


def testbench(top, ports, cycles, width):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, msb, lsb, names in ports:
        bits = f"[{msb}:{lsb}] " if msb is not None else ""
        for name in (n.strip() for n in names.split(",")):
            if direction == "input":
                value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
                lines.append(f"  reg {bits}{name} = {value};")
            else:
                lines.append(f"  wire {bits}{name};")
            connections.append(f".{name}({name})")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        f"  {top} dut ({', '.join(connections)});",
        f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        '      $display("OUT %b", scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        '    $display("END");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def chain_length(outputs, bits, first):
    for delay in range(first, len(bits) - UNLOAD_BITS + 1):
        flip = delay & 1
        if all(outputs[cycle + delay] == str(bits[cycle] ^ flip) for cycle in range(len(bits) - delay)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+", type=Path, help="Verilog netlists or databases, the top's first")
    parser.add_argument("--chains", action="append", default=[],
                        help="OFFSET=REPORT: chain lengths from the scan stage, first chain at scan_in[OFFSET]")
    parser.add_argument("--work", type=Path)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"FAIL {tool} is not installed")
    work = arguments.work or Path(tempfile.mkdtemp(prefix="scan_shift_"))
    work.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    # Every threshold voltage maps to the RVT model, and every flop to a
    # wrapper that gives its output the delay above.
    cell_models = [CELL_DIR / name for name in CELL_FILES]
    ports_by_cell = cell_ports((CELL_DIR / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text())
    sources = []
    text = ""
    flops = set()
    for path in arguments.netlists:
        if not path.exists():
            sys.exit(f"FAIL no netlist {path}")
        original = netlist_of(path.resolve(), work).read_text()

        def rename(match):
            if FLOP.match(match.group(1)):
                flops.add(match.group(1))
                return match.group(1) + "_shift"
            return match.group(1) + "_ASAP7_75t_R"

        renamed = CELL.sub(rename, original)
        copy = work / f"netlist_{len(sources)}.v"
        copy.write_text("`timescale 1ns/1ps\n" + renamed)
        sources.append(copy)
        text += renamed
    wrappers = work / "flops.v"
    wrappers.write_text("`timescale 1ns/1ps\n" + "\n".join(flop_wrapper(f, ports_by_cell[f + "_ASAP7_75t_R"]) for f in sorted(flops)) + "\n")

    modules = modules_of(text)
    if arguments.top not in modules:
        sys.exit(f"FAIL no module {arguments.top} in the netlists")
    used = {cell for module in modules.values() for cell in module["instances"]}
    macros = [ROOT / MACRO_MODELS[name] for name in sorted(used & MACRO_MODELS.keys())]

    # PATTERN
    header = modules[arguments.top]["body"]
    ports = [(d, int(m) if m else None, int(l) if l else None, n) for d, m, l, n in PORT.findall(header)]
    widths = {n.strip(): (m - l + 1 if m is not None else 1) for _, m, l, names in ports for n in names.split(",")}
    for name in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in widths:
            sys.exit(f"FAIL {arguments.top} has no port {name}")
    width = widths["scan_in"]
    lengths = expected_lengths(arguments.chains)
    total = scan_flops(arguments.top, modules)
    longest = max(lengths.values()) if lengths else total
    cycles = longest + UNLOAD_BITS + 1
    generator = random.Random(SEED)
    bits = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    (work / "pattern.mem").write_text(
        "\n".join("".join(str(bits[chain][cycle]) for chain in reversed(range(width))) for cycle in range(cycles)) + "\n")
    (work / "scan_shift_tb.v").write_text(testbench(arguments.top, ports, cycles, width))

    # SIMULATION
    command = ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb",
               str(work / "scan_shift_tb.v"), str(wrappers), *map(str, sources), *map(str, macros),
               *map(str, cell_models)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    if result.returncode != 0:
        sys.exit(f"FAIL iverilog: {result.stderr.strip()[-1500:]}")
    result = subprocess.run(["vvp", "-n", "shift.vvp"], capture_output=True, text=True, cwd=work)
    lines = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("OUT ")]
    if result.returncode != 0 or "END" not in result.stdout or len(lines) != cycles:
        sys.exit(f"FAIL vvp: {result.stderr.strip()[-1500:]}")

    # CHAINS
    failed = False
    found = 0
    for chain in range(width):
        outputs = [line[width - 1 - chain] for line in lines]
        delay = chain_length(outputs, bits[chain], 1)
        expected = lengths.get(chain)
        name = f"scan/{arguments.top}/chain{chain}"
        if delay is None:
            print(f"FAIL {name}: the pattern never reaches scan_out[{chain}] intact")
            failed = True
        elif expected is not None and delay != expected:
            print(f"FAIL {name}: {delay} shift cycles, the scan stage stitched {expected} flops")
            failed = True
        else:
            print(f"PASS {name}: {UNLOAD_BITS} bits out of scan_out[{chain}] after {delay} shift cycles")
            found += delay
    if not failed and found != total:
        print(f"FAIL scan/{arguments.top}/flops: the chains hold {found} flops, the netlist has {total}")
        failed = True
    elif not failed:
        print(f"PASS scan/{arguments.top}/flops: all {total} scan flops on {width} chains")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
