#!/usr/bin/env python3
"""Write the floorplan, pin, macro and power-grid scripts of one level."""

import argparse
import json
import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# GRID
# Block outlines and macro origins sit on a 2.16 um grid: whole rows (0.27),
# sites (0.054), M3 tracks (0.036) and M4 and M5 tracks (0.048) all divide it.
GRID = 2.16
ROW = 0.27
SITE = 0.054
TRACK = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024}
PIN_DEPTH = 0.216

# MACRO SIZES (um, from the kit's LEF)
MACRO = {
    "fakeram7_256x32": (8.36, 42.0),
    "fakeram7_64x256": (33.25, 46.8),
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram_256x64": (16.72, 42.0),
}

# TRIAL SYNTHESIS
# Standard-cell area in um2 after scan swap, without macros and taps, from the
# trial runs recorded in runs/.
CELL_AREA = {"fcs_ledger": 5440.0, "fcs_sched": 11545.0}
UTILIZATION = {"fcs_ledger": 0.54, "fcs_sched": 0.52}

# TOP OUTLINE
ASPECT = 1.6
DIE_MARGIN = 2.16                   # die edge to the partitions
BLOCK_MARGIN = 1.08                 # partition die edge to its core
CHANNEL = 10.0
# At the top, a band of rows between the die edge and the partitions holds the
# port buffers: T10's ports joined the partitions' pins directly, since no row
# lay within the 2.16 um margin, and sign-off's electrical check failed 376
# ports without a buffer. The partitions' outlines do not depend on it.
PORT_BAND = 4.32
SENSOR_AT = (0.40, 0.55)
SENSOR_SIZE = (20.0, 20.0)
SENSOR_HALO = 4.0
BAND_CLEARANCE = 1.0                # between the sensor halo and a slice


def snap(value, step=GRID):
    return round(round(value / step) * step, 4)


def snap_up(value, step=GRID):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap_down(value, step=GRID):
    return round(math.floor(value / step + 1e-9) * step, 4)


# PORTS FROM THE FROZEN HEADERS
def package_parameters():
    text = (ROOT / "rtl/fcs_pkg.sv").read_text()
    values = {}
    for name, expression in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = int(eval(expression, {}, values))
    return values


def ports(module):
    values = package_parameters()
    text = (ROOT / f"rtl/{module}.sv").read_text()
    header = text[text.index("("):text.index(");")]
    found = []
    pattern = r"^\s*(input|output)\s+logic\s*(\[([^\]:]+):([^\]]+)\])?\s*(\w+)"
    for line in header.splitlines():
        match = re.match(pattern, line)
        if not match:
            continue
        direction, _, high, low, name = match.groups()
        if high is None:
            found.append((name, direction, None))
        else:
            top = int(eval(high, {}, values))
            bottom = int(eval(low, {}, values))
            found.append((name, direction, (top, bottom)))
    return found


def bits(module, names, lane=None, lanes=4):
    """Port bits in the order given; a lane takes its own slice of each vector."""
    table = {name: width for name, _, width in ports(module)}
    result = []
    for name in names:
        width = table[name]
        if width is None:
            result.append(name)
            continue
        top, bottom = width
        indexes = list(range(top, bottom - 1, -1))
        if lane is not None:
            size = len(indexes) // lanes
            indexes = [i for i in indexes if bottom + lane * size <= i < bottom + (lane + 1) * size]
        result.extend(f"{name}[{i}]" for i in indexes)
    return result


def matching(module, prefixes):
    return [name for name, _, _ in ports(module) if any(name.startswith(p) for p in prefixes)]


