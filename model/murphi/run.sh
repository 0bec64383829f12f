#!/bin/sh
set -eu

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build_dir"

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur is not installed (apt-get install -y rumur)" >&2
  exit 1
fi

status=0
for model in "$source_dir"/*.m; do
  name=$(basename "$model" .m)

  rumur --threads "$threads" --output "$build_dir/$name.c" "$model"
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

  # a run past the limit counts as a failure, so the model must be cut down
  if timeout "$time_limit" "$build_dir/$name" > "$build_dir/$name.log" 2>&1; then
    result=pass
  else
    result=fail
    status=1
  fi
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in \(.*\)\.$/\1 states, \2 rules fired, \3/p' "$build_dir/$name.log")
  echo "$name: $result ${states:-no summary} (log $build_dir/$name.log)"
done

exit $status
