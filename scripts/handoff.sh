#!/usr/bin/env bash
# Hand-off views of one level and revision
set -euo pipefail

level=$1
revision=$2
source_dir=$3
dest=build/$level/handoff/$revision

# Fail on the first view that the build did not make
require() {
  if [ ! -s "$1" ]; then
    echo "handoff: $level $revision: $1 is missing"
    exit 1
  fi
}
for file in "$source_dir/final.gds" "$source_dir/final.v" "$source_dir/final.spef" "$source_dir/views/$level.lef" \
    "$source_dir/views/${level}_SS.lib" "$source_dir/views/${level}_TT.lib" "$source_dir/views/${level}_FF.lib"; do
  require "$file"
done

# Copy the layout, abstract, timing models and netlist
rm -rf "$dest"
mkdir -p "$dest"
cp "$source_dir/final.gds" "$dest/$level.gds"
cp "$source_dir/views/$level.lef" "$dest/$level.lef"
for corner in SS TT FF; do
  cp "$source_dir/views/${level}_$corner.lib" "$dest/${level}_$corner.lib"
done
cp "$source_dir/final.v" "$dest/$level.v"

# The kit has one extraction rule set for every corner, so each corner's SPEF is the same extraction
for corner in SS TT FF; do
  cp "$source_dir/final.spef" "$dest/${level}_$corner.spef"
done

# Constraints of each mode, and for B0 the ECO scripts that made it
if [ "$revision" = b0 ]; then
  # A B0 file sources its A0 file, which the copy carries in place of the source line
  for mode in func shift; do
    { cat "constraints/$level.$mode.sdc"; grep -v "^source constraints/" "constraints/b0/$level.$mode.sdc"; } > "$dest/$level.$mode.sdc"
  done
  mkdir -p "$dest/eco"
  cp eco/*.tcl "$dest/eco/"
else
  cp "constraints/$level.func.sdc" "$dest/$level.func.sdc"
  cp "constraints/$level.shift.sdc" "$dest/$level.shift.sdc"
fi
echo "handoff: $level $revision: $(ls "$dest" | wc -l) views in $dest"
