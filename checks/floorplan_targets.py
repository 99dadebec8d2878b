#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets of the specification."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# TARGETS
# Tsavorite-FCS requirements, Targets and Hard IP; plan floorplan as adopted in the specification.
START_UTILIZATION = {"fcs_ledger": 0.54, "fcs_sched": 0.52}
UTILIZATION_TOLERANCE = 0.02
TOP_LAYER = {"fcs_ledger": "M5", "fcs_sched": "M5", "fcs_top": "M7"}
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX = 10.0
SENSOR_AT = (0.40, 0.55)
SENSOR_POSITION_TOLERANCE = 2.0
SENSOR_HALO = 4.0
SENSOR_BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
PIN_SIDES = {
    "fcs_top": [("mac_", "west"), ("tm_port_ready", "north"), ("s_axil_", "south"),
                ("axil_clken", "south"), ("irq", "south"), ("clk", "south"), ("rst_n", "south"),
                ("scan_", "east"), ("test_mode", "east")],
    "fcs_sched": [("rx_", "west"), ("tx_", "west"), ("port_ready", "north")],
    "fcs_ledger": [("", "north")],
}
SCAN_CHAINS = 4
SLVT_SHARE = 0.25
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PIN_ROOM = 5.0                      # um of logic in front of a memory's pins
NON_SCAN_FLOPS = re.compile(r"^(DFF|ASYNC)")
STITCH_SOURCES = re.compile(r"^(SDF|DLL|DHL)")     # another scan flop or a lockup latch


def facts(odb):
    script = ROOT / "checks/layout_facts.tcl"
    environment = dict(os.environ, FACTS_ODB=str(odb))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, env=environment, timeout=900)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "end" not in lines:
        sys.exit(f"FAIL could not read {odb}: {result.stderr.strip()[-400:]}")
    return [line.split() for line in lines if line and line.split()[0] in
            {"die", "core", "inst", "master_pins", "port", "obstruction", "blockage", "scan"}]


def flow_setting(level, name):
    text = (ROOT / f"flow/config/{level}.mk").read_text()
    for config in ("synth.mk", "layout.mk"):
        path = ROOT / f"flow/config/{config}"
        if path.exists():
            text += path.read_text()
    found = re.findall(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.MULTILINE)
    return found[-1] if found else None


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def mirrored_pin_side(master, orient):
    width, height, x, y = master
    dx = x - width / 2
    dy = y - height / 2
    if orient in ("MY", "R180"):
        dx = -dx
    if orient in ("MX", "R180"):
        dy = -dy
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def pending_rows():
    path = ROOT / "signoff/pending"
    if not path.exists():
        return {}
    rows = {}
    for line in path.read_text().splitlines():
        parts = line.split(None, 1)
        if parts and not line.startswith("#") and ":" not in parts[0]:
            rows[parts[0]] = parts[1] if len(parts) > 1 else ""
    return rows


