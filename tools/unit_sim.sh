# Read by tests/unit/run.sh. Poppy compiles and runs in one step, in four states,
# and exits 1 on $error or $fatal. It exits with 124 when UNIT_TIMEOUT seconds run out.
unit_sim() {
  # $1 file list, $2 top, $3 seed, $4 log, then NAME=VALUE parameters and +plusargs
  files=$1
  top=$2
  seed=$3
  log=$4
  shift 4

  options=""
  for argument in "$@"; do
    case "$argument" in
      +*) options="$options $argument" ;;
      *=*) options="$options -G $argument" ;;
    esac
  done

  # UNIT_RANDOM_START names a module whose flip-flops and memories start from random two-state values
  if [ -n "${UNIT_RANDOM_START:-}" ]; then
    options="$options --two-state=random:$seed --two-state-module $UNIT_RANDOM_START"
  fi

  # shellcheck disable=SC2086
  timeout "${UNIT_TIMEOUT:-300}" poppy sim -f "$files" --top "$top" --seed "$seed" \
    --threads "${UNIT_THREADS:-4}" $options > "$log" 2>&1
}
