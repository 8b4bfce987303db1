#!/usr/bin/env bash
# Bad layouts and bad digest files that the comparison must fail on:
# selftest.sh DIGESTS BASE_LAYOUT TOP LAYER_MAP LAYER FOLDER
set -u

digests=$1
base=$2
top=$3
layer_map=$4
layer=$5
folder=$6
here=$(dirname "$0")

rm -rf "$folder"
mkdir -p "$folder/moved" "$folder/truncated"
for file in "$digests" "$base.def" "$base.gds" "$layer_map"; do
    [ -f "$file" ] || { echo "release-compare-selftest: missing $file"; exit 1; }
done

# expect NAME STATUS PATTERN COMMAND...: the command must end with STATUS and its last line match
# PATTERN. The verdict goes to NAME.verdict, so that cases can run side by side.
expect() {
    local name=$1 expected=$2 pattern=$3
    shift 3
    "$@" > "$folder/$name.txt" 2>&1
    local code=$?
    local last
    last=$(tail -n 1 "$folder/$name.txt")
    if [ "$code" = "$expected" ] && [[ $last =~ $pattern ]]; then
        echo "release-compare-selftest: $name ends with $code as expected: $last" > "$folder/$name.verdict"
    else
        echo "release-compare-selftest: $name ends with $code and not as expected ($expected, $pattern): $last" \
            > "$folder/$name.verdict"
        return 1
    fi
}

digest() {
    "$PYTHON_EXE" "$here/layout_digest.py" digest --level "$1" --layout "$2" --top "$top" --out "$folder/$1.digests"
}

compare() {
    "$PYTHON_EXE" "$here/layout_digest.py" compare --release "$1" --level "$2" --current "$3" --layers "$layer_map"
}

# bad layouts: the base with one shape moved off the die, its GDS cut short, and no layout
ln -s "$(realpath "$base.def")" "$folder/moved/$top.def"
ln -s "$(realpath "$base.def")" "$folder/truncated/$top.def"
"$PYTHON_EXE" "$here/move_shape.py" --gds "$base.gds" --out "$folder/moved/$top.gds" --top "$top" --layer "$layer" || exit 1
head -c $(($(wc -c < "$base.gds") / 2)) "$base.gds" > "$folder/truncated/$top.gds"

status=0
pids=""
expect base_layout 0 "^base: [0-9]+ layers of " digest base "$base" & pids="$pids $!"
expect moved_layout 0 "^moved: [0-9]+ layers of " digest moved "$folder/moved/$top" & pids="$pids $!"
expect truncated_layout 2 "^truncated: GDS not read, " digest truncated "$folder/truncated/$top" & pids="$pids $!"
expect no_layout 2 "^none: missing $folder/none/$top.def $folder/none/$top.gds$" digest none "$folder/none/$top" & pids="$pids $!"
for pid in $pids; do
    wait "$pid" || status=1
done

# bad digest files, made from today's base: a line cut short, and a layer left out
awk -v layer="$layer" '$2 == "layer" && $3 == layer { $NF = substr($NF, 1, 20) } { print }' \
    "$folder/base.digests" > "$folder/cut_line.digests"
awk -v layer="$layer" '$2 == "layer" && $3 == layer { next } $2 == "gds" { $NF -= 1 } { print }' \
    "$folder/base.digests" > "$folder/no_layer.digests"

# comparisons
expect s_against_base 1 "^s: DEF differs, GDS differs on [1-9][0-9]* of [0-9]+ layers: " \
    compare "$digests" s "$folder/base.digests" || status=1
expect moved_shape 1 "^base: DEF same, GDS differs on 1 of [0-9]+ layers: $layer [^,]*$" \
    compare "$folder/base.digests" base "$folder/moved.digests" || status=1
expect cut_line 2 "^base: $folder/cut_line.digests, line [0-9]+ not read: 'base layer $layer " \
    compare "$folder/cut_line.digests" base "$folder/base.digests" || status=1
expect layer_left_out 1 "^base: DEF same, GDS differs on 1 of [0-9]+ layers: $layer [^,]* \(not in the release\)$" \
    compare "$folder/no_layer.digests" base "$folder/base.digests" || status=1

for name in base_layout moved_layout truncated_layout no_layout s_against_base moved_shape cut_line layer_left_out; do
    cat "$folder/$name.verdict"
done
exit $status
