#!/bin/sh
# Usage: run_model.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]
#
# Builds one configuration of MODEL.m with rumur and runs it. EXPECT is
# "pass", or a piece of the error message that the run must end with (a
# counterexample that the documents list). Any other outcome, a constant
# that the model does not declare, or a run past the time limit fails.

set -eu

model=$1
run=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
out=${OUT:-$here/../build/formal}
limit=${LIMIT:-300}
threads=${THREADS:-2}

# A run that must end in a counterexample uses one thread, so that the search
# order, and with it the first error found, is the same in every run.
if [ "$expect" != pass ]; then
  threads=1
fi
mkdir -p "$out"
name=$model-$run
source=$out/$name.m

# constants of this run
cp "$here/$model.m" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: the model declares no constant $constant" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

# The issue pipeline's clock rule is always enabled, so only the protocol
# model looks for states without a successor.
case $model in
  protocol) deadlock=stuck ;;
  *) deadlock=off ;;
esac

rumur --quiet --threads "$threads" --deadlock-detection $deadlock \
  --output "$out/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s" | tee "$out/$name.result"
  exit 1
fi

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
if [ -z "$states" ]; then
  echo "$name: FAIL, the verifier printed no state count (exit $status)" | tee "$out/$name.result"
  exit 1
fi

if grep -q "No error found" "$out/$name.log"; then
  found=pass
elif grep -q "error(s) found" "$out/$name.log"; then
  found=$(sed -n '/The following is the error trace/{n;n;p;q}' "$out/$name.log" | sed 's/^[[:space:]]*//')
  [ -n "$found" ] || found=$(grep -m 1 "violated" "$out/$name.log" | sed 's/^[[:space:]]*//')
  [ -n "$found" ] || found=$(grep -m 1 "^[[:space:]]*cover .* not hit" "$out/$name.log" | sed 's/^[[:space:]]*//')
  if [ -z "$found" ]; then
    echo "$name: FAIL, the verifier found an error that this script cannot name" | tee "$out/$name.result"
    exit 1
  fi
else
  echo "$name: FAIL, unreadable verifier output (exit $status)" | tee "$out/$name.result"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$found" = pass ]; then
    verdict=PASS
  else
    verdict="FAIL, $found"
  fi
elif [ "$found" != pass ] && echo "$found" | grep -qF "$expect"; then
  verdict="PASS, counterexample as expected: $found"
else
  verdict="FAIL, expected a counterexample with \"$expect\", got: $found"
fi

echo "$name: $verdict ($states states, $seconds s)" | tee "$out/$name.result"
case $verdict in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
