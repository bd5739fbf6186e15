#!/bin/sh
# ----------------------------------------------------------------------------
# run_check.sh : clock tree, Vt share and utilisation of a routed DEF
# ----------------------------------------------------------------------------
set -u

usage() {
    echo "usage: run_check.sh [--insertion-limit PS] [--skew-limit PS] [--slvt-limit PERCENT] ROUTED_DEF [SDC]"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --insertion-limit) [ $# -ge 2 ] || usage; CHECK_INSERTION_LIMIT=$2; export CHECK_INSERTION_LIMIT; shift 2 ;;
        --skew-limit)      [ $# -ge 2 ] || usage; CHECK_SKEW_LIMIT=$2; export CHECK_SKEW_LIMIT; shift 2 ;;
        --slvt-limit)      [ $# -ge 2 ] || usage; CHECK_SLVT_LIMIT=$2; export CHECK_SLVT_LIMIT; shift 2 ;;
        -*)                usage ;;
        *)                 break ;;
    esac
done
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    usage
fi

here=$(cd "$(dirname "$0")" && pwd)
CHECK_DEF=$1
CHECK_SDC=${2:-$here/../../constraints/itria_ce_func.sdc}
export CHECK_DEF CHECK_SDC
tool=${OPENROAD_EXE:-openroad}

status=0
"$tool" -no_init -no_splash -exit "$here/check_clock_tree.tcl" || status=1
"$tool" -no_init -no_splash -exit "$here/check_vt.tcl" || status=1
exit $status
