#!/bin/sh
# tests/scan/run.sh shift|xcheck [--fault]
set -u
cd "$(dirname "$0")/../.."

check=${1:-}
fault=0
[ "${2:-}" = --fault ] && fault=1
work=${SCAN_WORK:-build/scan}
python=${SCAN_PYTHON:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
bank=RM_IHPSG13_2P_512x32_c2_bm_bist
weight=RM_IHPSG13_1P_512x64_c2_bm_bist
export TECH_LEF=${TECH_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_tech.lef}
export CELL_LEF=${CELL_LEF:-$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef}
export MACRO_LEFS=${MACRO_LEFS:-$kit/sg13g2_sram/lef/$bank.lef $kit/sg13g2_sram/lef/$weight.lef}
mkdir -p "$work"

passed=0
failed=0
item() {
  # $1 line ending in PASS or FAIL
  echo "$1"
  case "$1" in
    *PASS) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# item lines of a log, counted
take_items() {
  lines=$(grep -E ' (PASS|FAIL)$' "$1")
  [ -z "$lines" ] && return 1
  echo "$lines"
  passed=$((passed + $(echo "$lines" | grep -c ' PASS$')))
  failed=$((failed + $(echo "$lines" | grep -c ' FAIL$')))
  return 0
}

finish() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit $?
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

# simulation models of the SRAM macros and the cells
models() {
  cat <<LIST
+define+FUNCTIONAL
$kit/sg13g2_sram/verilog/$bank.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/$weight.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
LIST
}

# one simulation and its items ($1 name, $2 top, $3 design sources, then plusargs)
simulate() {
  name=$1
  top=$2
  { models; echo "tests/scan/$top.sv"; echo "$3"; } > "$work/$name.f"
  shift 3
  start=$(date +%s.%N)
  tools/scan_sim.sh "$work/$name.f" "$top" "$work/$name.log" "$@"
  status=$?
  echo "$name: simulation $(seconds_since "$start") s, log $work/$name.log"
  if [ $status -eq 124 ]; then
    item "$name  timed out after ${SCAN_TIMEOUT:-300} s  FAIL"
  elif ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$work/$name.log"; then
    grep -m 5 -iE 'error' "$work/$name.log"
    item "$name  simulation ended with status $status and no result  FAIL"
  else
    take_items "$work/$name.log"
  fi
}

# gate-level netlist of the DEF, without fillers
netlist=$work/$(basename "${SCAN_DEF:-none}" .def).v
write_netlist() {
  if [ -z "${SCAN_DEF:-}" ] || [ ! -f "$SCAN_DEF" ]; then
    item "netlist  no DEF found (SCAN_DEF=${SCAN_DEF:-})  FAIL"
    finish
  fi
  echo "layout: $SCAN_DEF"
  for stage in "$(dirname "$SCAN_DEF")"/[2-6]_*.def; do
    [ "$stage" -nt "$SCAN_DEF" ] && echo "note: $stage is newer than $SCAN_DEF"
  done
  start=$(date +%s.%N)
  # written aside and moved, because the other check can read the same netlist at the same time
  log=$work/netlist_$check.log
  if ! SCAN_NETLIST=$netlist.$check openroad -exit -no_splash -threads 4 tests/scan/write_netlist.tcl > "$log" 2>&1 \
      || [ ! -s "$netlist.$check" ]; then
    tail -5 "$log"
    item "netlist  not written from $SCAN_DEF  FAIL"
    finish
  fi
  mv "$netlist.$check" "$netlist"
  echo "netlist: $netlist, $(grep -c '^ sg13g2_\|^ RM_' "$netlist") cells, $(seconds_since "$start") s"
}

trace() {
  # $1 name, $2 netlist
  "$python" tests/scan/scan_chains.py trace "$2" --plusargs "$work/$1.args" --report "$work/$1.rpt" \
      > "$work/$1.log" 2>&1
  status=$?
  take_items "$work/$1.log" || item "trace  $(tail -1 "$work/$1.log")  FAIL"
  return $status
}

case "$check" in
  shift)
    write_netlist
    trace chains "$netlist" || finish
    lengths=$(cat "$work/chains.args")
    if [ $fault -eq 0 ]; then
      # shellcheck disable=SC2086
      simulate shift scan_shift_tb "$netlist" $lengths
      finish
    fi

    # the same check on a copy with one chain cut, simulated with the lengths of the intact netlist
    passed=0
    failed=0
    "$python" tests/scan/scan_chains.py cut-scd "$netlist" "$work/cut_chain.v" --chain "${SCAN_FAULT_CHAIN:-5}" \
        || exit 1
    trace cut_chains "$work/cut_chain.v"
    # shellcheck disable=SC2086
    simulate shift_cut scan_shift_tb "$work/cut_chain.v" $lengths
    echo "$passed passed, $failed failed"
    if grep -qE '^shift chain [0-9]+ .* FAIL$' "$work/shift_cut.log"; then
      echo "the cut chain fails the shift check, as it must"
      exit 0
    fi
    echo "the cut chain passed the shift check"
    exit 1
    ;;

  xcheck)
    write_netlist
    if [ $fault -eq 1 ]; then
      port=${SCAN_FAULT_PORT:-s_axi_bvalid}
      "$python" tests/scan/scan_chains.py drop-reset "$netlist" "$work/no_reset.v" --port "$port" || exit 1
      simulate x_no_reset x_check_tb "$work/no_reset.v" +model=netlist
      echo "$passed passed, $failed failed"
      if grep -qE "^netlist +$port .* FAIL$" "$work/x_no_reset.log"; then
        echo "$port without reset fails the X check, as it must"
        exit 0
      fi
      echo "$port without reset passed the X check"
      exit 1
    fi
    simulate x_rtl x_check_tb "-f rtl/files.f" +model=rtl
    simulate x_netlist x_check_tb "$netlist" +model=netlist
    finish
    ;;

  *)
    echo "usage: tests/scan/run.sh shift|xcheck [--fault]"
    exit 2
    ;;
esac
