#!/bin/sh
# tb/run.sh [--simulator] [TEST ...]
set -u
cd "$(dirname "$0")/.."

work=${BENCH_WORK:-build/tb}
rtl=${BENCH_RTL:-rtl}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
period_ns=7.5
mkdir -p "$work/logs"

# sources, with simulation models of the SRAM macros and the clock gate cell
cat > "$work/bench.f" <<LIST
+define+FUNCTIONAL
+define+RTL_HIERARCHY
+incdir+tb
tb/terrace_dft_tb_pkg.sv
tb/terrace_dft_tb.sv
$(sed "s|^rtl/|$rtl/|" rtl/files.f)
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
LIST

# Verilator by default, with every flop and memory starting from random values
# as in the gate-level runs of sign-off. Its report follows the bench's last line.
bench_build() {
  verilator --binary --timing -j 4 --top-module terrace_dft_tb -f "$work/bench.f" \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    -Mdir "$work/verilator" -o sim > "$work/logs/build.log" 2>&1
}

bench_run() {
  # $1 plusargs, $2 seed, $3 log
  # shellcheck disable=SC2086
  "$work/verilator/sim" $1 +verilator+rand+reset+2 +verilator+seed+"$2" +period_ns=$period_ns > "$3" 2>&1
}

if [ "${1:-}" = "--simulator" ]; then
  shift
  . tools/bench_sim.sh
fi

if ! bench_build; then
  tail -20 "$work/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  if [ $# -gt 0 ]; then
    wanted=0
    for one in $(echo "$test" | tr ',' ' '); do
      echo " $* " | grep -q " $one " && wanted=1
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$work/logs/$test.log"
  start=$(date +%s.%N)
  bench_run "$plusargs" "${seed:-1}" "$log"
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-26s %6.1f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-26s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
  fi
done < tb/runs.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