# OUTLINE
def outline():
    ledger_core = (CELL_AREA["fcs_ledger"] + 4 * 8.36 * 33.6 + 16.72 * 42.0) / UTILIZATION["fcs_ledger"]
    sched_core = (CELL_AREA["fcs_sched"] + 4 * 8.36 * 42.0 + 2 * 33.25 * 46.8) / UTILIZATION["fcs_sched"]
    rise = SENSOR_AT[1] - 0.5
    keep_out = SENSOR_SIZE[1] / 2 + SENSOR_HALO + BAND_CLEARANCE

    # The band holds the sensor and its halo above the die's middle, so it
    # grows with the die's height.
    def height_of(ledger_height):
        fixed = 2 * (ledger_height + 2 * BLOCK_MARGIN) + 2 * DIE_MARGIN + 2 * keep_out
        return fixed / (1 - 2 * rise)

    def ratio(ledger_height):
        height = height_of(ledger_height)
        sched_height = height - 2 * DIE_MARGIN - 2 * BLOCK_MARGIN
        width = 2 * DIE_MARGIN + sched_core / sched_height + 2 * CHANNEL \
            + 2 * ledger_core / ledger_height + 6 * BLOCK_MARGIN
        return width / height

    low, high = 30.0, 200.0
    for _ in range(60):
        middle = (low + high) / 2
        if ratio(middle) > ASPECT:
            low = middle
        else:
            high = middle
    ledger_height = snap_up(high)
    ledger_width = snap_up(ledger_core / ledger_height)
    ledger = (ledger_width + 2 * BLOCK_MARGIN, ledger_height + 2 * BLOCK_MARGIN)

    band = snap_up(height_of(ledger_height) - 2 * DIE_MARGIN - 2 * ledger[1])
    die_height = 2 * DIE_MARGIN + 2 * ledger[1] + band
    sched_height = die_height - 2 * DIE_MARGIN
    sched_width = snap_up(sched_core / (sched_height - 2 * BLOCK_MARGIN)) + 2 * BLOCK_MARGIN
    die_width = 2 * DIE_MARGIN + sched_width + 2 * CHANNEL + 2 * ledger[0]
    return {
        "fcs_ledger": (round(ledger[0], 4), round(ledger[1], 4)),
        "fcs_sched": (round(sched_width, 4), round(sched_height, 4)),
        "fcs_top": (round(die_width, 4), round(die_height, 4)),
        "band": band,
    }


# PIN SLOTS
def slots(layer, start, end, count, margin_tracks=2):
    """Evenly spread pin centres on the layer's tracks between start and end."""
    offset, pitch = TRACK[layer]
    first = math.ceil((start - offset) / pitch) + margin_tracks
    last = math.floor((end - offset) / pitch) - margin_tracks
    available = last - first + 1
    if count > available // 2:
        raise SystemExit(f"{count} pins do not fit between {start} and {end} on {layer}")
    step = available / count
    return [round(offset + (first + int(i * step + step / 2)) * pitch, 4) for i in range(count)]


def edge_pins(edge, layer, names, start, end, die):
    width, height = die
    placed = []
    for name, along in zip(names, slots(layer, start, end, len(names))):
        if edge in ("west", "east"):
            x = 0.0 if edge == "west" else width
            placed.append((name, layer, along, x, edge))
        else:
            y = 0.0 if edge == "south" else height
            placed.append((name, layer, along, y, edge))
    return placed


def pin_lines(placed):
    lines = []
    for name, layer, along, across, edge in placed:
        if edge in ("west", "east"):
            x, y = across, along
            size = (PIN_DEPTH, PIN_WIDTH[layer])
        else:
            x, y = along, across
            size = (PIN_WIDTH[layer], PIN_DEPTH)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                     f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
    return lines


# LEDGER SLICE
def ledger_plan(sizes):
    die = sizes["fcs_ledger"]
    core = (BLOCK_MARGIN, BLOCK_MARGIN, die[0] - BLOCK_MARGIN, die[1] - BLOCK_MARGIN)
    rf_width, rf_height = MACRO["fakeregfile_128x64"]
    log_width, _ = MACRO["fakeram_256x64"]
    lower = snap_up(core[1])
    upper = snap_up(lower + rf_height + GRID)
    east = snap_down(core[2] - rf_width, SITE * 2)

    # Regfile columns at both side edges, pins facing the update pipeline between
    # them; the log at the south edge, away from the pins on the north edge.
    macros = [
        ("fakeregfile_128x64", 0, core[0], lower, "MY"),
        ("fakeregfile_128x64", 1, core[0], upper, "MY"),
        ("fakeregfile_128x64", 2, east, lower, "R0"),
        ("fakeregfile_128x64", 3, east, upper, "R0"),
        ("fakeram_256x64", 0, snap((die[0] - log_width) / 2, SITE * 2), lower, "R0"),
    ]

    # Every port faces the central band. Audit and notice inputs come first from
    # the west, where the scheduler is, then the answers, registers and test.
    module = "fcs_ledger"
    order = matching(module, ["audit_"]) + matching(module, ["bundle_", "sent_"]) \
        + matching(module, ["slice_"]) + ["clk", "rst_n"] \
        + matching(module, ["reg_"]) + matching(module, ["event_"]) \
        + ["scan_en", "test_mode", "scan_in", "scan_out"]
    names = bits(module, order)
    placed = edge_pins("north", "M3", names, core[0] + 2.0, core[2] - 2.0, die)
    return die, core, macros, placed


