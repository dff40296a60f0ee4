#!/usr/bin/env python3
# Structural proof that the scan ports carry no functional path while scan_en is 0
#
# The top's functional constraints make every path from scan_in and to scan_out false. That holds when,
# in each level's netlist:
#   1. every scan flop's SE pin, and every hardened block's scan_en pin, is driven from the port scan_en
#      through buffers and an even number of inverters, so that it is 0 whenever scan_en is 0;
#   2. every load that a scan_in bit reaches through buffers and inverters is a scan flop's SI pin or a
#      hardened block's scan_in pin, which the block's own proof covers; with SE at 0 an SI pin does not
#      reach the flop's output;
#   3. every scan_out bit is driven through buffers and inverters from a scan flop's QN or a hardened
#      block's scan_out pin, so that no functional logic lies in its cone and the port only shows the chain.
# The script reads the same netlists as the scan shift simulation and fails on any other case.

import argparse
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402
from scan_shift import NetlistError, bit, kit_name  # noqa: E402

LEVELS = scan_shift.LEVELS
HARD_BLOCKS = scan_shift.HARD_BLOCKS


def say(level, text):
    print(f"scan_ports: {level} {text}" if level else f"scan_ports: {text}", flush=True)


def kind(design, cell):
    return "block" if cell in design.modules else design.cells[kit_name(cell)].kind


def check_module(design, name):
    module = design.modules[name]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.directions:
            raise NetlistError(f"{name} has no port {port}")
    drivers = design.drivers(module)
    loads = defaultdict(list)
    for left, right in module.assigns:
        loads[right].append(("assign", left))
    for instance in module.instances:
        for pin, net in instance.pins.items():
            if not design.pin_is_output(instance.cell, pin):
                loads[net].append(("pin", instance, pin))
    problems = []

    # 1. enables: back from each SE pin and block scan_en pin to the port
    def from_scan_en(net, where):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("const:"):
                return f"{where} is tied to a constant"
            driver = drivers.get(net)
            if driver is None:
                return f"{where} is on the undriven net {net}"
            if driver[0] == "port":
                if driver[1] != "scan_en":
                    return f"{where} is driven from the port {driver[1]}"
                return None if inversions % 2 == 0 else f"{where} is scan_en inverted"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell_kind = kind(design, instance.cell)
            if cell_kind not in ("buffer", "inverter"):
                return f"{where} is driven by {instance.cell} {instance.name}.{pin}"
            inversions += cell_kind == "inverter"
            net = instance.pins.get("A", "const:open")
        return f"{where} is on a loop at {net}"

    enables = 0
    for instance in module.instances:
        cell_kind = kind(design, instance.cell)
        if cell_kind == "scan_flop":
            pins = ["SE"]
        elif cell_kind == "block":
            pins = ["scan_en"]
        else:
            continue
        for pin in pins:
            enables += 1
            problem = from_scan_en(instance.pins.get(pin, "const:open"), f"{instance.name}.{pin}")
            if problem:
                problems.append(problem)

    # 2. forward from each scan_in bit
    scan_inputs = 0
    for start in module.bits("scan_in"):
        front = [start]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in module.bits("scan_out"):
                continue
            for load in loads.get(net, []):
                if load[0] == "assign":
                    front.append(load[1])
                    continue
                _, instance, pin = load
                cell_kind = kind(design, instance.cell)
                if cell_kind in ("buffer", "inverter") and pin == "A":
                    front.append(instance.pins.get("Y", "const:open"))
                elif cell_kind == "scan_flop" and pin == "SI":
                    scan_inputs += 1
                elif cell_kind == "block" and pin.split(" [")[0] == "scan_in":
                    scan_inputs += 1
                else:
                    problems.append(f"{start} reaches {instance.cell} {instance.name}.{pin}")

    # 3. back from each scan_out bit
    for start in module.bits("scan_out"):
        net = start
        seen = set()
        while True:
            if net in seen:
                problems.append(f"{start} is on a loop at {net}")
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or net.startswith("const:"):
                problems.append(f"{start} has no driver at {net}")
                break
            if driver[0] == "port":
                problems.append(f"{start} is driven from the port {driver[1]}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell_kind = kind(design, instance.cell)
            if cell_kind in ("buffer", "inverter") and pin == "Y":
                net = instance.pins.get("A", "const:open")
                continue
            if not ((cell_kind == "scan_flop" and pin == "QN") or (cell_kind == "block" and pin.split(" [")[0] == "scan_out")):
                problems.append(f"{start} is driven by {instance.cell} {instance.name}.{pin}")
            break
    return problems, enables, scan_inputs


def run_level(level, root, netlist_name):
    names = [level] + list(HARD_BLOCKS.get(level, ()))
    _, kit_files = scan_shift.kit_directory()
    cells = scan_shift.read_cells(kit_files)
    modules = {}
    for name in names:
        path = Path(root) / name / netlist_name
        if not path.is_file():
            raise NetlistError(f"netlist {path} does not exist")
        for module in scan_shift.read_netlist(path):
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
        if name not in modules:
            raise NetlistError(f"{path} does not define {name}")
    design = scan_shift.Design(modules, cells)
    passed = True
    for name in reversed(names):
        problems, enables, scan_inputs = check_module(design, name)
        for problem in problems[:20]:
            say(level, f"FAIL {name}: {problem}")
        if len(problems) > 20:
            say(level, f"FAIL {name}: {len(problems) - 20} more problems")
        say(level, f"{name}: {enables} scan enable pins from scan_en, {scan_inputs} SI and block scan_in pins "
                   f"behind scan_in, {len(modules[name].bits('scan_out'))} scan_out bits from chain ends"
                   f"{'' if problems else ', PASS'}")
        passed = passed and not problems
    return passed


def main():
    parser = argparse.ArgumentParser(description="Prove that the scan ports carry no functional path while scan_en is 0.")
    parser.add_argument("levels", nargs="+", choices=LEVELS)
    parser.add_argument("--netlist", default="final.v", help="netlist file name in each level's folder")
    parser.add_argument("--root", default="build", help="folder that holds one folder per level")
    arguments = parser.parse_args()
    results = []
    for level in arguments.levels:
        start = time.time()
        try:
            passed = run_level(level, arguments.root, arguments.netlist)
        except (NetlistError, OSError) as error:
            say(level, f"FAIL: {error}")
            passed = False
        except Exception as error:
            say(level, f"FAIL: {type(error).__name__} {error}")
            passed = False
        say(level, f"{'PASS' if passed else 'FAIL'} ({time.time() - start:.1f} s)")
        results.append(passed)
    verdict = "PASS" if all(results) else "FAIL"
    say("", verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
