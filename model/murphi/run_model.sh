#!/bin/bash
# run_model.sh MODEL NAME [CONSTANT=VALUE ...]
# With EXPECT set, the run must stop with an error whose text contains EXPECT.
set -u
model=$1
name=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/models}/$name
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
expect=${EXPECT:-}

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (apt package rumur)"
  exit 1
fi
mkdir -p "$out"
cp "$here/$model" "$out/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " "$out/$name.m"; then
    echo "$name: FAIL, $model has no constant $key"
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$out/$name.m"
done

rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
found=$(grep -A2 'error trace for the error' "$out/$name.log" | grep -v 'error trace' | grep -v '^[[:space:]]*$' | head -1 | sed 's/^[[:space:]]*//')
if [ -z "$found" ]; then
  found=$(grep -o 'liveness property .* violated\|invariant .* failed' "$out/$name.log" | head -1)
fi

if [ $status -eq 124 ]; then
  echo "$name: FAIL, not finished in $limit s"
  exit 1
fi
if [ -n "$expect" ]; then
  if [ $status -ne 0 ] && grep -q "$expect" <<< "$found"; then
    echo "$name: fails as expected ($found), $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, expected an error with \"$expect\", got \"${found:-no error}\""
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
  echo "$name: FAIL, ${found:-verifier exit $status}, log in $out/$name.log"
  exit 1
fi
echo "$name: pass, $states in $seconds s"