# SCHEDULER
def sched_plan(sizes):
    die = sizes["fcs_sched"]
    core = (BLOCK_MARGIN, BLOCK_MARGIN, die[0] - BLOCK_MARGIN, die[1] - BLOCK_MARGIN)
    frame_width, frame_height = MACRO["fakeram7_64x256"]
    bank_width, bank_height = MACRO["fakeram7_256x32"]
    lower = snap_up(core[1])
    frame_upper = snap_up(lower + frame_height + 2 * GRID)
    frame_top = frame_upper + frame_height

    # Frame buffers stacked in the south-west, pins facing the builder and the
    # transmitter to their east. Flow-state banks in a row under the north edge,
    # each with a channel on its pin side for the head-flow loads.
    strip = 2 * GRID
    bank_y = snap_down(core[3] - strip - bank_height)
    channel = (core[2] - core[0] - 4 * bank_width) / 4.5
    macros = [
        ("fakeram7_64x256", 0, core[0], lower, "MY"),
        ("fakeram7_64x256", 1, core[0], frame_upper, "MY"),
    ]
    for bank in range(4):
        x = snap(core[0] + channel + bank * (bank_width + channel), SITE * 2)
        macros.append(("fakeram7_256x32", bank, x, bank_y, "R0"))

    # MAC pins in the west corridor between the frame buffers and the banks,
    # transmit lowest, next to the frame buffers it reads.
    module = "fcs_sched"
    corridor = (frame_top + 2.0, bank_y - 2.0)
    split = (corridor[0] + corridor[1]) / 2
    transmit = bits(module, matching(module, ["tx_"]))
    receive = bits(module, matching(module, ["rx_"]))
    placed = edge_pins("west", "M4", transmit, corridor[0], split, die)
    placed += edge_pins("west", "M4", receive, split, corridor[1], die)

    # Port-ready pins along the north edge, above the banks.
    placed += edge_pins("north", "M3", bits(module, ["port_ready"]), core[0] + 2.0, core[2] - 2.0, die)

    # Slice-facing pins on the east edge, lane 0 (south-west slice) lowest and
    # lane 1 (north-west slice) highest, shared buses in the middle.
    lane_names = ["slice_sequence_valid", "slice_sequence", "slice_release_valid",
                  "slice_release_local", "slice_reissue_valid", "slice_reissue_local",
                  "slice_reissue_class", "slice_reissue_pairs", "slice_request_valid",
                  "slice_request_local", "slice_request_sequence", "slice_audit_credit",
                  "slice_hold"]
    east = []
    for lane in (0, 2):
        east += bits(module, lane_names, lane=lane)
    east += bits(module, matching(module, ["bundle_", "sent_"]))
    east += bits(module, matching(module, ["audit_"]))
    east += bits(module, ["clk", "rst_n"])
    east += bits(module, matching(module, ["reg_"]) + matching(module, ["event_"]))
    east += bits(module, ["scan_en", "test_mode", "scan_in", "scan_out"])
    for lane in (3, 1):
        east += bits(module, lane_names, lane=lane)
    placed += edge_pins("east", "M4", east, lower + 8.0, bank_y - 2.0, die)
    return die, core, macros, placed


