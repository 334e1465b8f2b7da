#!/bin/bash
# ==============================================================================
# run_proof.sh
# One mutant proof on a patched copy of rtl/
# ==============================================================================
# run_proof.sh LEVEL FOLDER PATCH... ; exits with the prover's code (0 proved,
# 2 disproved, anything else undecided or broken)

set -u
level=$1
folder=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$folder" && mkdir -p "$folder" || exit 10
cp -r rtl "$folder/rtl" || exit 10
for patch_file in "$@"; do
  patch -s -p1 -d "$folder" < "$patch_file" || { echo "patch $patch_file does not apply"; exit 10; }
done

# Sources in the order of design.json, the partition's alone for its level
python3 -c '
import json, sys
files = json.load(open("design.json"))["files"]
if sys.argv[1] == "line":
    files = [name for name in files if not name.startswith("rtl/top/")]
print("\n".join(files))' "$level" > "$folder/files.f" || exit 10

# SRAM macros as boxes, declared from the kit's models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for macro in $(grep -rhoE 'RM_IHPSG13_[A-Za-z0-9_]+' rtl | sort -u); do
  test -f "$kit/$macro.v" || { echo "no model of $macro in the kit"; exit 10; }
  awk '/^module/ {keep = 1}
       keep && /^ *(input|output)/ {ports = 1}
       keep && (/^module/ || /^ *[A-Za-z0-9_]+,?$/ || /^\);/ || /^ *(input|output)/) {print}
       ports && !/^ *(input|output)/ && !/^ *$/ {print "endmodule"; exit}' "$kit/$macro.v"
done > "$folder/srams.v"

# A level named top_visit uses the environment of the top
cp "$here/cells.v" "$here/env_${level%%_*}.sv" "$here/$level.sby" "$folder/" || exit 10
cd "$folder" && sby -f "$level.sby" > sby.log 2>&1
status=$?
grep -E 'summary: engine_0|DONE' sby.log | sed 's/^SBY [0-9:]* //'
exit $status
