#!/usr/bin/env bash
# Sign-off of txeq, run by "make signoff": release 1.0 rebuilt to GDS with
# ECO 1 on its final database and the 1.25 GHz grade built beside them, then
# the three sign-off configurations beside the views and the project's own
# scripts on the three final databases. Each step keeps its log under
# build/signoff-steps.
set -uo pipefail

export TMPDIR=/tmp
out=build/signoff-steps
pnr=build/pnr
eco=build/eco1
grade=build/g1250
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

# Builds
# Each stage keeps the thread count that the flow pins for it, so the two
# builds share the machine and give the results they give alone.
step build make gds eco1-sources eco1-synth eco1 eco1-gds &
step g1250_build make g1250-gds &
wait
for build in build g1250_build; do
  if ! grep -q '^pass' "$out/$build.result"; then
    count_results
    exit 1
  fi
done

# SIGNOFF OPEN also exits 0, so the step reads the verdict line, which goes
# on after the verdict ("SIGNOFF PASS txeq: 29 passed; ...")
sign_off() {
  local config=$1
  local name=$2
  shift 2
  signoff run "$config" "$@" | tee "$out/$name.txt"
  tail -n 1 "$out/$name.txt" | grep -q '^SIGNOFF PASS '
}

# --record renews the grade's rows of runs/signoff.csv only. Releases 1.0 and
# 1.1 keep their released rows, which their record checks read, so the grade
# runs after them when it rewrites the file.
read -ra grade_args <<< "${SIGNOFF_ARGS:-}"
release_args=()
for arg in "${grade_args[@]}"; do
  [ "$arg" != "--record" ] && release_args+=("$arg")
done

# Memory, not cores, bounds this phase. With the three sign-off runs at the
# command's default core count beside the six lanes below, 26 OpenROAD
# sessions held 30 to 41 GB of the machine's 47 GB, and the kernel killed all
# three sign-off runs (release 1.2's first release run). The sign-off runs
# therefore go first, each on SIGNOFF_CORES cores, and the lanes after them.
SIGNOFF_CORES=${SIGNOFF_CORES:-4}
sign_off_lane() {
  step sign_off sign_off signoff/txeq.toml sign_off -j "$SIGNOFF_CORES" "${release_args[@]}" &
  step sign_off_eco1 sign_off signoff/txeq_eco1.toml sign_off_eco1 -j "$SIGNOFF_CORES" "${release_args[@]}" &
  if [[ " ${grade_args[*]} " == *" --record "* ]]; then
    wait
  fi
  step sign_off_g1250 sign_off signoff/txeq1250.toml sign_off_g1250 -j "$SIGNOFF_CORES" "${grade_args[@]}" &
  wait
}

# The own scripts run in six lanes, after the sign-off runs (31 to 38 minutes
# a lane at the step times of release 1.0's release run).
# Release 1.0's and ECO 1's tree and floorplan checks write the same logs
# under build/pnr, so they share a lane. ECO 1's views compare its abstract
# with release 1.0's, so they follow release 1.0's views.
views_lane() {
  step views make -k views
  step eco1_views make eco1-views
  step outline make check-outline
  step four_state make xcheck XCHECK_NETLIST=$pnr/6_final.v XCHECK_BUILD=build/xcheck-final
  step eco1_four_state make eco1-xcheck XCHECK_NETLIST=$eco/pnr/6_final.v XCHECK_BUILD=$eco/xcheck-final
  step g1250_four_state make g1250-eco1-xcheck XCHECK_NETLIST=$grade/pnr/6_final.v XCHECK_BUILD=$grade/xcheck-final
}

layout_lane() {
  step clock_trees make check-clocks CLOCK_DB=$pnr/6_final.odb CLOCK_SPEF=$pnr/6_final.spef
  step floorplan_targets make check-floorplan CHECK_DB=$pnr/6_final.odb
  step eco1_clock_trees make check-clocks CLOCK_DB=$eco/pnr/6_final.odb CLOCK_SPEF=$eco/pnr/6_final.spef
  step eco1_floorplan_targets make check-floorplan CHECK_DB=$eco/pnr/6_final.odb
  step g1250_views make -k g1250-views
  step g1250_clock_trees make g1250-check-clocks CLOCK_DB=$grade/pnr/6_final.odb CLOCK_SPEF=$grade/pnr/6_final.spef
  step g1250_floorplan_targets make g1250-check-floorplan CHECK_DB=$grade/pnr/6_final.odb
}

netlist_lane() {
  step scan_shift make scan-shift SCAN_ODB=$pnr/6_final.odb SHIFT_BUILD=build/shift-final
  step capture_entry make capture-entry-timing CAPTURE_ENTRY_NETLIST=$pnr/6_final.v CAPTURE_ENTRY_SPEF=$pnr/6_final.spef CAPTURE_ENTRY_BUILD=build/capture-entry-final
  step clock_controllers make occ-final OCC_FINAL_NETLIST=$pnr/6_final.v OCC_FINAL_SPEF=$pnr/6_final.spef OCC_FINAL_BUILD=build/occ-final
  step scan_in_proof make scan-in-proof SCAN_IN_NETLIST=$pnr/6_final.v SCAN_IN_BUILD=build/scan-in-final
}

eco1_netlist_lane() {
  step eco1_scan_shift make scan-shift SCAN_ODB=$eco/pnr/6_final.odb SHIFT_BUILD=$eco/shift-final
  step eco1_capture_entry make capture-entry-timing CAPTURE_ENTRY_NETLIST=$eco/pnr/6_final.v CAPTURE_ENTRY_SPEF=$eco/pnr/6_final.spef CAPTURE_ENTRY_BUILD=$eco/capture-entry-final
  step eco1_clock_controllers make occ-final OCC_FINAL_NETLIST=$eco/pnr/6_final.v OCC_FINAL_SPEF=$eco/pnr/6_final.spef OCC_FINAL_BUILD=$eco/occ-final
  step eco1_scan_in_proof make scan-in-proof SCAN_IN_NETLIST=$eco/pnr/6_final.v SCAN_IN_BUILD=$eco/scan-in-final
}

g1250_netlist_lane() {
  step g1250_scan_shift make g1250-scan-shift SCAN_ODB=$grade/pnr/6_final.odb SHIFT_BUILD=$grade/shift-final
  step g1250_capture_entry make g1250-capture-entry-timing CAPTURE_ENTRY_NETLIST=$grade/pnr/6_final.v CAPTURE_ENTRY_SPEF=$grade/pnr/6_final.spef CAPTURE_ENTRY_BUILD=$grade/capture-entry-final
  step g1250_clock_controllers make g1250-occ-final OCC_FINAL_NETLIST=$grade/pnr/6_final.v OCC_FINAL_SPEF=$grade/pnr/6_final.spef OCC_FINAL_BUILD=$grade/occ-final
  step g1250_scan_in_proof make g1250-scan-in-proof SCAN_IN_NETLIST=$grade/pnr/6_final.v SCAN_IN_BUILD=$grade/scan-in-final
}

sign_off_lane
views_lane &
layout_lane &
netlist_lane &
eco1_netlist_lane &
g1250_netlist_lane &
wait

# The grade keeps release 1.0's pins, so its abstract's pins must equal
# release 1.0's, which the views lane has just made
step g1250_abstract_pins python3 eco/lef_pins.py build/views/txeq.lef $grade/views/txeq.lef

count_results
tail -n 1 "$out/sign_off.txt" "$out/sign_off_eco1.txt" "$out/sign_off_g1250.txt"
[ "$failed" -eq 0 ]
