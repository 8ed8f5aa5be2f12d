# Read by tb/run.sh --simulator. Poppy compiles and runs in one step, in four
# states, so that unknown outputs show. The run of both resets starts from a
# random two-state image of the design instead, which is the point of that run.
bench_build() {
  command -v poppy > /dev/null
}

bench_run() {
  # $1 plusargs, $2 seed, $3 log
  initial_state=""
  case "$1" in
    *test=both_resets*) initial_state="--two-state=random:$2 --two-state-module terrace_dft" ;;
  esac
  # shellcheck disable=SC2086
  poppy sim -f "$work/bench.f" --top terrace_dft_tb --seed "$2" $initial_state $1 +period_ns=$period_ns > "$3" 2>&1
}
