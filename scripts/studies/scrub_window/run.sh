#!/bin/bash
# Scrub window probe: builds scrub_probe on the RTL and prints, for each
# burst start spacing and packet kind, the worst clk_dsp cycles from a
# quarter event's E0 to the scrub's test of row 255 (see README.rst).
# Usage: scripts/studies/scrub_window/run.sh   (SCRUB_PROBE_DIR sets the build folder)
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${SCRUB_PROBE_DIR:-$root/build/scrub-window}
events=24
phases="0 1 2 3 4 5"
spacings="1 2 4 8 12 13 14 15 16 20 24 32 48 56 64 96 128 256 0"
mkdir -p "$work/logs"

for tool in python3 verilator timeout; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# the RTL files in the order of design.json, the bench's memory models and
# the project's models of the four standard cells the RTL instantiates
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || { echo "FAIL design.json unreadable"; exit 1; }
cells=$root/tests/unit/control/cells
echo "building scrub_probe in $work"
(cd "$root" && verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scrub_probe -Mdir "$work/obj" -o probe \
  $rtl $cells/AO22x2_ASAP7_75t_L.sv $cells/DFFASRHQNx1_ASAP7_75t_L.sv \
  $cells/ICGx4_ASAP7_75t_L.sv $cells/INVx1_ASAP7_75t_L.sv \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv "$here/probe.sv") \
  > "$work/build.log" 2>&1 || { echo "FAIL build, see $work/build.log"; exit 1; }

# one configuration over every phase; a run without PROBE PASS fails the study
failed=0
: > "$work/results.txt"
run() {
  local label=$1 spacing=$2 packets=$3 gap=$4 grants=$5
  for phase in $phases; do
    local log=$work/logs/$label-s$spacing-p$packets-g$gap-q$grants-ph$phase.log
    timeout 120 "$work/obj/probe" +spacing=$spacing +packets=$packets +packet_gap=$gap \
      +grants=$grants +events=$events +phase=$phase > "$log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^PROBE PASS" "$log"; then
      echo "FAIL $label spacing $spacing packets $packets gap $gap phase $phase: $(grep -m1 'PROBE FAIL' "$log")"
      echo "     see $log"
      failed=1
    else
      echo "$label $(grep '^RESULT' "$log")" >> "$work/results.txt"
    fi
  done
}

run alone 0 0 0 0
run alone 0 0 0 1
run alone 0 1 0 0
run alone 0 2 0 0
for spacing in $spacings; do
  for packets in 0 1 2; do
    run load $spacing $packets 0 1
  done
  # packets further apart than the handler allows: where the bound starts to hold
  run load $spacing 1 16 1
  for gap in 6 7 8 16; do
    run load $spacing 2 $gap 1
  done
done

# worst phase of each configuration, then the smallest spacing from which
# every larger one (and no bursts) stays within 700 cycles
python3 "$here/table.py" "$work/results.txt" $events "$phases" || failed=1
[ $failed -eq 0 ] && echo "PASS scrub window study" || echo "FAIL scrub window study"
exit $failed
