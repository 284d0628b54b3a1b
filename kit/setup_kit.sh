#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform for this project's flow
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:-$root/build/kit/asap7}
models=$root/rtl/models
withdrawn=fakeram_256x128

for model in fakeram_256x64.v fakeregfile_128x64.v; do
    if [ ! -f "$models/$model" ]; then
        echo "setup_kit: $models/$model is missing" >&2
        exit 1
    fi
done

# Build beside the target and swap it in at the end, so an interrupted run
# never leaves a half-made platform behind.
staging=$target.new
rm -rf "$staging"
mkdir -p "$staging"

# copy without the withdrawn macro
rsync -a --exclude="*${withdrawn}*" "$source_dir/" "$staging/"

# strip it from lists and configuration files
for file in $(grep -rIl "$withdrawn" "$staging" || true); do
    grep -v "$withdrawn" "$file" >"$file.tmp"
    mv "$file.tmp" "$file"
done

# own SRAM simulation models
for model in fakeram_256x64.v fakeregfile_128x64.v; do
    cp "$models/$model" "$staging/verilog/$model"
done

# M8 and M9 resistance
cat >>"$staging/setRC.tcl" <<'EOF'

# The kit leaves M8 and M9 without resistance, which stops the power grid
# analysis (PSM-0021). Values of the extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
EOF

# nothing may name the withdrawn macro, compressed Liberty included
left=$( (grep -rla "$withdrawn" "$staging"; find "$staging" -name "*${withdrawn}*";
         find "$staging" -name "*.gz" -exec zgrep -l "$withdrawn" {} +) || true)
if [ -n "$left" ]; then
    echo "$left" >&2
    echo "setup_kit: $withdrawn is still in $staging" >&2
    exit 1
fi

rm -rf "$target"
mv "$staging" "$target"
echo "setup_kit: platform copy in $target"
