#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODEL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
MACRO_MODELS = sorted((ROOT / "views").glob("*.sv")) + [ROOT / "views/thermal_sensor/thermal_sensor.sv"]
PERIOD_NS = 1.024
RESET_CYCLES = 4                   # the shortest reset the specification allows, in its own clock
CHECK_CYCLES = 600                 # past INIT_CYCLES, so the idle state after the memory clear is seen
TIMEOUT_SECONDS = 300             # the top ran past 90 s in CI beside a 12-thread route

# CONTROL OUTPUTS
# Left out: data qualified by a valid or done (tdata, sequences, locals,
# classes, pairs, kinds, rdata, responses), and scan_out, which the RTL ties
# low because the chains are stitched after placement.
CONTROL = {
    "fcs_ledger": ["slice_*_valid", "slice_audit_credit", "slice_hold", "reg_done", "event_*"],
    "fcs_sched": ["rx_tready", "tx_tvalid", "tx_tlast", "tx_tkeep", "bundle_valid", "sent_valid",
                  "audit_valid", "reg_done", "event_*"],
    "fcs_top": ["mac_rx_tready", "mac_tx_tvalid", "mac_tx_tlast", "mac_tx_tkeep", "s_axil_*ready",
                "s_axil_*valid", "irq"],
}

# IDLE INPUTS
# Every input not named here is held at zero. Ready inputs are held high, as
# an idle sink would hold them.
HELD_HIGH = ["*_tready", "s_axil_bready", "s_axil_rready", "*port_ready"]
CORE_RESET = "rst_n"
AXIL_RESET = "s_axil_aresetn"
AXIL_ENABLE = "axil_clken"

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*[,)]?", re.MULTILINE)


def header_ports(top, sources):
    for path in sources:
        match = re.search(rf"^module {top}\b(.*?)\);", path.read_text(), re.MULTILINE | re.DOTALL)
        if match:
            return [(direction, width or "", name) for direction, width, name in PORT.findall(match.group(1))]
    return None


