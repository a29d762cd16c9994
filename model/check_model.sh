#!/usr/bin/env bash
# Check one Murphi model, or show that it fails without one of its rules
set -uo pipefail

model=$1
deadlock=$2
rules=${3:-}
settings=${4:-}
out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIMEOUT:-600}
memory=${MODEL_MEMORY:-6000}

name=$(basename "$model" .m)
for setting in $settings; do
  name=${name}_${setting%%=*}_${setting#*=}
done
if [ -n "$rules" ]; then
  name=${name}_without_${rules//+/_and_}
fi
name=${name,,}
mkdir -p "$out"

# Apply the settings, then clear the rules under test (joined by +)
source=$out/$name.m
cp "$model" "$source"
for setting in $settings; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
  if ! grep -q "^  $constant: $value;" "$source"; then
    echo "FAIL $name: $model has no constant $constant"
    exit 1
  fi
done
for rule in ${rules//+/ }; do
  sed -i "s/^  $rule: 1;/  $rule: 0;/" "$source"
  if ! grep -q "^  $rule: 0;" "$source"; then
    echo "FAIL $name: $model has no rule $rule"
    exit 1
  fi
done

# Generate and compile the verifier
echo "model $name: generating with rumur"
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --pack-state off --colour off \
  "$source" --output "$out/$name.c" || { echo "FAIL $name: rumur could not read the model"; exit 1; }
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: verifier does not compile"; exit 1; }

# Run the verifier within the time and memory limits
echo "model $name: exploring (limit ${limit} s, ${memory} MB, $threads threads)"
start=$(date +%s)
( ulimit -v $(( memory * 1024 )); exec timeout "$limit" "$out/$name" ) > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
finding=$(grep -A3 'error trace for the error' "$out/$name.log" | sed -n '2,$p' | grep -v '^[[:space:]]*$' | head -1 \
  | sed 's/^[[:space:]]*//; s/[^ ]*\.m:[0-9.-]*: //')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: did not finish within $limit s"
  exit 1
fi

if [ -z "$rules" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states in $seconds s, no error"
    exit 0
  fi
  echo "FAIL $name: ${finding:-verifier exit status $status} (log $out/$name.log)"
  exit 1
fi

if [ "$status" -ne 0 ] && [ -n "$finding" ]; then
  echo "PASS $name: fails as it must, $finding"
  exit 0
fi
echo "FAIL $name: still passes without $rules, so its check sees nothing"
exit 1
