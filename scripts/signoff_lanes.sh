#!/bin/bash
# ============================================================================
# signoff_lanes.sh : sign-off runs in lanes, kept apart in memory
# ============================================================================
#
# Usage: scripts/signoff_lanes.sh BUILD "NAME NAME" "NAME NAME" ...
#
# Each argument after the build folder is a lane: its configurations run one
# after the other, and the lanes run side by side. A sign-off holds over 20
# GB for about 35 minutes from about 13 minutes after its start (run
# make-signoff-2), so a run starts only when SIGNOFF_OFFSET minutes have
# passed since any other started and the machine has SIGNOFF_PEAK_GB free.
# Every run gets SIGNOFF_JOBS jobs. Used memory is sampled every 20 s into
# BUILD/signoff-memory.tsv, and the peak is printed at the end. The exit
# status is 1 if any run fails.
set -u

build=$1
shift
offset_s=$(( ${SIGNOFF_OFFSET:-50} * 60 ))
peak_kb=$(( ${SIGNOFF_PEAK_GB:-30} * 1024 * 1024 ))
jobs=${SIGNOFF_JOBS:-6}
flags=${SIGNOFF_FLAGS:-}
gate=$build/signoff-gate
memory=$build/signoff-memory.tsv
mkdir -p "$build"
rm -rf "$gate.lock"
echo 0 > "$gate"
start=$(date +%s)

used_kb() {
    awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo
}

free_kb() {
    awk '/^MemAvailable:/ {print $2}' /proc/meminfo
}

# Memory sampler, stopped at the end
(
    printf "seconds\tused_gb\n" > "$memory"
    while sleep 20; do
        awk -v at=$(( $(date +%s) - start )) -v used="$(used_kb)" 'BEGIN {printf "%d\t%.1f\n", at, used / 1048576}' \
            >> "$memory"
    done
) &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

# The gate: mkdir is atomic, so one lane at a time reads and renews the time
# of the last start
wait_turn() {
    local name=$1
    while true; do
        if mkdir "$gate.lock" 2>/dev/null; then
            local last now
            last=$(cat "$gate")
            now=$(date +%s)
            if (( now - last >= offset_s || last == 0 )) && (( $(free_kb) >= peak_kb )); then
                echo "$now" > "$gate"
                rmdir "$gate.lock"
                echo "lanes: $name starts at $(( (now - start) / 60 )) min, $(( $(used_kb) / 1048576 )) GB used"
                return
            fi
            rmdir "$gate.lock"
        fi
        sleep 30
    done
}

lane() {
    local status=0 name
    for name in $1; do
        wait_turn "$name"
        local begin=$(date +%s)
        signoff run "signoff/$name.toml" -j "$jobs" $flags > "$build/signoff-$name.log" 2>&1 || status=1
        echo "lanes: $name ended after $(( ($(date +%s) - begin) / 60 )) min: $(tail -1 "$build/signoff-$name.log")"
    done
    return $status
}

pids=()
for configurations in "$@"; do
    lane "$configurations" &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

for configurations in "$@"; do
    for name in $configurations; do
        cat "$build/signoff-$name.log"
    done
done
awk -F'\t' 'NR > 1 && $2 > peak {peak = $2; at = $1} END {printf "lanes: peak used memory %.1f GB at %d min\n", peak, at / 60}' "$memory"
echo "lanes: all sign-off runs took $(( ($(date +%s) - start) / 60 )) min"
exit $status
