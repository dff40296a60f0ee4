#!/usr/bin/env python3
# Partition figures with a longer insertion delay

import os
import sys

SHIFT_PS = 300.0

source_dir, target_dir = sys.argv[1:3]
os.makedirs(target_dir, exist_ok=True)

# Copy each partition's clock tree figures, with every mean insertion delay 300 ps longer
for block in ["pso_slice", "pso_stress"]:
    source = os.path.join(source_dir, f"{block}_clock_tree.txt")
    if not os.path.isfile(source):
        sys.exit(f"shift_partitions: {source} does not exist; run the partitions' clock tree check first")
    lines = []
    with open(source) as stream:
        for line in stream:
            kind, name, value = line.split()
            if name.endswith("_latency_mean_ps"):
                value = f"{float(value) + SHIFT_PS:.1f}"
            lines.append(f"{kind} {name} {value}\n")
    with open(os.path.join(target_dir, f"{block}_clock_tree.txt"), "w") as stream:
        stream.writelines(lines)
    print(f"shift_partitions: {block} insertion delay raised by {SHIFT_PS:.0f} ps")
