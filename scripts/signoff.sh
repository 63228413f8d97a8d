#!/usr/bin/env bash
# Sign-off of txeq, run by "make signoff": release 1.0 rebuilt to GDS with
# ECO 1 on its final database, the 1.25 GHz grade and the low-power build,
# then the four sign-off configurations in two pairs, then the project's own
# scripts on the four final databases. Each step keeps its log under
# build/signoff-steps.
set -uo pipefail

export TMPDIR=/tmp
out=build/signoff-steps
pnr=build/pnr
eco=build/eco1
grade=build/g1250
lp=build/lp
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

# Memory
# Two builds routing side by side held 41 GB in release 1.2's release run,
# the largest phase of this script, and the kernel kills a sign-off run or a
# router that finds none left. The run stops before it starts anything when
# less than that is available.
SIGNOFF_MEMORY_GB=41
available_gb=$(awk '/^MemAvailable:/ {printf "%d", $2 / 1048576}' /proc/meminfo)
if [ -z "$available_gb" ] || [ "$available_gb" -lt "$SIGNOFF_MEMORY_GB" ]; then
  echo "make signoff: ${available_gb:-no} GB of memory available, but two builds routing side by side need about $SIGNOFF_MEMORY_GB GB; stop other work and run it again"
  exit 1
fi

# Memory in use, read every 5 s, and its peak in each phase
memory_log=$out/memory.txt
( while sleep 5; do
    awk -v now="$(date +%s)" '/^MemTotal:/ {total = $2} /^MemAvailable:/ {avail = $2}
      END {printf "%d %.1f\n", now, (total - avail) / 1048576}' /proc/meminfo
  done > "$out/memory_samples.txt" ) &
memory_sampler=$!
disown $memory_sampler
trap 'kill $memory_sampler 2>/dev/null' EXIT
phase_start=$(date +%s)
end_phase() {
  local now
  now=$(date +%s)
  awk -v from="$phase_start" -v to="$now" -v phase="$1" '$1 >= from && $1 <= to && $2 > peak {peak = $2}
    END {printf "%s: peak %.1f GB in use, %d min\n", phase, peak, (to - from) / 60}' "$out/memory_samples.txt" \
    | tee -a "$memory_log"
  phase_start=$now
}

# Builds
# Each stage keeps the thread count that the flow pins for it, so builds that
# share the machine give the results they give alone. No more than two run
# at once: the low-power build starts when the first of the other two ends.
step build make gds eco1-sources eco1-synth eco1 eco1-gds &
step g1250_build make g1250-gds &
wait -n
step lp_build make lp-gds &
wait
end_phase builds
for build in build g1250_build lp_build; do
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

# --record renews the low-power build's rows of runs/signoff.csv only.
# Releases 1.0, 1.1 and 1.2 keep their released rows, which their record
# checks read.
read -ra record_args <<< "${SIGNOFF_ARGS:-}"
release_args=()
for arg in "${record_args[@]}"; do
  [ "$arg" != "--record" ] && release_args+=("$arg")
done

# Memory, not cores, bounds this phase. Three sign-off runs on four cores
# each peaked at 30.1 GB (release 1.2's release run), and a fourth beside them
# would come near 40, so the runs go in two pairs. Runs that write the record
# file do not run side by side.
SIGNOFF_CORES=${SIGNOFF_CORES:-4}
step sign_off sign_off signoff/txeq.toml sign_off -j "$SIGNOFF_CORES" "${release_args[@]}" &
step sign_off_eco1 sign_off signoff/txeq_eco1.toml sign_off_eco1 -j "$SIGNOFF_CORES" "${release_args[@]}" &
wait
end_phase "sign-off, txeq and txeq-eco1"
step sign_off_g1250 sign_off signoff/txeq1250.toml sign_off_g1250 -j "$SIGNOFF_CORES" "${release_args[@]}" &
step sign_off_lp sign_off signoff/txeq_lp.toml sign_off_lp -j "$SIGNOFF_CORES" "${record_args[@]}" &
wait
end_phase "sign-off, txeq1250 and txeq-lp"

