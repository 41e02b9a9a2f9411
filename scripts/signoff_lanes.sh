#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=$1
shift
signoff_args="$*"
run=build/signoff_lanes
rm -rf "$run"
mkdir -p "$run"

make_step() {
    make --no-print-directory THREADS="$threads" SIGNOFF_ARGS="$signoff_args" "$@"
}

# LAYOUTS
# One layout at a time, in the order that the sign-off lanes need them. Each finished layout leaves
# a marker, and a failed one stops the lanes that wait for it.
layouts() {
    local target
    for target in spare-final eco-layout eco2-layout grade-final portrait-final; do
        if make_step "$target" > "$run/$target.log" 2>&1; then
            touch "$run/$target.done"
        else
            touch "$run/$target.failed"
            return 1
        fi
    done
}

wait_for() {
    while [ ! -e "$run/$1.done" ]; do
        if [ -e "$run/$1.failed" ] || ! kill -0 "$layouts_pid" 2> /dev/null && [ ! -e "$run/$1.done" ]; then
            echo "lanes: layout $1 failed or was not built ($run/$1.log)"
            tail -30 "$run/$1.log" 2> /dev/null
            return 1
        fi
        sleep 20
    done
}

signoff_step() {
    local start=$SECONDS
    make_step "$1" > "$run/$1.log" 2>&1
    local status=$?
    echo "lanes: $1 ended with $status after $(( (SECONDS - start) / 60 )) min"
    grep -E "^SIGNOFF " "$run/$1.log"
    return $status
}

# SIGN-OFF LANES
# Two sign-offs run side by side at the given thread count each. The first lane takes the 1.1
# layout, the 1.2 ECO and the grade; the second the spare base, its metal-only ECO and the
# derivative.
lane_one() {
    local status=0
    signoff_step rim-signoff || status=1
    wait_for eco-layout && signoff_step eco-signoff || status=1
    wait_for grade-final && signoff_step grade-signoff || status=1
    return $status
}

lane_two() {
    local status=0
    wait_for spare-final && signoff_step spare-signoff || status=1
    wait_for eco2-layout && signoff_step eco2-signoff || status=1
    wait_for portrait-final && signoff_step portrait-signoff || status=1
    return $status
}

start=$SECONDS
layouts &
layouts_pid=$!
lane_one > "$run/lane_one.log" 2>&1 &
one_pid=$!
lane_two > "$run/lane_two.log" 2>&1 &
two_pid=$!

status=0
wait "$layouts_pid" || status=1
wait "$one_pid" || status=1
wait "$two_pid" || status=1
cat "$run/lane_one.log" "$run/lane_two.log"
echo "lanes: $(( (SECONDS - start) / 60 )) min"
exit $status
