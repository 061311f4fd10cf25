#!/bin/sh
set -eu

name=$1
model=$2
switch=$3
threads=$4
expected=$5
build=build/model
mkdir -p "$build"

if [ "$switch" = none ]; then
  cp "$model" "$build/$name.m"
else
  grep -q "^  $switch : true;" "$model" || { echo "FAIL $name: no switch $switch"; exit 1; }
  sed "s/^  $switch : true;/  $switch : false;/" "$model" > "$build/$name.m"
fi

rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time-out after 300 s"
  exit 1
fi
if ! grep -q "^[[:space:]]*$expected" "$build/$name.log"; then
  echo "FAIL $name: expected '$expected'"
  grep -A2 "error trace for" "$build/$name.log" | tail -1 || true
  exit 1
fi
if [ "$expected" = "No error found." ] && [ "$status" -ne 0 ]; then
  echo "FAIL $name: verifier exit status $status"
  exit 1
fi
echo "PASS $name: '$expected', ${states:-?} states, ${seconds} s"
