#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs it once per bench run.
# Usage: tests/run_bench.sh [pattern]   (DESIGN=designs/ksw_top8.json runs the eight-lane
# derivative's bench, RTL_DIR and BENCH take the RTL or bench from elsewhere)
set -u
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/tb/$(basename "$design" .json)}
pattern=${1:-}
bench=${BENCH:-tb/ksw_tb.sv}
period_ns=1

# runs and bench defines from the design file
bench_list() {
  python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]
for item in bench.get(sys.argv[2], []): print(sys.argv[3] + item)' "$design" "$1" "${2:-}"
}
mapfile -t runs < <(bench_list plusargs)
mapfile -t defines < <(bench_list defines +define+)

# The sign-off bench takes twelve runs at most, so the port rule runs stand
# as an extra bench of the same testbench in the sign-off configuration.
config=${SIGNOFF_CONFIG:-signoff/$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design").toml}
if [ ! -f "$config" ]; then
  echo "no sign-off configuration $config"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! extra=$(python3 -c 'import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] != "ksw_tb" or bench["files"] != ["tb/ksw_tb.sv"]:
        sys.exit("extra bench other than tb/ksw_tb.sv: " + bench["top"])
    for item in bench["plusargs"]: print(item)' "$config"); then
  echo "0 passed, 1 failed"
  exit 1
fi
if [ -n "$extra" ]; then
  mapfile -t extra_runs <<< "$extra"
  runs+=("${extra_runs[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs read from $design"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"

# behavioural clock gate for the kit cell, whose Verilog model needs timing checks to drive its delayed pins
cat > "$build/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

files=("$rtl/ksw_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/ksw_pkg.sv" ] || files+=("$file")
done
files+=("$rtl"/models/*.v "$build/icg_model.sv" "$bench")

if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module ksw_tb -Mdir "$build/obj" -o ksw_tb "${defines[@]}" "${files[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "${args}" | sed 's/^+//; s/ +/,/g')
  if [ -n "$pattern" ] && [[ "$name" != *$pattern* ]]; then
    continue
  fi
  log="$build/$(echo "$name" | tr '=,' '__').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/ksw_tb" $args +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # the bench's last line comes before Verilator's closing report
  last=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } NF && !/^FIGURE / { line = $0 } END { print line }' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -qE "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-28s %6.2f s  %s\n" "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-28s %6.2f s  see %s\n" "$name" "$seconds" "$log"
    grep -m 5 -E "BENCH FAIL|%Error|Assertion" "$log" | sed 's/^/      /'
  fi
done
printf "bench runs took %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
