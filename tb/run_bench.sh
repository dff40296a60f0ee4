#!/usr/bin/env bash
# Build the testbench with Verilator and run every test
set -u

cd "$(dirname "$0")/.."
build_dir="${BENCH_BUILD:-build/bench}"
period_ns="${PERIOD_NS:-0.941}"
mkdir -p "$build_dir/logs"

runs=(
  "+test=workload"
  "+test=orbit"
  "+test=blanking"
  "+test=merge"
  "+test=errors"
  "+test=ring"
  "+test=reset_core"
  "+test=reset_fall"
  "+test=reset_ring"
  "+test=reset_both +seed=3"
  "+test=reset_blank"
  "+test=cut_rows"
  "+test=wear_bound"
  "+test=split_response"
  "+test=row_queue"
  "+test=cut_idle"
  "+test=cut_depth"
  "+test=split_idle"
  "+test=model"
)
if [ "$#" -gt 0 ]; then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
fi

# compile
sources=(rtl/pso_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/pso_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/pso_tb_ref.sv tb/pso_tb_video.sv tb/pso_tb_axi.sv tb/pso_tb_ring.sv
  tb/pso_tb.sv tb/pso_tb_probe.sv)
echo "building pso_tb from ${#sources[@]} files"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pso_tb \
    -Mdir "$build_dir/obj" -o pso_tb "${sources[@]}" > "$build_dir/logs/build.log" 2>&1; then
  tail -n 30 "$build_dir/logs/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# run
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name="$(echo "$plusargs" | sed 's/+//g; s/ /,/g')"
  log="$build_dir/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build_dir/obj/pso_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last="$(grep -v '^- ' "$log" | tail -n 1)"
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
      ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$log"
    grep -m 5 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
