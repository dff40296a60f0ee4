#!/usr/bin/env python3
# Damaged copies of a level's netlist for the scan shift check

import argparse
import re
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
    parser.add_argument("--level", default="pso_slice")
    parser.add_argument("--netlist", required=True, help="netlist file name in the level's folder")
    parser.add_argument("--root", default="build")
    parser.add_argument("--out", required=True, help="folder for one copy per damage")
    parser.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()

    # find three flops in a row in the middle of one chain
    source = Path(arguments.root) / arguments.level / arguments.netlist
    if not source.is_file():
        sys.exit(f"damage: {source} does not exist")
    modules = {module.name: module for module in scan_shift.read_netlist(source)}
    _, kit_files = scan_shift.kit_directory()
    design = scan_shift.Design(modules, scan_shift.read_cells(kit_files))
    chain = design.trace(arguments.level)[arguments.chain]
    middle = len(chain.flops) // 2
    instances = {instance.name: instance for instance in modules[arguments.level].instances}
    skipped = instances[chain.flops[middle]]
    following = instances[chain.flops[middle + 1]]
    text = source.read_text()

    damages = {
        # the next flop takes the skipped flop's scan input, so the skipped flop is on no chain
        "skip_flop": reconnect(text, following.name, "SI", skipped.pins["SI"]),
        # the scan input takes the flop's functional input
        "broken_chain": reconnect(text, skipped.name, "SI", skipped.pins["D"]),
        # the flop captures its functional input in shift
        "scan_enable_tied": reconnect(text, skipped.name, "SE", "const:0"),
    }
    for name, damaged in damages.items():
        target = Path(arguments.out) / name / arguments.level / arguments.netlist
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(damaged)
        print(f"damage: {name}: {skipped.name} of chain {arguments.chain} in {target}")


if __name__ == "__main__":
    main()
