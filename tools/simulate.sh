#!/bin/sh
# The simulator for the own checks: simulate.sh rtl|netlist FILELIST TOP [PLUSARGS]
set -eu
mode=$1
file_list=$2
top=$3
shift 3

# Netlists run from X with the kit's functional models only
case $mode in
  netlist) options="-nospecify" ;;
  rtl) options="" ;;
  *) echo "simulate.sh: unknown mode $mode" >&2; exit 2 ;;
esac

exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads "${SIM_THREADS:-4}" $options "$@"
