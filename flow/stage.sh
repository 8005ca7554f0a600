#!/usr/bin/env bash
# Usage: stage.sh STAMP_DIR NAME PREVIOUS RESULT INPUT.. -- COMMAND..
# Runs COMMAND unless RESULT exists and the content hash of INPUT (names and
# contents), the previous stage's stamp and the command line is the last run's.
set -euo pipefail

stamps=$1 name=$2 previous=$3 result=$4
shift 4
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

mkdir -p "$stamps"
if [ -n "$previous" ] && [ ! -f "$stamps/$previous" ]; then
  echo "$name: stage $previous has not run" >&2
  exit 1
fi
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done

hash=$(
  {
    if [ -n "$previous" ]; then
      cat "$stamps/$previous"
    fi
    for input in "${inputs[@]}"; do
      printf '%s\n' "$input"
      sha256sum < "$input"
    done
    printf '%s\n' "$*"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$result" ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$hash" ]; then
  echo "$name: inputs unchanged, keeping $result"
  exit 0
fi

rm -f "$stamps/$name"
echo "$name: running"
"$@"
if [ ! -f "$result" ]; then
  echo "$name: $result was not written" >&2
  exit 1
fi
echo "$hash" > "$stamps/$name"
