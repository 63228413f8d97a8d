#!/usr/bin/env bash
# Sign-off of txeq, run by "make signoff": release 1.0 rebuilt to GDS and ECO 1
# on its final database, then both sign-off configurations beside the views
# and the project's own scripts on both final databases. Each step keeps its
# log under build/signoff-steps.
set -uo pipefail

export TMPDIR=/tmp
out=build/signoff-steps
pnr=build/pnr
eco=build/eco1
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

step build make gds eco1-sources eco1-synth eco1 eco1-gds
if ! grep -q '^pass' "$out/build.result"; then
  count_results
  exit 1
fi

# SIGNOFF OPEN also exits 0, so the step reads the verdict line, which goes
# on after the verdict ("SIGNOFF PASS txeq: 29 passed; ...")
sign_off() {
  local config=$1
  local name=$2
  signoff run "$config" ${SIGNOFF_ARGS:-} | tee "$out/$name.txt"
  tail -n 1 "$out/$name.txt" | grep -q '^SIGNOFF PASS '
}

# With --record the two configurations run one after the other, since each
# rewrites runs/signoff.csv. The views are checked beside them, which do not
# read them, so that a view that fails its check leaves the verdicts to come.
# The own scripts run in three lanes, release 1.0's database first.
sign_off_lane() {
  if [[ " ${SIGNOFF_ARGS:-} " == *" --record "* ]]; then
    step sign_off sign_off signoff/txeq.toml sign_off
    step sign_off_eco1 sign_off signoff/txeq_eco1.toml sign_off_eco1
  else
    step sign_off sign_off signoff/txeq.toml sign_off &
    step sign_off_eco1 sign_off signoff/txeq_eco1.toml sign_off_eco1 &
    wait
  fi
}

views_lane() {
  step views make -k views
  step clock_trees make check-clocks CLOCK_DB=$pnr/6_final.odb CLOCK_SPEF=$pnr/6_final.spef
  step floorplan_targets make check-floorplan CHECK_DB=$pnr/6_final.odb
  step eco1_views make eco1-views
  step eco1_clock_trees make check-clocks CLOCK_DB=$eco/pnr/6_final.odb CLOCK_SPEF=$eco/pnr/6_final.spef
  step eco1_floorplan_targets make check-floorplan CHECK_DB=$eco/pnr/6_final.odb
}

netlist_lane() {
  step scan_shift make scan-shift SCAN_ODB=$pnr/6_final.odb SHIFT_BUILD=build/shift-final
  step four_state make xcheck XCHECK_NETLIST=$pnr/6_final.v XCHECK_BUILD=build/xcheck-final
  step capture_entry make capture-entry-timing CAPTURE_ENTRY_NETLIST=$pnr/6_final.v CAPTURE_ENTRY_SPEF=$pnr/6_final.spef CAPTURE_ENTRY_BUILD=build/capture-entry-final
  step eco1_scan_shift make scan-shift SCAN_ODB=$eco/pnr/6_final.odb SHIFT_BUILD=$eco/shift-final
  step eco1_four_state make eco1-xcheck XCHECK_NETLIST=$eco/pnr/6_final.v XCHECK_BUILD=$eco/xcheck-final
  step eco1_capture_entry make capture-entry-timing CAPTURE_ENTRY_NETLIST=$eco/pnr/6_final.v CAPTURE_ENTRY_SPEF=$eco/pnr/6_final.spef CAPTURE_ENTRY_BUILD=$eco/capture-entry-final
}

clock_lane() {
  step clock_controllers make occ-final OCC_FINAL_NETLIST=$pnr/6_final.v OCC_FINAL_SPEF=$pnr/6_final.spef OCC_FINAL_BUILD=build/occ-final
  step scan_in_proof make scan-in-proof SCAN_IN_NETLIST=$pnr/6_final.v SCAN_IN_BUILD=build/scan-in-final
  step eco1_clock_controllers make occ-final OCC_FINAL_NETLIST=$eco/pnr/6_final.v OCC_FINAL_SPEF=$eco/pnr/6_final.spef OCC_FINAL_BUILD=$eco/occ-final
  step eco1_scan_in_proof make scan-in-proof SCAN_IN_NETLIST=$eco/pnr/6_final.v SCAN_IN_BUILD=$eco/scan-in-final
}

sign_off_lane &
views_lane &
netlist_lane &
clock_lane &
wait

count_results
tail -n 1 "$out/sign_off.txt" "$out/sign_off_eco1.txt"
[ "$failed" -eq 0 ]
