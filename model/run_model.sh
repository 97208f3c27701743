#!/bin/sh
# Build and check one Murphi model, or a variant of it made with sed.
#
#   run_model.sh MODEL                                   must pass
#   run_model.sh MODEL VARIANT SED_EXPRESSION            must pass
#   run_model.sh MODEL VARIANT SED_EXPRESSION ERROR      must fail with ERROR

set -eu

model=$1
here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}

mkdir -p "$build"
name=$model
source=$here/$model.m
if [ $# -gt 1 ]; then
  name=$model.$2
  sed "$3" "$source" > "$build/$name.m"
  if cmp -s "$source" "$build/$name.m"; then
    echo "FAIL $name: the edit matched nothing in $model.m"
    exit 1
  fi
  source=$build/$name.m
fi

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $name: $tool is not installed"
    exit 1
  fi
done

rumur --quiet --threads "$threads" --pack-state off --deadlock-detection stuttering \
  --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# The verifier exits 0 only when it has explored every state without error.
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
summary=$(grep -E 'states, .* rules fired in' "$build/$name.log" | tail -1 | tr -s ' \t' ' ')

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

if [ $# -lt 4 ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name:$summary"
    exit 0
  fi
  echo "FAIL $name: $(grep -E 'failed|error|deadlock' "$build/$name.log" | head -1 | tr -s ' \t' ' ')"
  echo "  trace in $build/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && grep -qF "$4" "$build/$name.log"; then
  echo "PASS $name fails as it should: $4"
  exit 0
fi
echo "FAIL $name: expected the error \"$4\" (exit $status)"
exit 1
