#!/usr/bin/env python3
# Sign-off reports with too large a drop

import hashlib
import json
import os
import sys

# Drops in percent of the supply; None stands for a drop that the run could not measure
DROPS = {
    "pso_top": {"VDD": 1.30, "VSS": None},
    "pso_slice": {"VDD": 1.90, "VSS": 0.80},
    "pso_stress": {"VDD": 1.20, "VSS": 0.70},
}

build_dir, stage, target_dir = sys.argv[1:4]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Write one report for each level, made from that level's current database
for level, drops in DROPS.items():
    database = f"{build_dir}/{level}/{stage}.odb"
    if not os.path.isfile(database):
        sys.exit(f"make_reports: {database} does not exist")
    items = []
    for rail, value in drops.items():
        if value is None:
            items.append({"name": f"drop/{rail}", "status": "error", "text": f"analyze_power_grid gave no voltages for {rail}"})
        else:
            items.append({"name": f"drop/{rail}", "status": "pass", "text": f"{value:.5g} % (at most 2), {value * 7:.3g} mV at u_cell (1, 1)"})
    report = {
        "name": level,
        "verdict": "FAIL",
        "figures": {},
        "checks": {"ir": {"status": "error", "items": items, "figures": {}, "notes": []}},
        "inputs": {database: sha256(database)},
    }
    os.makedirs(os.path.join(target_dir, level), exist_ok=True)
    with open(os.path.join(target_dir, level, "report.json"), "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"make_reports: {level} VDD {drops['VDD']}%, VSS {drops['VSS']}%")
