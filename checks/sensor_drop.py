#!/usr/bin/env python3
"""Hold the static drop at the thermal sensor's supply pins to the specification's 1%.

Reads the voltage files that the sign-off run's power-grid analysis writes
(ir/VDD.voltage.csv and ir/VSS.voltage.csv in the run's folder), takes the
rows of the sensor's instance, and compares each pin's voltage with the
supply's nominal voltage from the sensor's typical Liberty view (the corner at
which the run analyses power). A missing file, a missing column, a row that
does not parse or a sensor without rows is a failure, never a pass.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Tsavorite-FCS requirements, Hard IP and Targets: static drop at the sensor's
# pins within 1% of the supply.
PIN_DROP_PCT = 1.0
NETS = {"VDD": "power", "VSS": "ground"}


def nominal_voltage(liberty):
    text = Path(liberty).read_text()
    found = re.findall(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{liberty}: expected one nom_voltage, found {len(found)}")
    return float(found[0])


def pin_voltages(path, instance):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise ValueError(f"{path}: no column {', '.join(sorted(missing))}")
        voltages = []
        for number, row in enumerate(reader, start=2):
            if row["Instance"].replace("\\", "") != instance:
                continue
            try:
                voltages.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed voltage {row['Voltage']!r}")
    if not voltages:
        raise ValueError(f"{path}: no row for instance {instance}")
    return voltages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="the sign-off run's ir folder")
    parser.add_argument("--liberty", required=True, help="the sensor's typical Liberty view")
    parser.add_argument("--instance", default="u_sensor")
    args = parser.parse_args()

    failed = False
    try:
        supply = nominal_voltage(args.liberty)
    except (OSError, ValueError) as error:
        print(f"FAIL targets/fcs_top/sensor_pin_drop: {error}")
        return 1
    for net, kind in NETS.items():
        key = f"targets/fcs_top/sensor_pin_drop/{net}"
        try:
            voltages = pin_voltages(Path(args.ir_folder) / f"{net}.voltage.csv", args.instance)
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: {error}")
            failed = True
            continue
        rail = supply if kind == "power" else 0.0
        worst = max(abs(rail - voltage) for voltage in voltages)
        share = 100.0 * worst / supply
        figure = (f"{share:.3f}% ({worst * 1000:.2f} mV of {supply:.3f} V over {len(voltages)} "
                  f"pin nodes; limit {PIN_DROP_PCT}%)")
        if share <= PIN_DROP_PCT:
            print(f"PASS {key}: {figure}")
        else:
            print(f"FAIL {key}: {figure}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