# The own scripts run in eight lanes, after the sign-off runs.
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
  step lp_four_state make lp-xcheck XCHECK_NETLIST=$lp/pnr/6_final.v XCHECK_BUILD=$lp/xcheck-final
}

layout_lane() {
  step clock_trees make check-clocks CLOCK_DB=$pnr/6_final.odb CLOCK_SPEF=$pnr/6_final.spef
  step floorplan_targets make check-floorplan CHECK_DB=$pnr/6_final.odb
  step eco1_clock_trees make check-clocks CLOCK_DB=$eco/pnr/6_final.odb CLOCK_SPEF=$eco/pnr/6_final.spef
  step eco1_floorplan_targets make check-floorplan CHECK_DB=$eco/pnr/6_final.odb
  step g1250_views make -k g1250-views
  step g1250_clock_trees make g1250-check-clocks CLOCK_DB=$grade/pnr/6_final.odb CLOCK_SPEF=$grade/pnr/6_final.spef
  step g1250_floorplan_targets make g1250-check-floorplan CHECK_DB=$grade/pnr/6_final.odb
  step g1250_crossings make g1250-crossings
  step g1250_integration_timing make g1250-crossings-integration
  step integration_timing make crossings-integration CROSSINGS_BUILD=build/crossings-final
}

# The power reports simulate the workload on each netlist, about 15 minutes
# each, so they have a lane of their own
lp_power_lane() {
  step lp_power_tree make lp-power-report POWER_DB=$lp/pnr/4_cts.odb POWER_LABEL=4_cts
  step lp_power make lp-power-report POWER_DB=$lp/pnr/6_final.odb POWER_LABEL=6_final
}

lp_layout_lane() {
  step lp_power_proof make lp-power-proof
  step lp_views make -k lp-views
  step lp_clock_trees make lp-check-clocks CLOCK_DB=$lp/pnr/6_final.odb CLOCK_SPEF=$lp/pnr/6_final.spef
  step lp_floorplan_targets make lp-check-floorplan CHECK_DB=$lp/pnr/6_final.odb
  step lp_crossings make lp-crossings
  step lp_integration_timing make lp-crossings-integration CROSSINGS_BUILD=$lp/crossings-final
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

lp_netlist_lane() {
  step lp_scan_shift make lp-scan-shift SCAN_ODB=$lp/pnr/6_final.odb SHIFT_BUILD=$lp/shift-final
  step lp_capture_entry make lp-capture-entry-timing CAPTURE_ENTRY_NETLIST=$lp/pnr/6_final.v CAPTURE_ENTRY_SPEF=$lp/pnr/6_final.spef CAPTURE_ENTRY_BUILD=$lp/capture-entry-final
  step lp_clock_controllers make lp-occ-final OCC_FINAL_NETLIST=$lp/pnr/6_final.v OCC_FINAL_SPEF=$lp/pnr/6_final.spef OCC_FINAL_BUILD=$lp/occ-final
  step lp_scan_in_proof make lp-scan-in-proof SCAN_IN_NETLIST=$lp/pnr/6_final.v SCAN_IN_BUILD=$lp/scan-in-final
}

views_lane &
layout_lane &
netlist_lane &
eco1_netlist_lane &
g1250_netlist_lane &
lp_power_lane &
lp_layout_lane &
lp_netlist_lane &
wait
end_phase "own checks"

# The grade and the low-power build keep release 1.0's pins, so their
# abstracts' pins must equal release 1.0's, which the views lane has just made
step g1250_abstract_pins python3 eco/lef_pins.py build/views/txeq.lef $grade/views/txeq.lef
step lp_abstract_pins python3 eco/lef_pins.py build/views/txeq.lef $lp/views/txeq.lef

count_results
cat "$memory_log"
tail -n 1 "$out/sign_off.txt" "$out/sign_off_eco1.txt" "$out/sign_off_g1250.txt" "$out/sign_off_lp.txt"
[ "$failed" -eq 0 ]
