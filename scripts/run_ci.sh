#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# RELEASE 1.2 BENCH
# The ECO configuration's lock, design, bench, coverage and mutant checks on the patched copy run
# beside the rest and are collected at the end.
eco_log=build/ci_eco_bench.log
eco_start=$SECONDS
{ make --no-print-directory eco-src && \
  signoff run signoff/rim_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench; \
} > "$eco_log" 2>&1 &
eco_pid=$!

step model python3 model/test_model.py
step bench signoff run signoff/rim.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench
step starts make bench-ones
step case-files make bench-cut-fault
step unknowns make xcheck
step place make place

# RELEASE 1.3 GRADE
# The 1.2 GHz grade's lock and design checks, its synthesis and placement in its own work tree from
# the 1.125 GHz floorplan's footprint, the floorplan and scan check, the early sign-off and the proof
# of its placed netlist, beside the rest, collected at the end.
grade_log=build/ci_grade.log
grade_start=$SECONDS
{ signoff run signoff/rim_1200.toml -j 2 --only lock,design --out build/signoff/grade_design && \
  make --no-print-directory grade-place THREADS=4 && \
  make --no-print-directory grade-check-floorplan THREADS=4 && \
  make --no-print-directory grade-early THREADS=4 && \
  make --no-print-directory grade-equivalence THREADS=4; \
} > "$grade_log" 2>&1 &
grade_pid=$!

# RELEASE 1.4 PORTRAIT DERIVATIVE
# The derivative's lock and design checks, its synthesis and placement in its own work tree on the
# 2:3 floorplan, the floorplan and scan check against its own targets, the early sign-off and the
# proof of its placed netlist, beside the rest, collected at the end.
portrait_log=build/ci_portrait.log
portrait_start=$SECONDS
{ signoff run signoff/rim_portrait.toml -j 2 --only lock,design --out build/signoff/portrait_design && \
  make --no-print-directory portrait-place THREADS=4 && \
  make --no-print-directory portrait-check-floorplan THREADS=4 && \
  make --no-print-directory portrait-early THREADS=4 && \
  make --no-print-directory portrait-equivalence THREADS=4; \
} > "$portrait_log" 2>&1 &
portrait_pid=$!
# RELEASE 1.5 SPARE BASE AND SINGLE
# The metal-only ECO's lock, design, bench, coverage and mutant checks on the copy with SINGLE, and
# the spare base's lock and design checks, placement with the spare groups, and its floorplan, scan
# and spare check, beside the rest, collected at the end.
single_log=build/ci_single.log
single_start=$SECONDS
{ make --no-print-directory single-src && \
  signoff run signoff/rim_eco2.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/eco2_bench; \
} > "$single_log" 2>&1 &
single_pid=$!

spare_log=build/ci_spare.log
spare_start=$SECONDS
{ make --no-print-directory eco-src && \
  signoff run signoff/rim_spare.toml -j 2 --only lock,design --out build/signoff/spare_design && \
  make --no-print-directory spare-place THREADS=4 && \
  make --no-print-directory spare-check-floorplan THREADS=4; \
} > "$spare_log" 2>&1 &
spare_pid=$!
step floorplan make check-floorplan
step early make early
step equivalence make equivalence
step scan make scan-flush
step repair make repair-buffers repair-buffers-fault REPAIR_NETLIST=build/checks/netlist/rim_place.v \
    REPAIR_RECORD=build/flow/scan_chains_place.tsv

echo "=== eco-bench: make eco-src; signoff run signoff/rim_eco1.toml --only lock,design,bench,coverage,mutants"
if wait "$eco_pid"; then
    passed=$((passed + 1))
    tail -8 "$eco_log"
    echo "=== eco-bench passed in $((SECONDS - eco_start)) s"
else
    failed=$((failed + 1))
    failures+=("eco-bench")
    tail -40 "$eco_log"
    echo "=== eco-bench FAILED in $((SECONDS - eco_start)) s"
fi

echo "=== grade: signoff --only lock,design; make grade-place grade-check-floorplan grade-early grade-equivalence"
if wait "$grade_pid"; then
    passed=$((passed + 1))
    grep -E "^(PASS|FAIL)  (lock|design|sdc|constrained|exceptions)|^SIGNOFF|^check_floorplan:|Verdict:" "$grade_log"
    echo "=== grade passed in $((SECONDS - grade_start)) s"
else
    failed=$((failed + 1))
    failures+=("grade")
    tail -40 "$grade_log"
    echo "=== grade FAILED in $((SECONDS - grade_start)) s"
fi

echo "=== portrait: signoff --only lock,design; make portrait-place portrait-check-floorplan portrait-early portrait-equivalence"
if wait "$portrait_pid"; then
    passed=$((passed + 1))
    grep -E "^(PASS|FAIL)  (lock|design|sdc|constrained|exceptions)|^SIGNOFF|^check_floorplan:|Verdict:" "$portrait_log"
    echo "=== portrait passed in $((SECONDS - portrait_start)) s"
else
    failed=$((failed + 1))
    failures+=("portrait")
    tail -40 "$portrait_log"
    echo "=== portrait FAILED in $((SECONDS - portrait_start)) s"
fi

collect() {
    local name=$1 pid=$2 log=$3 start=$4 pattern=$5
    echo "=== $name"
    if wait "$pid"; then
        passed=$((passed + 1))
        grep -E "$pattern" "$log"
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -40 "$log"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

collect single-bench "$single_pid" "$single_log" "$single_start" "^(PASS|FAIL)  |^SIGNOFF"
collect spare "$spare_pid" "$spare_log" "$spare_start" "^(PASS|FAIL)  (lock|design|sdc|constrained|exceptions)|^SIGNOFF|^check_floorplan:|^check_spares:"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
