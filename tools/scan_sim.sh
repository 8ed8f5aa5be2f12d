#!/bin/sh
# tools/scan_sim.sh FILES.f TOP LOG [PLUSARG ...]
# Exits with 124 when SCAN_TIMEOUT seconds run out. The netlists carry no delays, so the specify
# blocks of the cell models are switched off.
set -u
files=$1
top=$2
log=$3
shift 3

timeout "${SCAN_TIMEOUT:-300}" poppy sim -f "$files" --top "$top" --seed "${SCAN_SEED:-1}" -nospecify \
    --threads "${SCAN_THREADS:-4}" "$@" > "$log" 2>&1