# TOP
def top_plan(sizes, sched_pins):
    margin = DIE_MARGIN + PORT_BAND
    die = (round(sizes["fcs_top"][0] + 2 * PORT_BAND, 4), round(sizes["fcs_top"][1] + 2 * PORT_BAND, 4))
    core = (DIE_MARGIN / 2, DIE_MARGIN / 2, round(die[0] - DIE_MARGIN / 2, 4), round(die[1] - DIE_MARGIN / 2, 4))
    sched = sizes["fcs_sched"]
    ledger = sizes["fcs_ledger"]
    west_column = snap_down(margin + sched[0] + CHANNEL, SITE * 2)
    east_column = snap_down(west_column + ledger[0] + CHANNEL, SITE * 2)
    north_row = round(die[1] - margin - ledger[1], 4)
    blocks = [
        ("u_sched", margin, margin, "R0"),
        ("u_ledger0", west_column, margin, "R0"),
        ("u_ledger1", west_column, north_row, "MX"),
        ("u_ledger2", east_column, margin, "R0"),
        ("u_ledger3", east_column, north_row, "MX"),
    ]
    centre = (die[0] * SENSOR_AT[0], die[1] * SENSOR_AT[1])
    sensor = (snap(centre[0] - SENSOR_SIZE[0] / 2, SITE * 2), snap(centre[1] - SENSOR_SIZE[1] / 2, ROW))

    # MAC and port-ready pins line up with the scheduler's own.
    module = "fcs_top"
    placed = []
    rename = {"rx_": "mac_rx_", "tx_": "mac_tx_", "port_ready": "tm_port_ready"}
    west = [(n, a) for n, layer, a, _, e in sched_pins if e == "west"]
    north = [(n, a) for n, layer, a, _, e in sched_pins if e == "north"]
    for name, along in west:
        for old, new in rename.items():
            if name.startswith(old):
                placed.append((new + name[len(old):], "M4", round(along + margin, 4), 0.0, "west"))
                break
    for name, along in north:
        placed.append((rename["port_ready"] + name[len("port_ready"):], "M5",
                       round(along + margin, 4), die[1], "north"))

    # AXI4-Lite, phase, interrupt, clock and reset on the south edge at the
    # channel between the slice columns, where the clock unit sits.
    south = bits(module, ["clk", "rst_n", "axil_clken", "irq"]) \
        + bits(module, matching(module, ["s_axil_"]))
    middle = west_column + ledger[0] + CHANNEL / 2
    placed += edge_pins("south", "M5", south, middle - 10.0, middle + 10.0, die)

    # Test pins on the east edge, level with the band.
    test = bits(module, ["scan_en", "test_mode", "scan_in", "scan_out"])
    band = (margin + ledger[1], north_row)
    placed += edge_pins("east", "M4", test, band[0] + 1.0, band[1] - 1.0, die)
    return die, core, blocks, sensor, band, placed


# POWER GRID
PARTITION_GRID = """\
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# The M5 straps are the partition's supply pins, where the top lands its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MEMORIES
# Their supply stripes are on M4, crossed by the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {%(cells)s} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
"""

TOP_GRID = """\
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS AND MESH
# M8 and M9 carry only supply, fed from the bumps; M6 and M7 bring it down to
# the channels and to the partitions' M5 pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch %(mesh_pitch)s -offset %(m8_offset)s
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch %(mesh_pitch)s -offset %(m9_offset)s
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so their cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {fcs_sched fcs_ledger} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}

# SENSOR
# Its M5 pins are strapped up to the mesh directly above it.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells {thermal_sensor} -halo {%(halo)s %(halo)s %(halo)s %(halo)s}
add_pdn_connect -grid sensor -layers {M5 M6}
"""

MESH_PITCH = 8.0                    # each rail on M8 and M9


def feed_lattice(sensor):
    """Bumps 50 um apart for each rail, the two rails a pad apart in x, so
    that one pad of each covers half the sensor."""
    pitch = 50.0
    pad = 16.0
    centre = (sensor[0] + SENSOR_SIZE[0] / 2, sensor[1] + SENSOR_SIZE[1] / 2)
    return {"pitch": pitch, "pad": pad,
            "origins": {"VDD": [round(centre[0] - pad / 2, 3), round(centre[1], 3)],
                        "VSS": [round(centre[0] + pad / 2, 3), round(centre[1], 3)]}}