def check(level, odb, stage):
    rows = facts(odb)
    results = []

    def record(name, passed, figure):
        results.append((f"targets/{level}/{name}", passed, figure))

    die = core = None
    cells = []
    blocks = []
    masters = {}
    ports = {}
    obstructions = []
    scan = []
    for row in rows:
        if row[0] == "die":
            die = tuple(map(float, row[1:5]))
        elif row[0] == "core":
            core = tuple(map(float, row[1:5]))
        elif row[0] == "inst":
            kind, name, master, orient, area = row[1:6]
            entry = (name, master, orient, float(area), tuple(map(float, row[6:10])))
            if kind == "block":
                blocks.append(entry)
            elif kind == "cell":
                cells.append(entry)
        elif row[0] == "master_pins":
            masters[row[1]] = tuple(map(float, row[2:6]))
        elif row[0] == "port":
            ports.setdefault(row[1], []).append((row[2], tuple(map(float, row[3:7]))))
        elif row[0] == "obstruction":
            obstructions.append((row[1], tuple(map(float, row[2:6]))))
        elif row[0] == "scan":
            scan.append((row[1], row[2]))

    # UTILIZATION
    if level in START_UTILIZATION:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(c[3] for c in cells) + sum(b[3] for b in blocks)
        utilization = used / core_area
        target = START_UTILIZATION[level]
        if stage == "floorplan":
            record("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.3f} at floorplan, target {target}")
        else:
            record("utilization", True, f"{utilization:.3f} at {stage}, start target {target} is judged at floorplan")

    # OUTLINE
    if level == "fcs_top":
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        record("aspect", abs(aspect - ASPECT) / ASPECT <= ASPECT_TOLERANCE, f"{aspect:.3f}")

    # PIN SIDES
    wrong = []
    for name, shapes in sorted(ports.items()):
        expected = None
        for prefix, side in PIN_SIDES[level]:
            if name.startswith(prefix):
                expected = side
                break
        if expected is None:
            continue
        for _, box in shapes:
            if side_of(box, die) != expected:
                wrong.append(name)
    record("pin_sides", not wrong and bool(ports), f"{len(wrong)} of {len(ports)} pins off their side {wrong[:4]}")

    # MACRO ORIENTATION
    # Memory pins face the logic: the edge that holds them must not look onto the
    # core boundary, which leaves no room for the cells and hold buffers they need.
    facing = []
    memories = [b for b in blocks if b[1].startswith("fake")]
    for name, master, orient, _, box in memories:
        side = mirrored_pin_side(masters[master], orient)
        room = {"east": core[2] - box[2], "west": box[0] - core[0],
                "north": core[3] - box[3], "south": box[1] - core[1]}[side]
        if room < PIN_ROOM:
            facing.append(f"{name}:{orient}:{side}")
    if level != "fcs_top":
        record("macro_orientation", not facing and bool(memories),
               f"{len(facing)} of {len(memories)} memories with pins against the core edge {facing[:4]}")

    # SENSOR AND CHANNELS
    if level == "fcs_top":
        sensors = [b for b in blocks if b[1] == "thermal_sensor"]
        if len(sensors) != 1:
            record("sensor_place", False, f"{len(sensors)} sensors")
        else:
            box = sensors[0][4]
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            wanted = (die[0] + SENSOR_AT[0] * (die[2] - die[0]), die[1] + SENSOR_AT[1] * (die[3] - die[1]))
            error = max(abs(middle[0] - wanted[0]), abs(middle[1] - wanted[1]))
            record("sensor_place", error <= SENSOR_POSITION_TOLERANCE,
                   f"centre ({middle[0]:.1f}, {middle[1]:.1f}) against ({wanted[0]:.1f}, {wanted[1]:.1f})")
            halo = (box[0] - SENSOR_HALO, box[1] - SENSOR_HALO, box[2] + SENSOR_HALO, box[3] + SENSOR_HALO)
            inside = [c[0] for c in cells if overlaps(c[4], halo)]
            record("sensor_halo", not inside, f"{len(inside)} cells within {SENSOR_HALO} um of the sensor {inside[:3]}")
            missing = [layer for layer in SENSOR_BLOCKED_LAYERS
                       if not any(o[0] == layer and covers(o[1], box) for o in obstructions)]
            record("sensor_blockage", not missing, f"layers without a routing blockage over the sensor: {missing}")
        partitions = sorted([b for b in blocks if b[1] in ("fcs_sched", "fcs_ledger")], key=lambda b: b[4][0])
        gaps = []
        for index, left in enumerate(partitions):
            right = [p for p in partitions if p[4][0] >= left[4][2] - 1e-3 and
                     p[4][1] < left[4][3] and left[4][1] < p[4][3]]
            if right:
                nearest = min(right, key=lambda p: p[4][0])
                gaps.append(nearest[4][0] - left[4][2])
        widest = max(gaps) if gaps else None
        record("channels", bool(gaps) and widest <= CHANNEL_MAX + 1e-3,
               f"widest plain channel {widest} um over {len(gaps)} channels")

    # THRESHOLD VOLTAGE
    slvt = [c for c in cells if SLVT_CELL.search(c[1])]
    share = len(slvt) / len(cells) if cells else 1.0
    record("slvt_share", bool(cells) and share <= SLVT_SHARE,
           f"{len(slvt)} of {len(cells)} cells SLVT ({share:.3f}), limit {SLVT_SHARE}")

    # ROUTING LAYERS
    layer = flow_setting(level, "MAX_ROUTING_LAYER")
    record("routing_layers", layer == TOP_LAYER[level], f"MAX_ROUTING_LAYER {layer}, target {TOP_LAYER[level]}")

    # SCAN
    flops = [c for c in cells if NON_SCAN_FLOPS.match(c[1])]
    record("scan_flops", not flops, f"{len(flops)} flops without scan, {len(scan)} scan flops")
    heads = [name for name, source in scan if source == "port"]
    loose = [name for name, source in scan if source != "port" and not STITCH_SOURCES.match(source)]
    record("scan_chains", len(heads) == SCAN_CHAINS and not loose,
           f"{len(heads)} chains start at a port, {len(loose)} scan inputs not stitched")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("odb", type=Path)
    parser.add_argument("--stage", default="placement", choices=["floorplan", "placement", "final"])
    arguments = parser.parse_args()
    if not arguments.odb.exists():
        sys.exit(f"FAIL no database {arguments.odb}")

    pending = pending_rows()
    failed = False
    for key, passed, figure in check(arguments.level, arguments.odb, arguments.stage):
        if passed:
            print(f"PASS {key}: {figure}")
        elif key in pending:
            print(f"OPEN {key}: {figure} (pending: {pending[key]})")
        else:
            print(f"FAIL {key}: {figure}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
