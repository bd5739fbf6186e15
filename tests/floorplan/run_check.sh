#!/bin/sh
# ----------------------------------------------------------------------------
# run_check.sh : floorplan and scan check of a placed DEF
# ----------------------------------------------------------------------------
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: run_check.sh PLACED_DEF [FLOW_CONFIG]"
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
CHECK_DEF=$1
CHECK_CONFIG=${2:-$here/../../flow/config.mk}
export CHECK_DEF CHECK_CONFIG

exec "${OPENROAD_EXE:-openroad}" -no_init -no_splash -exit "$here/check_floorplan.tcl"
