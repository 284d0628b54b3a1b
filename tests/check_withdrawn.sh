#!/usr/bin/env bash
# Fails when a netlist, DEF, database, LEF, Liberty, GDS or SPEF under the
# given folders names the withdrawn fakeram_256x128.
set -uo pipefail

if [ $# -eq 0 ]; then
    echo "usage: check_withdrawn.sh FOLDER..."
    exit 1
fi
withdrawn=fakeram_256x128

for folder in "$@"; do
    if [ ! -d "$folder" ]; then
        echo "check_withdrawn: $folder is not a folder"
        exit 1
    fi
done

# Databases are binary; their master and instance names are stored as plain
# strings, so a byte search finds them as 'strings' would.
mapfile -d '' files < <(find -L "$@" -type f \( -name '*.v' -o -name '*.sv' -o -name '*.def' \
    -o -name '*.odb' -o -name '*.lef' -o -name '*.lib' -o -name '*.gds' -o -name '*.spef' \
    -o -name '*.v.gz' -o -name '*.def.gz' -o -name '*.lef.gz' -o -name '*.lib.gz' -o -name '*.gds.gz' \
    -o -name '*.spef.gz' \) -print0)

found=0
for file in "${files[@]}"; do
    case "$file" in
        *.gz) zgrep -qa "$withdrawn" "$file" ;;
        *) grep -qa "$withdrawn" "$file" ;;
    esac
    status=$?
    if [ $status -eq 0 ]; then
        echo "check_withdrawn: $file names $withdrawn"
        found=$((found + 1))
    elif [ $status -ne 1 ]; then
        echo "check_withdrawn: could not read $file"
        found=$((found + 1))
    fi
done

if [ "${#files[@]}" -eq 0 ]; then
    echo "check_withdrawn: no netlist, DEF, database, LEF or Liberty under $*"
    exit 1
fi
if [ $found -ne 0 ]; then
    echo "check_withdrawn: FAIL, $found of ${#files[@]} files"
    exit 1
fi
echo "check_withdrawn: pass, ${#files[@]} files under $*, none names $withdrawn"
