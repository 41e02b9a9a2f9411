#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
ci_start=$SECONDS

# STEPS
# Each step writes its own log and leaves its exit status, time and command beside it.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name started"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    printf '%s\t%s\t%s\n' "$status" "$seconds" "$*" > "$logs/$name.result"
    if [ "$status" -eq 0 ]; then
        echo "=== $name passed in $seconds s"
    else
        echo "=== $name FAILED in $seconds s"
    fi
    return "$status"
}

# A step that reads what a step of another lane makes waits for that step's result, and fails
# without running when that step failed or gave no result within 30 minutes.
after() {
    local first=$1 name=$2 waited=0 reason=""
    while [ ! -e "$logs/$first.result" ]; do
        if [ "$waited" -ge 1800 ]; then
            reason="$first gave no result in $waited s"
            break
        fi
        sleep 5
        waited=$((waited + 5))
    done
    if [ -z "$reason" ] && [ "$(cut -f1 "$logs/$first.result")" != 0 ]; then
        reason="$first failed"
    fi
    [ -z "$reason" ] && return 0
    echo "not run: $reason" > "$logs/$name.log"
    printf '1\t0\tnot run: %s\n' "$reason" > "$logs/$name.result"
    echo "=== $name FAILED: not run, $reason"
    return 1
}

# PATCHED COPIES
# The 1.2 copy, the copy with SINGLE, the low-power revision's copy with its bench patch and the 1.6
# derivative's copy are made once here, before the lanes, because several lanes read them and two
# makes that rebuilt one copy at the same time would overwrite each other.
step sources make --no-print-directory eco-src single-src lp-src lp-bench-extra-src 1rw-src

# LANE ONE: THE RTL, 4 THREADS
# Then the 1.2 GHz grade's lock and design checks, its synthesis and placement in its own work tree
# from the 1.125 GHz floorplan's footprint, the floorplan and scan check, the early sign-off and the
# proof of its placed netlist, once that footprint is placed; then the low-power revision's half
# saturation runs with their fault copies.
lane_one() {
    step model python3 model/test_model.py
    step bench signoff run signoff/rim.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench
    step starts make --no-print-directory THREADS=4 bench-ones
    step case-files make --no-print-directory THREADS=4 bench-cut-fault
    step unknowns make --no-print-directory THREADS=4 xcheck
    after place grade && step grade bash -c "\
      signoff run signoff/rim_1200.toml -j 2 --only lock,design --out build/signoff/grade_design && \
      make --no-print-directory grade-place THREADS=4 && \
      make --no-print-directory grade-check-floorplan THREADS=4 && \
      make --no-print-directory grade-early THREADS=4 && \
      make --no-print-directory grade-equivalence THREADS=4"
    step lp-saturation make --no-print-directory THREADS=4 lp-bench-extra lp-bench-extra-fault lp-cases-fault
}

# LANE TWO: THE 1.125 GHZ LAYOUT, 4 THREADS
# Then the spare base's lock and design checks, its placement with the spare groups and its
# floorplan, scan and spare check; then the metal-only ECO's lock, design, bench, coverage and
# mutant checks on the copy with SINGLE; then the low-power revision's placement in its own work
# tree, its floorplan, scan, spare and memory gate check, the early sign-off and the proof of its
# placed netlist (its lock and design checks run in lane five).
lane_two() {
    step place make --no-print-directory THREADS=4 place
    step floorplan make --no-print-directory THREADS=4 check-floorplan
    step early make --no-print-directory THREADS=4 early
    step equivalence make --no-print-directory THREADS=4 equivalence
    step scan make --no-print-directory THREADS=4 scan-flush
    step repair make --no-print-directory THREADS=4 repair-buffers repair-buffers-fault \
        REPAIR_NETLIST=build/checks/netlist/rim_place.v REPAIR_RECORD=build/flow/scan_chains_place.tsv
    step spare bash -c "\
      make --no-print-directory eco-src && \
      signoff run signoff/rim_spare.toml -j 2 --only lock,design --out build/signoff/spare_design && \
      make --no-print-directory spare-place THREADS=4 && \
      make --no-print-directory spare-check-floorplan THREADS=4"
    step single-bench bash -c "\
      make --no-print-directory single-src && \
      signoff run signoff/rim_eco2.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/eco2_bench"
    step lp-layout bash -c "\
      make --no-print-directory lp-place THREADS=4 && \
      make --no-print-directory lp-check-floorplan THREADS=4 && \
      make --no-print-directory lp-early THREADS=4 && \
      make --no-print-directory lp-equivalence THREADS=4"
}

# LANE THREE: RELEASE 1.2 AND THE PORTRAIT DERIVATIVE, 3 THREADS
# The ECO configuration's lock, design, bench, coverage and mutant checks on the patched copy; then
# the portrait derivative's lock and design checks, its synthesis and placement in its own work tree
# on the 2:3 floorplan, the floorplan and scan check against its own targets, the early sign-off
# and the proof of its placed netlist; then the release 1.5 bench with the reset repair's patch on
# the low-power revision with the conservative memory models, the edge counts of its workload with
# their fault, and the reset repair's checks: the elaboration at LANES = 6 stopping and at 4 and 8
# passing on both configurations, and on the copies without the repair the elaboration at LANES = 6
# passing and the reset runs failing.
lane_three() {
    step eco-bench bash -c "\
      make --no-print-directory eco-src && \
      signoff run signoff/rim_eco1.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench"
    after place portrait && step portrait bash -c "\
      signoff run signoff/rim_portrait.toml -j 2 --only lock,design --out build/signoff/portrait_design && \
      make --no-print-directory portrait-place THREADS=3 && \
      make --no-print-directory portrait-check-floorplan THREADS=3 && \
      make --no-print-directory portrait-early THREADS=3 && \
      make --no-print-directory portrait-equivalence THREADS=3"
    step lp-bench-models make --no-print-directory THREADS=3 lp-bench-conservative
    step lp-edges make --no-print-directory THREADS=3 lp-edges lp-edges-fault
    step reset-faults make --no-print-directory THREADS=3 reset-lanes reset-lanes-fault reset-bench-fault
}

