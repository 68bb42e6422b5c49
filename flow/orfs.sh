#!/bin/sh
# usage: flow/orfs.sh LEVEL TARGET... (LEVEL is dve_lane or dve)
set -eu
root=$(cd "$(dirname "$0")/.." && pwd -P)
level=$1
shift

# DONT_USE_CELLS must be given here: the platform's config.mk overwrites any
# design setting. DFFHQx4 has no scan twin, so synthesis must not map to it.
# The flow's makefile runs serially whatever -j the caller gives: some side
# files (2_1_floorplan.sdc) have no rule of their own.
exec make -j 1 -f "${FLOW_HOME:?FLOW_HOME is not set}/Makefile" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$root/build/flow" \
    FLOW_VARIANT="${FLOW_VARIANT:-base}" \
    NUM_CORES="${NUM_CORES:-8}" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
    "$@"
