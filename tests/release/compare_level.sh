#!/usr/bin/env bash
# One level against the release: compare_level.sh LEVEL CURRENT RELEASED TOP LAYER_MAP REPORT
# CURRENT and RELEASED name a DEF and a GDS without the extension. The report's last line is the
# level's summary, and the exit status is 0 only when both files are the same.
set -u

level=$1
current=$2
released=$3
top=$4
layer_map=$5
report=$6
folder=$(dirname "$0")

{
    echo "$level: $current.def and .gds against $released.def and .gds"

    missing=""
    for file in "$current.def" "$current.gds" "$released.def" "$released.gds"; do
        [ -f "$file" ] || missing="$missing $file"
    done
    if [ -n "$missing" ]; then
        echo "$level: missing$missing"
        exit 1
    fi
    sha256sum "$current.def" "$current.gds" "$released.def" "$released.gds"

    # DEF
    cmp "$released.def" "$current.def"
    case $? in
        0) def="DEF same" ;;
        1) def="DEF differs" ;;
        *) def="DEF not compared" ;;
    esac
    echo "cmp: $def"

    # masks
    "$PYTHON_EXE" "$folder/layer_xor.py" --before "$released.gds" --after "$current.gds" --top "$top" \
        --layers "$layer_map" > "$report.xor" 2>&1
    xor_status=$?
    cat "$report.xor"
    verdict=$(tail -n 1 "$report.xor")
    rm -f "$report.xor"
    if [ $xor_status = 0 ] && [[ $verdict =~ ^layer_xor:\ same\ on\ ([0-9]+)\ layers$ ]]; then
        gds="GDS same on ${BASH_REMATCH[1]} layers"
    elif [ $xor_status = 1 ] && [[ $verdict =~ ^layer_xor:\ differs\ on\ ([0-9]+\ of\ [0-9]+)\ layers: ]]; then
        gds="GDS differs on ${BASH_REMATCH[1]} layers"
    else
        gds="GDS not compared (exit $xor_status)"
    fi

    echo "$level: $def, $gds"
    [ "$def" = "DEF same" ] && [[ $gds == "GDS same on "* ]]
} > "$report" 2>&1
