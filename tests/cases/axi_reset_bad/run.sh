#!/usr/bin/env bash
# AXI4 reset rule on an ungated top
set -u

cd "$(dirname "$0")/../../.."
case_dir=tests/cases/axi_reset_bad
bad_dir="${BAD_DIR:-build/axi_reset_bad}"
rm -rf "$bad_dir"
mkdir -p "$bad_dir/tests/cases"

# copy the sources and remove the valid gates
cp -r rtl tb "$bad_dir/"
cp -r tests/cases/model "$bad_dir/tests/cases/"
sed -i -f "$case_dir/ungate.sed" "$bad_dir/rtl/pso_top.sv"
gates=$(grep -c 'valid & axi_valid_enable' "$bad_dir/rtl/pso_top.sv")
if [ "$gates" -ne 0 ] || ! grep -q 'assign axi_arvalid = stress_arvalid;' "$bad_dir/rtl/pso_top.sv"; then
  echo "axi_reset_bad: the damage did not apply"
  exit 1
fi
echo "axi_reset_bad: valid gates removed in $bad_dir"

# build and run the mid-traffic reset
(cd "$bad_dir" && BENCH_BUILD=build tb/run_bench.sh reset_core) > "$bad_dir/bench.log" 2>&1
if [ ! -x "$bad_dir/build/obj/pso_tb" ]; then
  echo "axi_reset_bad: bench build failed"
  exit 1
fi
cp "$bad_dir/build/logs/test=reset_core.log" "$bad_dir/test=reset_core.log"

# run from random starts
for seed in 2 3; do
  (cd "$bad_dir" && timeout 120 build/obj/pso_tb +test=model +period_ns=0.941 \
    +verilator+rand+reset+2 +verilator+seed+$seed) > "$bad_dir/test=model,rand=$seed.log" 2>&1
done

# every expected run must stop on the rule
missed=0
while read -r run label; do
  if grep -q "Assertion failed in .*$label" "$bad_dir/$run.log"; then
    echo "axi_reset_bad: $run rejected: $(grep -m 1 "$label" "$bad_dir/$run.log")"
  else
    echo "axi_reset_bad: $run was not rejected"
    missed=$((missed + 1))
  fi
done < "$case_dir/expected.txt"
[ "$missed" -eq 0 ]
