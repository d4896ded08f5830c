#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh
# Landing checks, one line per step
# ------------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

# step NAME COMMAND...: runs COMMAND, keeps its log, and counts the outcome
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# signoff_step NAME CONFIG ARGS...: a sign-off run whose verdict line is shown
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@"
    grep -h "^SIGNOFF\|^FAIL\|^PASS\|^  *fail" "$log_dir/$name.log" | sed 's/^/    /'
}

# ==============================================================================
# Reference model
# ==============================================================================

step model-tests python3 -m pytest -q model

# ==============================================================================
# Sources, benches and mutants
# ==============================================================================

# The layouts are closed at the 1,125 MHz grade, so CI judges them with that
# grade's sign-off configurations.
partition_config=signoff/acq_subcarrier_1125.toml
top_config=signoff/furling_acq_1125.toml
cores=8

step lock signoff lock
signoff_step partition-bench "$partition_config" --only lock,design,bench,coverage,mutants -j "$cores" \
    --out build/signoff/acq_subcarrier_1125.bench
signoff_step top-bench "$top_config" --only lock,design,bench,coverage,mutants -j "$cores" \
    --out build/signoff/furling_acq_1125.bench

# ==============================================================================
# The held flag: every bench run in four states, and the runs that must fail
# ==============================================================================

step bench-four-state make bench-four-state
step bench-held-faults make bench-held-faults

# ==============================================================================
# Read data against core resets, in four states, and the run that must fail
# ==============================================================================

step bench-read-reset make bench-read-reset
step bench-read-reset-fault make bench-read-reset-fault

# ==============================================================================
# Release 1.4 against the working tree, and the runs that must fail
# ==============================================================================

step lockstep make lockstep
step lockstep-faults make lockstep-faults

# ==============================================================================
# Forwarded clocks on the RTL, and the runs that must fail
# ==============================================================================

# CI builds no routed netlist, so the netlist run of make clock-outputs is
# left to the routed layouts.
step clock-outputs make clock-outputs-rtl
step clock-outputs-fault make clock-outputs-fault

# ==============================================================================
# Partition flow through global placement, and equivalence
# ==============================================================================

step partition-flow make ci-flow abstract

# ==============================================================================
# Early sign-off of every level
# ==============================================================================

signoff_step partition-early "$partition_config" --early build/acq_subcarrier/global_place.def -j "$cores"
step top-synthesis make synth-top
signoff_step top-early "$top_config" --early build/furling_acq/synth.v -j "$cores"

# ==============================================================================
# Outline B: its partition through placement with its equivalence proof, its
# top placed, the early sign-off of both levels and the floorplan check of
# both, at the standard grade at which B is signed off
# ==============================================================================

step partition-flow-b make OUTLINE=b ci-flow abstract
signoff_step partition-early-b signoff/acq_subcarrier_b.toml --early build/b/acq_subcarrier/global_place.def \
    -j "$cores" --out build/b/signoff/acq_subcarrier_b.early
step top-place-b make OUTLINE=b place-top
signoff_step top-early-b signoff/furling_acq_b.toml --early build/b/furling_acq/synth.v -j "$cores" \
    --out build/b/signoff/furling_acq_b.early
step floorplan-b make OUTLINE=b check-floorplan

# ==============================================================================
# Floorplan, scan and threshold-voltage targets
# ==============================================================================

step floorplan make check-floorplan
step vt-share make check-vt
step four-state make xcheck
step checks-fail-on-bad-input make test-checks

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
