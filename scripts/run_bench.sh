#!/bin/sh
# Builds the testbench with Verilator and runs it once per plusargs entry, as sign-off does.
# BENCH_RUNS replaces the plusargs list (one entry a line), BENCH_BUILD the build folder,
# NUM_CODERS sets the coder count of the design under test, BENCH_RTL names a folder that stands in
# for rtl/, and BENCH_PATCH names patches that are applied in turn to a copy of rtl/ and tb/ in the
# build folder. BENCH_DESIGN names the design file (design.json), and BENCH_SOURCE a folder whose rtl/
# and tb/ stand in for the repository's, such as a revision's patched copy.
set -eu
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

# design.json once it carries the bench, else the bench's own fragment
python3 - "${BENCH_DESIGN:-design.json}" > $build/lists.sh <<'PY'
import glob, json, os, shlex, sys, tomllib
design = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {}
bench = design.get("bench") or json.load(open("tb/design_bench.json"))["bench"]
rtl = design.get("files") or sorted(glob.glob("rtl/*.sv"))
period = design["clocks"][0]["period_ns"] if design.get("clocks") else 8.47
print("rtl=" + shlex.quote(" ".join(rtl)))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("bench_top=" + shlex.quote(bench["top"]))
print("period=" + shlex.quote(str(period)))
print("runs=" + shlex.quote("\n".join(bench["plusargs"])))
goals = tomllib.load(open("signoff/lanarkite_ra.limits.toml", "rb"))["goal"]
print("goal=" + str(next(goal["max"] for goal in goals if goal["figure"] == "bench_cycles_per_block")))
PY
. $build/lists.sh
runs=${BENCH_RUNS:-$runs}

# Sign-off runs the bench on netlists and on a flattened design, which have no instance paths, so the
# assertions inside the design are built here alone. They sit beside the bench.
probes=$(dirname $(echo $bench_files | cut -d' ' -f1))/lanarkite_ra_probes.sv

if [ -n "${BENCH_RTL:-}${BENCH_PATCH:-}${BENCH_SOURCE:-}" ]; then
  origin=${BENCH_SOURCE:-.}
  rm -rf $build/rtl $build/tb
  cp -r ${BENCH_RTL:-$origin/rtl} $build/rtl
  cp -r $origin/tb $build/tb
  for change in ${BENCH_PATCH:-}; do
    patch -s -p1 -d $build < "$change" || { echo "$change does not apply"; exit 1; }
  done
  rtl=$(for file in $rtl; do echo $build/rtl/$(basename $file); done)
  bench_files=$(for file in $bench_files; do echo $build/tb/$(basename $file); done)
  probes=$build/tb/lanarkite_ra_probes.sv
fi

defines=
if [ -n "${NUM_CODERS:-}" ]; then
  defines=+define+NUM_CODERS=$NUM_CODERS
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module $bench_top -Mdir $build/obj -o bench $defines \
  $bench_files $probes $rtl \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $build/verilator.log 2>&1 || { tail -30 $build/verilator.log; exit 1; }

failed=0
echo "$runs" | while read -r plusargs; do
  name=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  # An assertion of the RTL must not stop the run before the bench's own checks report
  $build/obj/bench $plusargs +period_ns=$period +verilator+quiet +verilator+error+limit+100 > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " $log | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $log; then
    printf "PASS  %-24s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' $log || true)"
  else
    printf "FAIL  %-24s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' $log || true)"
    grep -e "^MISS" -e "^%Error" $log | head -10
    echo fail >> $build/failed
  fi

  # The goal judges each measured part, as sign-off judges the figure
  grep "^NOTE [a-z]* cycles_per_block" $log | while read -r note part figure cycles; do
    if [ "$cycles" -gt "$goal" ]; then
      echo "      $part $figure $cycles, over the goal of $goal"
      echo fail >> $build/failed
    else
      echo "      $part $figure $cycles"
    fi
  done
done

if [ -f $build/failed ]; then
  rm -f $build/failed
  exit 1
fi
