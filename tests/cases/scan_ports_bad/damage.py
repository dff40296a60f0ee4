#!/usr/bin/env python3
# Damaged copies of a level's netlist for the scan port proof: a scan input that reaches functional logic,
# a scan enable that does not come from scan_en, and a scan output behind functional logic

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def reconnect(text, instance, pin, net):
    """Connect one pin of one instance to another net in the netlist text."""
    match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not match:
        sys.exit(f"damage: instance {instance} not found")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({scan_shift.reference(net)})", statement)
    if count != 1:
        sys.exit(f"damage: {instance} has no pin {pin}")
    return text[:match.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="pso_top")
    parser.add_argument("--netlist", required=True, help="netlist file name in each level's folder")
    parser.add_argument("--root", default="build")
    parser.add_argument("--out", required=True, help="folder for one copy per damage")
    arguments = parser.parse_args()

    source = Path(arguments.root) / arguments.level / arguments.netlist
    if not source.is_file():
        sys.exit(f"damage: {source} does not exist")
    modules = {module.name: module for module in scan_shift.read_netlist(source)}
    for block in scan_shift.HARD_BLOCKS.get(arguments.level, ()):
        modules.update({module.name: module for module in scan_shift.read_netlist(Path(arguments.root) / block / arguments.netlist)})
    _, kit_files = scan_shift.kit_directory()
    design = scan_shift.Design(modules, scan_shift.read_cells(kit_files))
    module = modules[arguments.level]
    drivers = design.drivers(module)

    def kind(cell):
        return "block" if cell in modules else design.cells[scan_shift.kit_name(cell)].kind

    # a two-input logic gate, a scan flop whose D is driven by logic, and the buffer that drives the last scan output
    gate = next(i for i in module.instances if re.match(r"NAND2x1_", i.cell) and "A" in i.pins and "Y" in i.pins)
    flop = next(i for i in module.instances if i.cell.startswith("SDF") and drivers.get(i.pins.get("D"), ("port",))[0] == "pin"
                and kind(drivers[i.pins["D"]][1].cell) not in ("buffer", "inverter", "scan_flop"))
    last = scan_shift.bit("scan_out", len(module.bits("scan_out")) - 1)
    driver = drivers[last]
    if driver[0] != "pin" or kind(driver[1].cell) != "buffer":
        sys.exit(f"damage: {last} is not driven by a buffer")
    text = source.read_text()
    first = scan_shift.bit("scan_in", len(module.bits("scan_in")) - 2)

    damages = {
        # a scan input reaches a functional gate
        "scan_in_to_logic": reconnect(text, gate.name, "A", first),
        # a scan enable comes from functional logic
        "scan_enable_from_logic": reconnect(text, flop.name, "SE", flop.pins["D"]),
        # a scan output shows a functional gate
        "scan_out_from_logic": reconnect(text, driver[1].name, "A", gate.pins["Y"]),
    }
    for name, damaged in damages.items():
        target = Path(arguments.out) / name / arguments.level / arguments.netlist
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(damaged)
        for block in scan_shift.HARD_BLOCKS.get(arguments.level, ()):
            copy = Path(arguments.out) / name / block / arguments.netlist
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(Path(arguments.root) / block / arguments.netlist, copy)
        print(f"damage: {name} in {target}")


if __name__ == "__main__":
    main()
