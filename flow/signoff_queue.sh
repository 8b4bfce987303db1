#!/usr/bin/env bash
# Sign-off runs of several levels, at most SIDE of them side by side and each started at least GAP
# seconds after the one before. Each run's routing check loads a whole layout (about 10 GB), and
# runs started together reach that check in the same minutes: four at once used up the machine's
# 47 GB and lost one router to the kernel's out-of-memory kill (runs record signoff-release7). Runs
# start in the order given, the next one when a run ends. Each run writes OUT/NAME and OUT/NAME.log;
# at the end every log is printed in the order given.
#
#   signoff_queue.sh SIDE GAP CORES OUT FLAGS NAME=CONFIG ...
#
# FLAGS is one word list for every run (may be empty). Exits 1 when any run fails or cannot start.
set -u
if [ $# -lt 6 ]; then
    echo "signoff-queue: usage: signoff_queue.sh SIDE GAP CORES OUT FLAGS NAME=CONFIG ..." >&2
    exit 1
fi
side=$1 gap=$2 cores=$3 out=$4 flags=$5
shift 5
signoff=${SIGNOFF:-signoff}

for entry in "$@"; do
    name=${entry%%=*}
    if [ -z "$name" ] || [ "$name" = "$entry" ] || [ ! -f "${entry#*=}" ]; then
        echo "signoff-queue: bad entry '$entry' (NAME=CONFIG with an existing CONFIG), nothing started" >&2
        exit 1
    fi
done

names=()
pids=()
last=0
for entry in "$@"; do
    name=${entry%%=*}
    config=${entry#*=}
    while [ "$(jobs -rp | wc -l)" -ge "$side" ]; do
        sleep 20
    done
    pause=$((last + gap - $(date +%s)))
    if [ "$pause" -gt 0 ]; then
        sleep "$pause"
    fi
    # shellcheck disable=SC2086
    "$signoff" run "$config" -j "$cores" $flags --out "$out/$name" > "$out/$name.log" 2>&1 &
    pids+=("$!")
    names+=("$name")
    last=$(date +%s)
    echo "signoff-queue: $name ($config) started at $(date -u +%H:%M:%S)"
done

status=0
for index in "${!names[@]}"; do
    wait "${pids[$index]}"
    code=$?
    if [ "$code" -ne 0 ]; then
        status=1
    fi
    echo "signoff-queue: ${names[$index]} exited with $code"
    cat "$out/${names[$index]}.log"
done
exit $status
