#!/usr/bin/env bash
# Stage runner with content stamps
set -euo pipefail

# Run COMMAND unless OUTPUT exists and the stamp of STAGE matches a hash of the
# inputs' paths and contents and of STAMP_SETTINGS. Each stage lists the stamp
# of the stage before it among its inputs, so a change upstream reaches every
# later stage. Dates play no part.
#   stage.sh STAGE OUTPUT 'INPUT...' COMMAND...
stage=$1
output=$2
inputs=$3
shift 3
stamp_dir=${STAMP_DIR:?STAMP_DIR is not set}
mkdir -p "$stamp_dir"

# Hash the inputs
digest=$(
  {
    printf 'settings %s\n' "${STAMP_SETTINGS:-}"
    for input in $inputs; do
      if [ ! -f "$input" ]; then
        echo "stage.sh: input $input of $stage is missing" >&2
        exit 2
      fi
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# Skip an unchanged stage
stamp=$stamp_dir/$stage.sha
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "== $stage: inputs unchanged, keeping $output"
  exit 0
fi

# Run and record
echo "== $stage: running"
rm -f "$stamp"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
  echo "stage.sh: $stage did not write $output" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "== $stage: done in $(( $(date +%s) - start )) s"
echo "$stage $(( $(date +%s) - start ))" >> "$stamp_dir/runtimes.txt"
