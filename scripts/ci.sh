#!/usr/bin/env bash
# Landing checks, run by "make ci". The function checks, the flow and the
# benches of the grade and the low-power build run side by side; each step
# keeps its log under build/ci.
set -uo pipefail

export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

function_checks() {
  step sign_off_function bash -c "signoff run signoff/txeq_std.toml --only lock,design,bench,coverage,mutants --out $out/signoff-function"
  step withdrawn_transfer_test make eco2-bench-release11
  step reset_race_test make std-race
  step reset_race_eco2 make std-race-eco2
  step model_self_test python3 model/test_model.py
  step clock_controller make occ-test
  step four_state make std-xcheck-rtl
}

flow_checks() {
  step flow_to_placement make std-place
  step early_sign_off signoff run signoff/txeq_std.toml --early build/std/pnr/3_place.odb --out "$out/signoff-early"
  step floorplan_check make std-check-floorplan
}

grade_checks() {
  step sign_off_g1250_bench bash -c "make g1250-grade-design && signoff run signoff/txeq1250.toml --only lock,design,bench --out $out/signoff-g1250"
  step sign_off_lp_bench bash -c "make lp-grade-design && signoff run signoff/txeq_lp.toml --only lock,design,bench --out $out/signoff-lp"
}

# The 1.0 GHz block's sources come first, since two of the groups read them
step std_sources make std-grade-design

function_checks &
flow_checks &
grade_checks &
wait

count_results
[ "$failed" -eq 0 ] && [ "$passed" -eq 13 ]