def feed_points(core, feeds):
    """Source points for sign-off's drop analysis: each feed is a pad's width
    of points on the M9 straps of its rail, 4 um apart along each strap."""
    width, spacing, offset = 1.6, 2.4, 2.0
    first = {"VSS": core[0] + offset, "VDD": core[0] + offset + width + spacing}
    low, high = core[1] + 6.0, core[3] - 6.0
    points = {}
    for net, origin in feeds["origins"].items():
        half = feeds["pad"] / 2
        columns = range(-int(origin[0] // feeds["pitch"]), int((core[2] - origin[0]) // feeds["pitch"]) + 1)
        rows = range(-int(origin[1] // feeds["pitch"]), int((core[3] - origin[1]) // feeds["pitch"]) + 1)
        straps = []
        x = first[net]
        while x + width / 2 <= core[2]:
            straps.append(round(x, 3))
            x += MESH_PITCH
        found = []
        for column in columns:
            centre_x = origin[0] + column * feeds["pitch"]
            for row in rows:
                centre_y = origin[1] + row * feeds["pitch"]
                for strap in straps:
                    if abs(strap - centre_x) > half:
                        continue
                    for step in (-8, -4, 0, 4, 8):
                        y = centre_y + step
                        if low <= y <= high:
                            found.append([strap, round(y, 3)])
        points[net] = found
    return points


def power_sources(core, feeds):
    lines = ["# Generated by flow/floorplan/generate.py fcs_top: the bumps' feed points on",
             "# the M9 straps, a 16 um pad's width of points a bump.", "[power]"]
    for net, found in feed_points(core, feeds).items():
        text = ", ".join(f'["M9", {x}, {y}]' for x, y in found)
        lines.append(f"sources.{net} = [{text}]")
    return "\n".join(lines) + "\n"


# OUTPUT
def write_level(level, out):
    sizes = outline()
    out.mkdir(parents=True, exist_ok=True)
    summary = {"level": level, "sizes": sizes}
    if level == "fcs_ledger":
        die, core, macros, placed = ledger_plan(sizes)
    elif level == "fcs_sched":
        die, core, macros, placed = sched_plan(sizes)
    else:
        _, _, _, sched_pins = sched_plan(sizes)
        die, core, blocks, sensor, band, placed = top_plan(sizes, sched_pins)

    (out / "area.mk").write_text(
        f"export DIE_AREA = 0 0 {die[0]} {die[1]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")
    (out / "pins.tcl").write_text("\n".join(pin_lines(placed)) + "\n")

    lines = []
    if level in ("fcs_ledger", "fcs_sched"):
        for master in sorted({m[0] for m in macros}):
            places = " ".join(f"{{{x} {y} {o}}}" for m, _, x, y, o in macros if m == master)
            lines.append(f"fcs_place_memories {master} {{{places}}}")
        cells = " ".join(sorted({m[0] for m in macros}))
        (out / "pdn.tcl").write_text(PARTITION_GRID % {"cells": cells})
        summary["macros"] = macros
    else:
        for name, x, y, orientation in blocks:
            lines.append(f"fcs_place_block {name} {x} {y} {orientation}")
        lines.append(f"fcs_place_sensor {sensor[0]} {sensor[1]} {SENSOR_HALO}")
        mesh = {"mesh_pitch": MESH_PITCH, "m8_offset": 2.0, "m9_offset": 2.0, "halo": SENSOR_HALO}
        (out / "pdn.tcl").write_text(TOP_GRID % mesh)
        summary.update(blocks=blocks, sensor=sensor, band=band,
                       feeds=feed_lattice(sensor))
        (out / "power.toml").write_text(power_sources(core, summary["feeds"]))
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")
    summary.update(die=die, core=core, pins={p[0]: [p[4], p[1], p[2]] for p in placed})
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["fcs_ledger", "fcs_sched", "fcs_top"])
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    write_level(arguments.level, arguments.out)


if __name__ == "__main__":
    main()
