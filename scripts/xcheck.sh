#!/usr/bin/env bash
# Four-state check of the outputs after reset
set -u

cd "$(dirname "$0")/.."
rtl_dir="${RTL_DIR:-rtl}"
build_dir="${XCHECK_BUILD:-build/xcheck}"
levels=("$@")
[ "${#levels[@]}" -gt 0 ] || levels=(pso_top pso_slice pso_stress)
mkdir -p "$build_dir/logs"

give_up() {
  echo "xcheck: $1"
  echo "xcheck: FAIL"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || give_up "$tool is not installed"
done

# list the RTL in the order of design.json
mapfile -t rtl_files < <(python3 -c '
import json, os, sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))
' "$rtl_dir")
[ "${#rtl_files[@]}" -gt 0 ] || give_up "design.json lists no RTL files"
for file in "${rtl_files[@]}" tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/xcheck_tb.sv; do
  [ -f "$file" ] || give_up "$file does not exist"
done
echo "xcheck: ${#rtl_files[@]} RTL files from $rtl_dir"

# The RTL has no timescale of its own, so the bench's is set ahead of it
printf '`timescale 1ns/1ps\n' > "$build_dir/timescale.sv"

# In four-state simulation an unknown latched enable makes 0 to X edges on the gated clock, which
# the flops take as rising edges, so the gate would act as open. This model keeps the gate closed
# until its enable is known to be 1, so that only the design's own reset term can open it.
cat > "$build_dir/ICGx1_ASAP7_75t_R.sv" << 'EOF'
// Clock gate closed on an unknown enable
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
EOF

sources=("$build_dir/timescale.sv" "${rtl_files[@]}" tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
  "$build_dir/ICGx1_ASAP7_75t_R.sv" tb/xcheck_tb.sv)

# list the runs: name, bench and plus-arguments
runs=()
for level in "${levels[@]}"; do
  case "$level" in
    pso_top) runs+=("pso_top xcheck_top_tb") ;;
    pso_slice) for index in 0 1 2 3; do runs+=("pso_slice[$index] xcheck_slice_tb +slice_index=$index"); done ;;
    pso_stress) runs+=("pso_stress xcheck_stress_tb") ;;
    *) give_up "unknown level $level" ;;
  esac
done

passed=0
failed=0
declare -A built
for run in "${runs[@]}"; do
  read -r name bench plusargs <<< "$run"
  log="$build_dir/logs/$name.log"

  # compile each bench once, with the concurrent assertions left out, as Icarus cannot run them
  if [ -z "${built[$bench]:-}" ]; then
    start=$SECONDS
    if ! iverilog -g2012 -gsupported-assertions -s "$bench" -o "$build_dir/$bench.vvp" "${sources[@]}" \
        > "$build_dir/logs/$bench.compile.log" 2>&1; then
      grep -v 'sorry: constant selects' "$build_dir/logs/$bench.compile.log" | head -n 20
      give_up "$bench does not compile"
    fi
    echo "xcheck: $bench compiled in $((SECONDS - start)) s"
    built[$bench]=1
  fi

  # run and show the bench's lines
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 1800 vvp -n "$build_dir/$bench.vvp" $plusargs > "$log" 2>&1
  status=$?
  grep '^xcheck:' "$log"
  if [ "$status" -eq 0 ] && grep -qxF "XCHECK PASS $name" "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
    passed=$((passed + 1))
    echo "xcheck: $name PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    grep -m 3 -E 'XCHECK FAIL|ERROR|error' "$log" | sed 's/^/xcheck:   /'
    echo "xcheck: $name FAIL (status $status, $((SECONDS - start)) s, log $log)"
  fi
done

echo "xcheck: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "xcheck: PASS"
else
  echo "xcheck: FAIL"
  exit 1
fi
