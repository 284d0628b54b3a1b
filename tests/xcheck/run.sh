#!/usr/bin/env bash
# Four-state simulation of ksw_top with Icarus (RTL_DIR=dir checks another copy of the RTL,
# DESIGN=designs/ksw_top8.json the eight-lane derivative, with the design file's defines)
set -u
cd "$(dirname "$0")/../.."

design=${DESIGN:-design.json}
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/xcheck/$(basename "$design" .json)}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rm -rf "$build/rtl"
mkdir -p "$build/rtl"

# the kit's clock gate and its latch primitive, read from the kit at run time
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$build/kit_cells.v"
awk '/^primitive altos_latch /,/^endprimitive/' "$kit"/asap7sc7p5t_INVBUF_RVT_TT_*.v >> "$build/kit_cells.v"
if ! grep -q "^module ICGx1_ASAP7_75t_R" "$build/kit_cells.v" || ! grep -q "^primitive altos_latch" "$build/kit_cells.v"; then
  echo "kit cell models not found in $kit"
  echo "0 passed, 1 failed"
  exit 1
fi

# Icarus 13 rejects a generate loop whose port connection compares the genvar, so the copy casts the comparison
cp "$rtl"/*.sv "$build/rtl/"
sed -i "s/\blane == 0/1'(lane == 0)/g" "$build/rtl/ksw_top.sv"
files=("$build/rtl/ksw_pkg.sv")
for file in "$build"/rtl/*.sv; do
  [ "$file" = "$build/rtl/ksw_pkg.sv" ] || files+=("$file")
done
files+=("$rtl"/models/*.v "$build/kit_cells.v" tests/xcheck/xcheck_tb.sv)

if ! define_list=$(python3 -c 'import json, sys
print(" ".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design"); then
  echo "design file $design not read"
  echo "0 passed, 1 failed"
  exit 1
fi
read -r -a defines <<< "$define_list"

log="$build/xcheck.log"
if ! iverilog -g2012 "${defines[@]}" -o "$build/xcheck.vvp" -s xcheck_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -E "error" "$build/build.log" | head -10
  echo "xcheck build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
vvp -n "$build/xcheck.vvp" > "$log" 2>&1
grep -E "XCHECK|checked" "$log" | head -12
if [ "$(grep -v '^$' "$log" | grep -v 'VCD\|\$finish' | tail -n 1)" = "XCHECK PASS" ]; then
  echo "1 passed, 0 failed"
else
  echo "see $log"
  echo "0 passed, 1 failed"
  exit 1
fi
