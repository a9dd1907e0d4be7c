#!/bin/sh
# Slew of B's ECO rounds, estimated against extracted and round against round (runs/ninth_full_pass.rst,
# "B's slew margins"). Arguments: an output folder, revision A's final database, the three rounds' output
# databases, and the extraction prefixes (flow/extract_corners.tcl) of A and of each round's output.
# Run from the repository's top folder:
#   scripts/slew_drift/run.sh OUT A.odb R1.odb R2.odb R3.odb A_SPEF R1_SPEF R2_SPEF R3_SPEF
set -e
out=$1; odb0=$2; odb1=$3; odb2=$4; odb3=$5; spef0=$6; spef1=$7; spef2=$8; spef3=$9
here=scripts/slew_drift
mkdir -p $out
for r in 0 1 2 3; do
  eval odb=\$odb$r spef=\$spef$r
  DUMP_ODB=$odb DUMP_OUT=$out/sig_r$r.txt openroad -no_init -exit $here/net_pins.tcl > $out/net_pins_r$r.log 2>&1
  BUILD_DIR=$out/b$r Q_ODB=$odb SPEF_PREFIX=$spef OUT_RPT=$out/slews_r$r.rpt \
    openroad -no_init -exit $here/pin_slews.tcl > $out/pin_slews_r$r.log 2>&1
done
for r in 1 2 3; do
  p=$((r - 1))
  eval odb=\$odb$r spef=\$spef$r
  BUILD_DIR=$out/e$r IN_SIG=$out/sig_r$p.txt OUT_SIG=$out/sig_r$r.txt OUT_ODB=$odb SPEF_PREFIX=$spef \
    OUT_TXT=$out/round$r.txt openroad -no_init -exit $here/est_vs_ext.tcl > $out/est_vs_ext_r$r.log 2>&1
done
python3 $here/est_ratio.py $out
python3 $here/drift.py $out
