#!/bin/sh
set -eu

kind=$1
run=$2
name=$3
build=build/model

python3 model/trace.py "$kind" "$build/$run.log" > "$build/$name.trace"

# The committed trace is a test input, so a changed counterexample fails
# until the test is written again from the new trace.
if ! diff -u "tests/cases/$name.trace" "$build/$name.trace" > "$build/$name.diff"; then
  echo "FAIL $name: counterexample differs from tests/cases/$name.trace (see $build/$name.diff)"
  exit 1
fi
echo "PASS $name: counterexample matches tests/cases/$name.trace"