# LANE FOUR: THE DERIVATIVE WITH SINGLE-PORT MEMORIES, 4 THREADS
# Its configuration's lock, design, bench, coverage and mutant checks on its own sources, the
# four-state reset check and its fault, the memory model's tests and fault, and the bench patch
# failing on a schedule with a read and a write in one cycle; then its placement in its own work
# tree from the 1.125 GHz floorplan's footprint, the floorplan, scan and spare check against its own
# targets, the early sign-off and the proof of its placed netlist.
lane_four() {
    step 1rw-bench bash -c "\
      make --no-print-directory THREADS=4 1rw-src && \
      signoff run signoff/rim_1rw.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/1rw_bench"
    step 1rw-xcheck make --no-print-directory THREADS=4 1rw-xcheck
    step 1rw-xcheck-fault make --no-print-directory THREADS=4 1rw-xcheck-fault
    step 1rw-model make --no-print-directory THREADS=4 1rw-model-test 1rw-model-fault
    step 1rw-bench-fault make --no-print-directory THREADS=4 1rw-bench-fault
    after place 1rw-layout && step 1rw-layout bash -c "\
      make --no-print-directory 1rw-place THREADS=4 && \
      make --no-print-directory 1rw-check-floorplan THREADS=4 && \
      make --no-print-directory 1rw-early THREADS=4 && \
      make --no-print-directory 1rw-equivalence THREADS=4"
}

# LANE FIVE: THE LOW-POWER REVISION'S RTL, 4 THREADS
# Its configuration's lock, design, bench, coverage and mutant checks with the half saturation runs,
# the release 1.5 bench on the revision with the locked memory models, the models' unit tests and
# fault, the gate fault copies, and the four-state reset check and its fault.
lane_five() {
    step lp-signoff-bench signoff run signoff/rim_lp.toml -j 4 --only lock,design,bench,coverage,mutants \
        --out build/signoff/lp_bench
    step lp-bench make --no-print-directory THREADS=4 lp-bench
    step lp-model make --no-print-directory THREADS=4 lp-model-test lp-model-fault
    step lp-gate-faults make --no-print-directory THREADS=4 lp-gate-faults
    step lp-xcheck make --no-print-directory THREADS=4 lp-xcheck
    step lp-xcheck-fault make --no-print-directory THREADS=4 lp-xcheck-fault
}

lane_one &
lane_two &
lane_three &
lane_four &
lane_five &
wait

# LOGS AND SUMMARY
# A passed step shows the lines of its log that its pattern names, or all of it without one; a
# failed one shows its last 40 lines. A step with no result counts as failed.
signoff_lines="^(PASS|FAIL)  |^SIGNOFF|^figures:"
layout_lines="^(PASS|FAIL)  (lock|design|sdc|constrained|exceptions)|^SIGNOFF|^check_floorplan:|^check_spares:|Verdict:"
declare -A shown=(
    [eco-bench]="$signoff_lines"
    [single-bench]="$signoff_lines"
    [1rw-bench]="$signoff_lines"
    [lp-signoff-bench]="$signoff_lines"
    [grade]="$layout_lines"
    [portrait]="$layout_lines"
    [spare]="$layout_lines"
    [lp-layout]="$layout_lines"
    [1rw-layout]="$layout_lines"
    [lp-bench]="^\\+test="
    [lp-bench-models]="^\\+test="
    [lp-saturation]="^\\+test=|saturated: expected"
    [lp-gate-faults]="^the |Assertion failed|ERROR report 1|BENCH FAIL"
    [lp-edges]="^(memory |u_)|^ERROR"
    [reset-faults]="^ERROR|^rim_corr|LANES"
)
steps=(sources model bench starts case-files unknowns place floorplan early equivalence scan repair
    eco-bench grade portrait single-bench spare 1rw-bench 1rw-xcheck 1rw-xcheck-fault 1rw-model 1rw-bench-fault
    1rw-layout lp-signoff-bench lp-layout lp-bench lp-saturation lp-bench-models lp-model lp-gate-faults lp-edges
    reset-faults lp-xcheck lp-xcheck-fault)

passed=0
failed=0
table=()
for name in "${steps[@]}"; do
    if [ -e "$logs/$name.result" ]; then
        IFS=$'\t' read -r status seconds command < "$logs/$name.result"
    else
        status=1 seconds=0 command="no result"
    fi
    echo "=== $name: $command"
    if [ "$status" -eq 0 ]; then
        if [ -n "${shown[$name]:-}" ]; then
            grep -E "${shown[$name]}" "$logs/$name.log"
        else
            cat "$logs/$name.log"
        fi
        echo "=== $name passed in $seconds s"
        passed=$((passed + 1))
        table+=("$(printf '%-18s passed %6s s' "$name" "$seconds")")
    else
        tail -40 "$logs/$name.log" 2> /dev/null
        echo "=== $name FAILED in $seconds s ($logs/$name.log)"
        failed=$((failed + 1))
        table+=("$(printf '%-18s FAILED %6s s' "$name" "$seconds")")
    fi
done

echo "=== summary, in $((SECONDS - ci_start)) s"
printf '%s\n' "${table[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
