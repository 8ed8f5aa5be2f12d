#!/bin/sh
# tests/unit/run.sh [UNIT ...]
set -u
cd "$(dirname "$0")/../.."

work=${UNIT_WORK:-build/unitrun}
seed=${UNIT_SEED:-1}
python=${UNIT_PYTHON:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

. tools/unit_sim.sh

units="radix_unit equalizer memory_wrapper register_file stream_output terrace_dft_smoke terrace_dft_reset"
units="$units terrace_dft_reset_phase"
for name in "$@"; do
  if ! echo " $units " | grep -q " $name "; then
    echo "unknown unit $name, known: $units"
    exit 2
  fi
done

passed=0
failed=0

selected() {
  [ $# -eq 0 ] || echo " $* " | grep -q " $unit "
}

# file list parts
cells() {
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
}

bank_model() {
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}

weight_model() {
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
}

# vectors of a unit, from its script ($1 script, then its arguments)
vectors() {
  script=$1
  shift
  rm -f "$folder/vectors.sum"
  "$python" "tests/unit/$script" "$@" > "$folder/vectors.log" 2>&1
  status=$?
  [ $status -eq 0 ] && [ -s "$folder/vectors.sum" ] && return 0
  failed=$((failed + 1))
  printf "FAIL  %-36s vectors not written, status %s: %s\n" "$unit" "$status" "$(tail -n 1 "$folder/vectors.log")"
  return 1
}

# one simulation ($1 name, $2 top, $3 summary pattern, then parameters and plusargs)
simulate() {
  name=$1
  top=$2
  summary=$3
  shift 3
  log=$folder/$(echo "$name" | tr -c 'a-zA-Z0-9_\n' '_').log
  start=$(date +%s.%N)
  unit_sim "$folder/files.f" "$top" "$seed" "$log" "$@"
  status=$?
  seconds=$(awk -v start="$start" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }')

  # A clean exit is not enough. The testbench must also print its verdict and,
  # where the unit has vectors, confirm that they match their manifest.
  vectors_matched=yes
  if [ -f "$folder/vectors.sum" ] && ! grep -qE '^vectors: [0-9]+ files, [0-9]+ lines match vectors.sum$' "$log"; then
    vectors_matched=no
  fi
  if [ $status -eq 0 ] && [ $vectors_matched = yes ] && grep -qE '(^| )0 failed$|^smoke test passed$' "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-36s %5s s  %s\n" "$name" "$seconds" "$(grep -m 1 -E "$summary" "$log")"
    return
  fi
  failed=$((failed + 1))
  if [ $status -eq 124 ]; then
    reason="ran out of time"
  else
    reason=$(grep -m 1 -iE 'error|fatal|[1-9][0-9]* failed$' "$log")
    [ -z "$reason" ] && [ $vectors_matched = no ] && reason="vectors not confirmed against vectors.sum"
    [ -z "$reason" ] && reason="ended with status $status and no verdict"
  fi
  printf "FAIL  %-36s %5s s  %s (log %s)\n" "$name" "$seconds" "$reason" "$log"
}

unit=radix_unit
if selected "$@"; then
  folder=$work/$unit
  mkdir -p "$folder"
  if vectors radix_unit_vectors.py --out "$folder" --seed "$seed"; then
    {
      cells
      printf '%s\n' tests/unit/vector_files_pkg.sv rtl/clock_gate.sv rtl/wide_butterfly.sv rtl/narrow_butterfly.sv \
        rtl/twiddle_engine.sv rtl/radix_unit.sv tests/unit/radix_unit_tb.sv
    } > "$folder/files.f"
    simulate $unit radix_unit_tb 'passed, ' +vectors="$folder"
  fi
fi

unit=equalizer
if selected "$@"; then
  folder=$work/$unit
  mkdir -p "$folder"
  if vectors equalizer_vectors.py --output "$folder" --seed "$seed"; then
    {
      echo +define+FUNCTIONAL
      printf '%s\n' tests/unit/vector_files_pkg.sv tests/unit/equalizer_tb.sv rtl/clock_gate.sv rtl/weight_divider.sv \
        rtl/weight_memory.sv rtl/equalizer.sv
      weight_model
      cells
    } > "$folder/files.f"
    simulate $unit equalizer_tb '^equalizer_tb: ' +vectors="$folder"
  fi
fi

unit=memory_wrapper
if selected "$@"; then
  folder=$work/$unit
  mkdir -p "$folder"
  {
    echo +define+FUNCTIONAL
    printf '%s\n' tests/unit/memory_wrapper_tb.sv rtl/clock_gate.sv rtl/bank_memory.sv rtl/weight_memory.sv
    bank_model
    weight_model
    cells
  } > "$folder/files.f"
  simulate $unit memory_wrapper_tb '^memory_wrapper_tb: ' +seed="$seed"
fi

unit=register_file
if selected "$@"; then
  folder=$work/$unit
  mkdir -p "$folder"
  if vectors register_file_vectors.py --out "$folder" --seed "$seed"; then
    printf '%s\n' tests/unit/vector_files_pkg.sv tests/unit/register_file_tb.sv rtl/reset_synchronizer.sv \
      rtl/register_file.sv > "$folder/files.f"
    simulate $unit register_file_tb 'passed, ' +vectors="$folder"
  fi
fi

# the second pair is too shallow for full rate, which the testbench then leaves unchecked
unit=stream_output
if selected "$@"; then
  folder=$work/$unit
  mkdir -p "$folder"
  if vectors stream_output_vectors.py --out "$folder" --seed "$seed"; then
    {
      printf '%s\n' tests/unit/vector_files_pkg.sv tests/unit/stream_output_tb.sv rtl/clock_gate.sv rtl/readout_buffer.sv \
        rtl/carrier_output.sv rtl/link_output.sv
      cells
    } > "$folder/files.f"
    for pair in 24:11 4:2; do
      depth=${pair%:*}
      latency=${pair#*:}
      simulate "$unit DEPTH=$depth LATENCY=$latency" stream_output_tb 'passed, ' \
        DEPTH="$depth" LATENCY="$latency" +vectors="$folder"
    done
  fi
fi

# the model's stimulus has a fixed seed, the testbench's gaps and stalls take ours
unit=terrace_dft_smoke
if selected "$@"; then
  folder=$work/$unit
  mkdir -p "$folder"
  if vectors terrace_dft_smoke_vectors.py "$folder"; then
    {
      echo +define+FUNCTIONAL
      echo tests/unit/vector_files_pkg.sv
      echo tests/unit/terrace_dft_smoke_tb.sv
      echo -f rtl/files.f
      bank_model
      weight_model
      cells
    } > "$folder/files.f"
    simulate $unit terrace_dft_smoke_tb '^longest transform ' +data="$folder" +seed="$seed"
    simulate "$unit pressure" terrace_dft_smoke_tb '^longest transform ' +data="$folder" +seed="$seed" +pressure
  fi
fi

# the clock gate checks of the top-level testbench, included under core resets
unit=terrace_dft_reset
if selected "$@"; then
  for set in transforms loads clears pressure; do
    folder=$work/$unit/$set
    mkdir -p "$folder"
    if vectors terrace_dft_reset_vectors.py --out "$folder" --set "$set"; then
      {
        echo +define+FUNCTIONAL
        echo +incdir+tb
        echo +incdir+tests/unit
        printf '%s\n' tests/unit/vector_files_pkg.sv tb/terrace_dft_tb_pkg.sv tests/unit/terrace_dft_reset_tb.sv
        echo -f rtl/files.f
        bank_model
        weight_model
        cells
      } > "$folder/files.f"
      simulate "$unit $set" terrace_dft_reset_tb '^terrace_dft_reset_tb: ' +vectors="$folder"
      UNIT_RANDOM_START=terrace_dft
      simulate "$unit $set random start" terrace_dft_reset_tb '^terrace_dft_reset_tb: ' +vectors="$folder"
      UNIT_RANDOM_START=
    fi
  done
fi

# resets at both phases of reg_clk, on the same vectors
unit=terrace_dft_reset_phase
if selected "$@"; then
  folder=$work/$unit
  mkdir -p "$folder"
  if vectors terrace_dft_reset_phase_vectors.py --out "$folder"; then
    {
      echo +define+FUNCTIONAL
      echo +incdir+tb
      echo +incdir+tests/unit
      printf '%s\n' tests/unit/vector_files_pkg.sv tb/terrace_dft_tb_pkg.sv tests/unit/terrace_dft_reset_phase_tb.sv
      echo -f rtl/files.f
      bank_model
      weight_model
      cells
    } > "$folder/files.f"
    for phase in 0 1; do
      simulate "$unit $phase" terrace_dft_reset_phase_tb '^terrace_dft_reset_phase_tb: ' +vectors="$folder" \
        +phase="$phase"
      UNIT_RANDOM_START=terrace_dft
      simulate "$unit $phase random start" terrace_dft_reset_phase_tb '^terrace_dft_reset_phase_tb: ' \
        +vectors="$folder" +phase="$phase"
      UNIT_RANDOM_START=
    done
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
