#!/usr/bin/env bash
# Sign-off of txeq, run by "make signoff": the 1.0 GHz block, the 1.25 GHz
# grade and the low-power build rebuilt to GDS from ECO 3's sources, then
# their three sign-off configurations, then the project's own scripts on the
# three final databases. Each step keeps its log under build/signoff-steps.
set -uo pipefail

export TMPDIR=/tmp
out=build/signoff-steps
std=build/std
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
step std_build make std-gds &
step g1250_build make g1250-gds &
wait -n
step lp_build make lp-gds &
wait
end_phase builds
for build in std_build g1250_build lp_build; do
  if ! grep -q '^pass' "$out/$build.result"; then
    count_results
    exit 1
  fi
done

# SIGNOFF OPEN also exits 0, so the step reads the verdict line, which goes
# on after the verdict ("SIGNOFF PASS txeq-std: 29 passed; ...")
sign_off() {
  local config=$1
  local name=$2
  shift 2
  signoff run "$config" "$@" | tee "$out/$name.txt"
  tail -n 1 "$out/$name.txt" | grep -q '^SIGNOFF PASS '
}

# Memory, not cores, bounds this phase. Three sign-off runs on four cores
# each peaked at 30.1 GB (release 1.2's release run), so the 1.0 GHz block
# and the grade go as a pair and the low-power build after them. Runs that
# write the record file (--record) go one at a time.
SIGNOFF_CORES=${SIGNOFF_CORES:-4}
read -ra signoff_args <<< "${SIGNOFF_ARGS:-}"
sign_off_std() {
  step sign_off_std sign_off signoff/txeq_std.toml sign_off_std -j "$SIGNOFF_CORES" "${signoff_args[@]}"
}
sign_off_g1250() {
  step sign_off_g1250 sign_off signoff/txeq1250.toml sign_off_g1250 -j "$SIGNOFF_CORES" "${signoff_args[@]}"
}
if [[ " ${signoff_args[*]} " == *" --record "* ]]; then
  sign_off_std
  sign_off_g1250
else
  sign_off_std &
  sign_off_g1250 &
  wait
fi
end_phase "sign-off, txeq-std and txeq1250"
step sign_off_lp sign_off signoff/txeq_lp.toml sign_off_lp -j "$SIGNOFF_CORES" "${signoff_args[@]}"
end_phase "sign-off, txeq-lp"

# The own scripts run in seven lanes, after the sign-off runs.
views_lane() {
  step std_views make -k std-views
  step g1250_views make -k g1250-views
  step lp_views make -k lp-views
  step std_four_state make std-xcheck XCHECK_NETLIST=$std/pnr/6_final.v XCHECK_BUILD=$std/xcheck-final
  step g1250_four_state make g1250-xcheck XCHECK_NETLIST=$grade/pnr/6_final.v XCHECK_BUILD=$grade/xcheck-final
  step lp_four_state make lp-xcheck XCHECK_NETLIST=$lp/pnr/6_final.v XCHECK_BUILD=$lp/xcheck-final
}

layout_lane() {
  step std_clock_trees make std-check-clocks CLOCK_DB=$std/pnr/6_final.odb CLOCK_SPEF=$std/pnr/6_final.spef
  step std_floorplan_targets make std-check-floorplan CHECK_DB=$std/pnr/6_final.odb
  step std_crossings make std-crossings
  step std_integration_timing make std-crossings-integration CROSSINGS_BUILD=$std/crossings-final
  step g1250_clock_trees make g1250-check-clocks CLOCK_DB=$grade/pnr/6_final.odb CLOCK_SPEF=$grade/pnr/6_final.spef
  step g1250_floorplan_targets make g1250-check-floorplan CHECK_DB=$grade/pnr/6_final.odb
  step g1250_crossings make g1250-crossings
  step g1250_integration_timing make g1250-crossings-integration
}

# The power reports simulate the workload on each netlist, about 15 minutes
# each, so they have a lane of their own
lp_power_lane() {
  step lp_power_tree make lp-power-report POWER_DB=$lp/pnr/4_cts.odb POWER_LABEL=4_cts
  step lp_power make lp-power-report POWER_DB=$lp/pnr/6_final.odb POWER_LABEL=6_final
}

lp_layout_lane() {
  step lp_power_proof make lp-power-proof
  step lp_clock_trees make lp-check-clocks CLOCK_DB=$lp/pnr/6_final.odb CLOCK_SPEF=$lp/pnr/6_final.spef
  step lp_floorplan_targets make lp-check-floorplan CHECK_DB=$lp/pnr/6_final.odb
  step lp_crossings make lp-crossings
  step lp_integration_timing make lp-crossings-integration CROSSINGS_BUILD=$lp/crossings-final
}

# netlist_lane PREFIX FOLDER: the checks that read a build's final netlist
netlist_lane() {
  local prefix=$1
  local folder=$2
  step ${prefix}_scan_shift make ${prefix}-scan-shift SCAN_ODB=$folder/pnr/6_final.odb SHIFT_BUILD=$folder/shift-final
  step ${prefix}_capture_entry make ${prefix}-capture-entry-timing CAPTURE_ENTRY_NETLIST=$folder/pnr/6_final.v \
    CAPTURE_ENTRY_SPEF=$folder/pnr/6_final.spef CAPTURE_ENTRY_BUILD=$folder/capture-entry-final
  step ${prefix}_clock_controllers make ${prefix}-occ-final OCC_FINAL_NETLIST=$folder/pnr/6_final.v \
    OCC_FINAL_SPEF=$folder/pnr/6_final.spef OCC_FINAL_BUILD=$folder/occ-final
  step ${prefix}_scan_in_proof make ${prefix}-scan-in-proof SCAN_IN_NETLIST=$folder/pnr/6_final.v SCAN_IN_BUILD=$folder/scan-in-final
}

views_lane &
layout_lane &
netlist_lane std $std &
netlist_lane g1250 $grade &
netlist_lane lp $lp &
lp_power_lane &
lp_layout_lane &
wait
end_phase "own checks"

# The three builds keep release 1.0's pins, so the abstracts of the grade and
# the low-power build must have the 1.0 GHz block's pins
step g1250_abstract_pins python3 eco/lef_pins.py $std/views/txeq.lef $grade/views/txeq.lef
step lp_abstract_pins python3 eco/lef_pins.py $std/views/txeq.lef $lp/views/txeq.lef

count_results
cat "$memory_log"
tail -n 1 "$out/sign_off_std.txt" "$out/sign_off_g1250.txt" "$out/sign_off_lp.txt"
[ "$failed" -eq 0 ]
