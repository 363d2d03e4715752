#!/bin/sh
# Capacitance against global-route track occupancy, the RC correlation study of run 9c (runs/tables.rst).
# STUDY: output folder; BUILD: the build with both levels' 5_1_grt.odb and 6_final.odb; the top's
# table rc_omuran_prs.csv of scripts/rc_correlation.tcl is read from $STUDY.
set -e
H=${STUDY:-build/own/rc_occupancy}
R8=${BUILD:-build}
# top: global-route segments (the check's global-route session plus EST est_rc debug lines)
S=$(cd "$(dirname "$0")" && pwd)
cd "$S/../.."
mkdir -p "$H/work" "$H/pe"
H=$(cd "$H" && pwd)
R8=$(cd "$R8" && pwd)
SETUP=$R8/setup/setup.tcl BLOCK=omuran_prs GRT_ODB=$R8/omuran_prs/5_1_grt.odb \
  PART_VIEWS="prs_engine $R8/prs_engine/views" LAYER_RC=flow/lib/layer_rc.tcl \
  OUT=$H/work/grt_table.txt openroad -no_splash -exit $S/grt_segments.tcl > $H/work/grt_segments.log 2>&1
GRT_ODB=$R8/omuran_prs/5_1_grt.odb OUT=$H/work/grt_usage.txt openroad -no_splash -exit $S/grt_usage.tcl > $H/work/grt_usage.log 2>&1
ODB=$R8/omuran_prs/6_final.odb RULES=/opt/orfs/flow/platforms/asap7/rcx_patterns.rules \
  OUT=$H/work/routed openroad -no_splash -exit $S/routed_rc.tcl > $H/work/routed.log 2>&1
# partition: the check itself into $H/pe, then the same three sessions
SETUP=$R8/setup/setup.tcl BLOCK=prs_engine ODB=$R8/prs_engine/6_final.odb GRT_ODB=$R8/prs_engine/5_1_grt.odb \
  SDC=constraints/prs_engine_func.sdc OUT_DIR=$H/pe REPORT=$H/pe/rc_prs_engine.txt \
  openroad -no_splash -exit scripts/rc_correlation.tcl > $H/pe/rc_prs_engine.log 2>&1
SETUP=$R8/setup/setup.tcl BLOCK=prs_engine GRT_ODB=$R8/prs_engine/5_1_grt.odb LAYER_RC=flow/lib/layer_rc.tcl \
  OUT=$H/pe/grt_table.txt openroad -no_splash -exit $S/grt_segments.tcl > $H/pe/grt_segments.log 2>&1
GRT_ODB=$R8/prs_engine/5_1_grt.odb OUT=$H/pe/grt_usage.txt openroad -no_splash -exit $S/grt_usage.tcl > $H/pe/grt_usage.log 2>&1
ODB=$R8/prs_engine/6_final.odb RULES=/opt/orfs/flow/platforms/asap7/rcx_patterns.rules \
  OUT=$H/pe/routed openroad -no_splash -exit $S/routed_rc.tcl > $H/pe/routed.log 2>&1
# analysis
cd "$S"
export STUDY="$H" BUILD="$R8"
python3 usage_npz.py work; python3 usage_npz.py pe
python3 parse_grt.py work/grt_segments.log work/grt_nets.json
python3 parse_grt.py pe/grt_segments.log pe/grt_nets.json
python3 load.py
WORK=pe CSV=pe/rc_prs_engine.csv python3 load.py
python3 guides.py
WORK=pe GUIDE=$R8/prs_engine/route.guide python3 guides.py
python3 decompose.py > decompose.txt
python3 models.py          # writes models.txt
python3 sensitivity.py > sensitivity.txt
python3 classes.py > classes.txt
