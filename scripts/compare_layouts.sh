#!/bin/bash
# Compares the layout files of two builds of the same release flow: netlists, DEF, scan
# chain files and abstracts byte for byte, parasitics but for their *DATE line, GDS in
# geometry (strmcmp), and the final databases in bytes (reported only, since a database
# written again differs). Fails on any other difference or on a missing file.
#   scripts/compare_layouts.sh BUILD BUILD_BEFORE
set -euo pipefail
if [ $# -ne 2 ]; then
    echo "usage: compare_layouts.sh BUILD BUILD_BEFORE"
    exit 2
fi
new=$1
old=$2
status=0

# equal FOLDER FILE KIND: compares one file of both builds
equal() {
    local a=$new/$1/$2 b=$old/$1/$2 result
    if [ ! -f "$a" ] || [ ! -f "$b" ]; then
        echo "MISSING $1/$2"
        status=1
        return
    fi
    case $3 in
        bytes) cmp -s "$a" "$b" && result="equal byte for byte" || { result="DIFFERENT"; status=1; } ;;
        spef) if diff -q <(grep -v '^\*DATE' "$a") <(grep -v '^\*DATE' "$b") > /dev/null; then
                  cmp -s "$a" "$b" && result="equal byte for byte" || result="equal but for the *DATE line"
              else
                  result="DIFFERENT"; status=1
              fi ;;
        gds) if strmcmp "$a" "$b" > /dev/null 2>&1; then
                 cmp -s "$a" "$b" && result="equal byte for byte" || result="geometry equal (strmcmp), bytes differ"
             else
                 result="DIFFERENT geometry"; status=1
             fi ;;
        report) cmp -s "$a" "$b" && result="equal byte for byte" || result="differs in bytes (not judged)" ;;
    esac
    printf '%-72s %s\n' "$1/$2" "$result"
}

SLICE=r11/build/oit_slice/results/asap7/oit_slice/base
R11_TOP=r11/build/oit_top/results/asap7/oit_top/base
TOP=oit_top/results/asap7/oit_top/base
for folder in $SLICE $R11_TOP $TOP; do
    for file in 1_2_yosys.v 6_final.v 6_final.def scan_chains.txt; do
        equal $folder $file bytes
    done
    equal $folder 6_final.spef spef
    equal $folder 6_final.gds gds
    equal $folder 6_final.odb report
done
equal $SLICE oit_slice.lef bytes
for corner in slow typ fast; do
    equal $SLICE oit_slice_$corner.lib bytes
done
equal $R11_TOP 5_3_fillcell.odb bytes
equal $TOP oit_top.lef bytes
if [ $status -ne 0 ]; then
    echo "LAYOUT FAIL: the builds differ"
    exit 1
fi
echo "LAYOUT PASS: $new equals $old"
