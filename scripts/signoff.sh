#!/usr/bin/env bash
# Sign-off of txeq, run by "make signoff": the level rebuilt to GDS, then the
# sign-off command's whole run beside the views and the project's own scripts
# on the final database. Each step keeps its log under build/signoff-steps.
set -uo pipefail

export TMPDIR=/tmp
out=build/signoff-steps
pnr=build/pnr
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

step build make gds
if ! grep -q '^pass' "$out/build.result"; then
  count_results
  exit 1
fi

# SIGNOFF OPEN also exits 0, so the step reads the verdict line, which goes
# on after the verdict ("SIGNOFF PASS txeq: 29 passed; ...")
sign_off() {
  signoff run signoff/txeq.toml ${SIGNOFF_ARGS:-} | tee "$out/sign_off.txt"
  tail -n 1 "$out/sign_off.txt" | grep -q '^SIGNOFF PASS '
}

# The views are checked beside the sign-off run, which does not read them, so
# that a view that fails its check leaves the verdict to come. The own scripts
# run in three lanes, so that they end with the sign-off run (about 20
# minutes) instead of 45 minutes after it.
views_lane() {
  step views make -k views
  step clock_trees make check-clocks CLOCK_DB=$pnr/6_final.odb CLOCK_SPEF=$pnr/6_final.spef
  step floorplan_targets make check-floorplan CHECK_DB=$pnr/6_final.odb
}

netlist_lane() {
  step scan_shift make scan-shift SCAN_ODB=$pnr/6_final.odb SHIFT_BUILD=build/shift-final
  step four_state make xcheck XCHECK_NETLIST=$pnr/6_final.v XCHECK_BUILD=build/xcheck-final
  step capture_entry make capture-entry-timing CAPTURE_ENTRY_NETLIST=$pnr/6_final.v CAPTURE_ENTRY_SPEF=$pnr/6_final.spef CAPTURE_ENTRY_BUILD=build/capture-entry-final
}

clock_lane() {
  step clock_controllers make occ-final OCC_FINAL_NETLIST=$pnr/6_final.v OCC_FINAL_SPEF=$pnr/6_final.spef OCC_FINAL_BUILD=build/occ-final
  step scan_in_proof make scan-in-proof SCAN_IN_NETLIST=$pnr/6_final.v SCAN_IN_BUILD=build/scan-in-final
}

step sign_off sign_off &
views_lane &
netlist_lane &
clock_lane &
wait

count_results
tail -n 1 "$out/sign_off.txt"
[ "$failed" -eq 0 ]