def testbench(top, ports, control):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    names = {name for _, name in inputs}
    lines = ["`timescale 1ns/1ps", "module four_state_tb;", "  import fcs_pkg::*;", ""]

    # PORTS
    for width, name in inputs:
        if name in (CORE_RESET, AXIL_RESET, "clk"):
            value = "1'b0"
        elif name == AXIL_ENABLE:
            value = "1'b1"
        elif any(fnmatch.fnmatch(name, pattern) for pattern in HELD_HIGH):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"  logic {width + ' ' if width else ''}{name} = {value};")
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, name in inputs + outputs)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # CLOCK, ENABLE AND RESETS
    # Cycle k counts from the first edge that samples rst_n low. Inputs change
    # on the falling edge, and outputs are sampled there too.
    lines += [
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
        "  integer cycle = -1;",
        "  integer axil_edges = 0;",
        "  integer release_cycle = -1;",
        "",
        "  always @(posedge clk) begin",
        "    cycle <= cycle + 1;",
    ]
    if AXIL_ENABLE in names:
        lines.append(f"    axil_edges <= axil_edges + {AXIL_ENABLE};")
    lines += ["  end", "", "  always @(negedge clk) begin"]
    if AXIL_ENABLE in names:
        lines.append(f"    {AXIL_ENABLE} <= ~{AXIL_ENABLE};")
    if AXIL_RESET in names:
        lines.append(f"    if (axil_edges >= {RESET_CYCLES}) {AXIL_RESET} <= 1'b1;")
    lines += [
        f"    if (cycle + 1 >= {RESET_CYCLES} && !{CORE_RESET}) begin",
        f"      {CORE_RESET} <= 1'b1;",
        "      release_cycle <= cycle + 1;",
        '      $display("RELEASE %0d", cycle + 1);',
        "    end",
        "  end",
        "",
    ]

    # CHECK
    lines += ["  always @(negedge clk) begin", "    if (cycle >= 0) begin"]
    for name in control:
        lines.append(f'      if ((^{name}) === 1\'bx) $display("UNKNOWN %0d {name}", cycle);')
    lines += [
        "    end",
        f"    if (release_cycle >= 0 && cycle >= release_cycle + {CHECK_CYCLES}) begin",
        '      $display("END %0d", cycle);',
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold a level's inputs idle through reset and require "
                                                 "every control output to be 0 or 1 once reset ends.")
    parser.add_argument("top", choices=sorted(CONTROL))
    parser.add_argument("sources", nargs="+", type=Path, help="the level's RTL")
    parser.add_argument("--work", type=Path)
    arguments = parser.parse_args()
    top = arguments.top
    name = f"four_state/{top}"
    sources = list(dict.fromkeys(path.resolve() for path in arguments.sources))

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"FAIL {name}: {tool} is not installed")
    for path in sources + MACRO_MODELS + [CELL_MODEL, CELL_LIBERTY]:
        if not path.exists():
            sys.exit(f"FAIL {name}: no file {path}")
    work = arguments.work or Path(tempfile.mkdtemp(prefix="four_state_"))
    work.mkdir(parents=True, exist_ok=True)
    for output in ("converted.v", "four_state.vvp", "yosys.log", "iverilog.log", "vvp.log"):
        (work / output).unlink(missing_ok=True)

    # PORTS
    ports = header_ports(top, sources)
    if not ports:
        sys.exit(f"FAIL {name}: no module {top} with ports in the sources")
    outputs = [port for direction, _, port in ports if direction == "output"]
    control = []
    for pattern in CONTROL[top]:
        matched = [port for port in outputs if fnmatch.fnmatch(port, pattern)]
        if not matched:
            sys.exit(f"FAIL {name}: the pattern {pattern} matches no output of {top}")
        control += [port for port in matched if port not in control]
    if CORE_RESET not in [port for direction, _, port in ports if direction == "input"]:
        sys.exit(f"FAIL {name}: {top} has no input {CORE_RESET}")
    (work / "four_state_tb.sv").write_text(testbench(top, ports, control))
    packages = [path for path in sources if re.search(r"^package ", path.read_text(), re.MULTILINE)]

    # CONVERSION
    # Icarus cannot elaborate member selects of unpacked struct arrays, so the
    # RTL goes through the Yosys frontend alone and is written out as plain
    # Verilog, without its assertions. Its multiplexers pass an unknown select
    # on where an if statement would take the else branch, so the result is
    # more pessimistic than simulating the RTL as written. Bit-masked
    # multiplexers have no Verilog form and become and-or logic. The memory
    # models and the clock gate cell stay outside as black boxes.
    script = "; ".join([
        f"read_liberty -lib {CELL_LIBERTY}",
        f"read_verilog -sv -lib {' '.join(map(str, MACRO_MODELS))}",
        f"read_slang --keep-hierarchy --ignore-assertions --top {top} {' '.join(map(str, sources))}",
        f"hierarchy -top {top}",
        "bwmuxmap",
        "write_verilog -noattr converted.v",
    ])
    try:
        result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "-p", script], capture_output=True, text=True,
                                cwd=work, timeout=TIMEOUT_SECONDS)
        if result.returncode != 0 or not (work / "converted.v").exists():
            errors = [line for line in (work / "yosys.log").read_text().splitlines() if "error" in line.lower()]
            sys.exit(f"FAIL {name}: yosys exited with {result.returncode}: "
                     f"{' '.join(errors[:5]) or result.stderr.strip()[-600:]}")
        initialised = re.search(r"^\s*(initial\b|reg\b[^;]*=)", (work / "converted.v").read_text(), re.MULTILINE)
        if initialised:
            sys.exit(f"FAIL {name}: the converted Verilog gives a register an initial value: {initialised.group(0)}")

        # SIMULATION
        # Icarus keeps four states, so every flop and memory word starts unknown.
        command = ["iverilog", "-g2012", "-o", "four_state.vvp", "-s", "four_state_tb", *map(str, MACRO_MODELS),
                   "converted.v", *map(str, packages), "four_state_tb.sv", "-l", str(CELL_MODEL)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=work, timeout=TIMEOUT_SECONDS)
        (work / "iverilog.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
            sys.exit(f"FAIL {name}: iverilog exited with {result.returncode}: "
                     f"{' '.join(errors[:5]) or result.stderr.strip()[-600:]}")
        result = subprocess.run(["vvp", "-n", "four_state.vvp"], capture_output=True, text=True, cwd=work,
                                timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired as timeout:
        sys.exit(f"FAIL {name}: {timeout.cmd[0]} ran past {TIMEOUT_SECONDS} s")
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    ends = [int(line.split()[1]) for line in lines if line.startswith("END ")]
    releases = [int(line.split()[1]) for line in lines if line.startswith("RELEASE ")]
    if result.returncode != 0 or not ends or not releases:
        sys.exit(f"FAIL {name}: vvp stopped early: {(result.stdout + result.stderr).strip()[-600:]}")
    end = ends[0]
    release = releases[0]

    # RESULT
    # A port unknown at the release or after fails. The figure is the first
    # cycle from which every control output stayed known.
    first_after = {}
    last_unknown = -1
    for line in lines:
        if line.startswith("UNKNOWN "):
            _, cycle, port = line.split()
            cycle = int(cycle)
            last_unknown = max(last_unknown, cycle)
            if cycle >= release and port not in first_after:
                first_after[port] = cycle
    for port in control:
        if port in first_after:
            print(f"FAIL {name}/{port}: unknown at cycle {first_after[port]}")
    if first_after:
        sys.exit(1)
    known = last_unknown + 1
    print(f"PASS {name}: {len(control)} control outputs known from cycle {known} after reset "
          f"for {end + 1 - known} cycles (reset released at cycle {release})")


if __name__ == "__main__":
    main()
