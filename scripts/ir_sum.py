#!/usr/bin/env python3
# Static IR drop across the levels

import hashlib
import json
import os
import re
import sys

LIMIT_PCT = 3.0
TOP = "pso_top"
PARTITIONS = ["pso_slice", "pso_stress"]
RAILS = ["VDD", "VSS"]

stage = os.environ.get("STAGE") or "final"
build_dir = os.environ.get("BUILD_DIR") or "build"
report_dir = os.environ.get("REPORT_DIR") or "build/signoff"
figure_dir = os.environ.get("FIGURE_DIR") or "build/own_checks"
failures = []
figures = {}


def note(text):
    print(f"ir_sum: {text}", flush=True)


def fail(text):
    failures.append(text)
    note(f"fail: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_drops(level):
    """The drop of each rail in the sign-off report of a level, in percent of the supply."""
    path = os.path.join(report_dir, level, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} does not exist; run signoff on signoff/{level}.toml")
        return {}
    with open(path) as stream:
        report = json.load(stream)

    # The report must come from this level's current database
    database = f"{build_dir}/{level}/{stage}.odb"
    recorded = report.get("inputs", {}).get(database)
    if recorded is None:
        fail(f"{path} was not made from {database}")
        return {}
    if not os.path.isfile(database):
        fail(f"{database} does not exist")
        return {}
    if recorded != sha256(database):
        fail(f"{path} was made from an older {database}")
        return {}

    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
        return {}
    note(f"{level}: ir check {check.get('status')} in {path}")
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            fail(f"{level}: {path} gives no drop for {rail}")
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{level} {rail}: no drop was measured ({item.get('text', '')})")
            continue
        drops[rail] = float(match.group(1))
        note(f"{level} {rail}: {drops[rail]:.4f}% ({item.get('text')})")
    return drops


def main():
    figure_file = os.path.join(figure_dir, f"{TOP}_ir_sum.txt")
    if os.path.exists(figure_file):
        os.remove(figure_file)
    note(f"stage {stage}, reports in {report_dir}")
    drops = {level: level_drops(level) for level in [TOP] + PARTITIONS}
    for level, by_rail in drops.items():
        for rail, value in by_rail.items():
            figures[f"{level}_{rail}_drop_pct"] = f"{value:.4f}"

    # The top's drop plus the worst partition's, for each rail
    for rail in RAILS:
        parts = [drops[level].get(rail) for level in PARTITIONS]
        top = drops[TOP].get(rail)
        if top is None or None in parts:
            fail(f"{rail}: the sum is not known, since a level's drop is missing")
            continue
        worst = max(zip(parts, PARTITIONS))
        total = top + worst[0]
        figures[f"{rail}_sum_pct"] = f"{total:.4f}"
        note(f"{rail}: top {top:.4f}% + {worst[1]} {worst[0]:.4f}% = {total:.4f}% against the specification's {LIMIT_PCT:.1f}%")
        if total > LIMIT_PCT:
            fail(f"{rail} drop {total:.4f}% is over {LIMIT_PCT:.1f}%")
    figures["limit_pct"] = f"{LIMIT_PCT:.1f}"

    os.makedirs(figure_dir, exist_ok=True)
    with open(figure_file, "w") as stream:
        for name, value in figures.items():
            stream.write(f"figure {name} {value}\n")
    if failures:
        print("ir_sum: FAIL " + "; ".join(failures))
        return 1
    print("ir_sum: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ir_sum: FAIL tool error: {error}")
        sys.exit(1)
