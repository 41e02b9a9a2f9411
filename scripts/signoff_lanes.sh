#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=
layouts=
lanes=()
dry_run=0
while [ $# -gt 0 ]; do
    case $1 in
        --threads) threads=$2; shift 2;;
        --layouts) layouts=$2; shift 2;;
        --lane) lanes+=("$2"); shift 2;;
        --dry-run) dry_run=1; shift;;
        --) shift; break;;
        *) echo "lanes: unknown argument $1"; exit 1;;
    esac
done
signoff_args="$*"
run=build/signoff_lanes

# PLAN CHECK
# Every problem is listed before the run stops, and nothing is built or removed before the plan
# passes. An entry LAYOUT:TARGET waits for that layout; an entry without a layout starts at once.
problems=0
problem() {
    echo "lanes: $*"
    problems=$((problems + 1))
}

[[ $threads =~ ^[1-9][0-9]*$ ]] || problem "thread count '$threads' is not a positive number"
[ ${#lanes[@]} -gt 0 ] || problem "no sign-off lane is given"

# A target counts only with a recipe or prerequisites, because make passes a phony target that has
# neither. Built-in rules are left out, since their match-anything rules would pass every name.
rules=$(make --no-print-directory -pqr -f Makefile --eval '.lanes-database: ; @:' .lanes-database 2> /dev/null \
    | awk '/^# Not a target:/ { skip = 1; next }
           /^[A-Za-z0-9][^ :=#\t]*:/ && !/^[^:]*:=/ {
               name = $0; sub(/:.*/, "", name); current = skip ? "" : name; skip = 0
               prerequisites = $0; sub(/^[^:]*:/, "", prerequisites)
               if (current != "" && prerequisites ~ /[^ \t]/) { print current; current = "" }
               next
           }
           /^#  recipe to execute/ { if (current != "") print current; current = ""; next }
           /^$/ { current = ""; skip = 0 }' | sort -u)
has_rule() {
    local rule
    grep -qxF -- "$1" <<< "$rules" && return 0
    for rule in $(grep -F % <<< "$rules"); do
        [[ $1 == "${rule%%\%*}"?*"${rule#*%}" ]] && return 0
    done
    return 1
}

in_list() {
    local item
    for item in $2; do
        [ "$item" = "$1" ] && return 0
    done
    return 1
}

declare -A seen
for target in $layouts; do
    [ -z "${seen[$target]:-}" ] || problem "$target is named twice"
    seen[$target]=1
    has_rule "$target" || problem "layout $target has no make rule"
done

for lane in "${lanes[@]}"; do
    [ -n "${lane// /}" ] || problem "a sign-off lane is empty"
    for entry in $lane; do
        target=${entry#*:}
        layout=
        [ "$entry" = "$target" ] || layout=${entry%%:*}
        if [ -z "$target" ]; then
            problem "entry $entry names no sign-off"
            continue
        fi
        [ -z "${seen[$target]:-}" ] || problem "$target is named twice"
        seen[$target]=1
        has_rule "$target" || problem "sign-off $target has no make rule"
        if [ -n "$layout" ] && ! in_list "$layout" "$layouts"; then
            problem "sign-off $target waits for $layout, which the layout lane does not build"
        fi
    done
done

if [ "$problems" -gt 0 ]; then
    echo "lanes: problems in the plan: $problems; nothing was run"
    exit 1
fi

# ORDER
echo "lanes: ${#lanes[@]} sign-off lanes and the layout lane, $threads threads each"
echo "layouts: $layouts"
number=0
for lane in "${lanes[@]}"; do
    number=$((number + 1))
    order=
    for entry in $lane; do
        if [ "$entry" = "${entry#*:}" ]; then
            order+=", ${entry}"
        else
            order+=", ${entry#*:} after ${entry%%:*}"
        fi
    done
    echo "lane $number: ${order#, }"
done
[ "$dry_run" = 0 ] || exit 0

rm -rf "$run"
mkdir -p "$run"

make_step() {
    make --no-print-directory THREADS="$threads" SIGNOFF_ARGS="$signoff_args" "$@"
}

# LAYOUTS
# One layout at a time, in the given order. Each finished layout leaves a marker, and a failed one
# stops the layouts after it and the sign-offs that wait for them.
build_layouts() {
    local target
    for target in $layouts; do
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
# A lane goes on after a failed sign-off or a failed layout, so that every configuration whose
# layout was built is signed off.
signoff_lane() {
    local status=0 entry
    for entry in $1; do
        if [ "$entry" = "${entry#*:}" ]; then
            signoff_step "$entry" || status=1
        else
            wait_for "${entry%%:*}" && signoff_step "${entry#*:}" || status=1
        fi
    done
    return $status
}

start=$SECONDS
build_layouts &
layouts_pid=$!
lane_pids=()
number=0
for lane in "${lanes[@]}"; do
    number=$((number + 1))
    signoff_lane "$lane" > "$run/lane_$number.log" 2>&1 &
    lane_pids+=($!)
done

status=0
wait "$layouts_pid" || status=1
for pid in "${lane_pids[@]}"; do
    wait "$pid" || status=1
done
for number in $(seq 1 ${#lanes[@]}); do
    cat "$run/lane_$number.log"
done
echo "lanes: $(( (SECONDS - start) / 60 )) min"
exit $status
