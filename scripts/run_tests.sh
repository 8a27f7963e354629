#!/usr/bin/env bash
# Runs the test steps of `make test` in three parallel chains, each step with its own log and
# time limit, then prints the logs in step order. The layout steps and the equivalence proof all
# read the placed design, so they start only once the place step has passed.
# Usage: run_tests.sh TEST_DIR STEP_TIMEOUT EQUIV_STEP_TIMEOUT (make and its flags come from the caller)
set -u

test_dir=$1
step_timeout=$2
equiv_timeout=$3
make_command=${MAKE:-make}
steps=(model units bench place check-design equiv early targets)

mkdir -p "$test_dir/steps"
rm -f "$test_dir"/steps/*

run_step() {
  local step=$1
  local limit=$step_timeout
  local start
  test "$step" = equiv && limit=$equiv_timeout
  start=$(date +%s)
  timeout "$limit" "$make_command" --no-print-directory "test-$step" > "$test_dir/steps/$step.log" 2>&1
  echo $? > "$test_dir/steps/$step.status"
  echo $(( $(date +%s) - start )) > "$test_dir/steps/$step.time"
}

skip_step() {
  echo "not run: the place step failed" > "$test_dir/steps/$1.log"
  echo 1 > "$test_dir/steps/$1.status"
  echo 0 > "$test_dir/steps/$1.time"
}

# model, unit benches and the bench
(
  for step in model units bench; do
    run_step "$step"
  done
) &

# placement, then the equivalence proof beside the checks of the placed design
(
  run_step place
  if [ "$(cat "$test_dir/steps/place.status")" = 0 ]; then
    run_step equiv &
    for step in check-design early targets; do
      run_step "$step"
    done
    wait
  else
    for step in equiv check-design early targets; do
      skip_step "$step"
    done
  fi
) &
wait

passed=0
failed=0
for step in "${steps[@]}"; do
  echo "=== $step"
  if [ ! -f "$test_dir/steps/$step.status" ]; then
    echo "no result"
    failed=$((failed + 1))
    echo "=== $step: FAIL"
    continue
  fi
  cat "$test_dir/steps/$step.log"
  seconds=$(cat "$test_dir/steps/$step.time")
  if [ "$(cat "$test_dir/steps/$step.status")" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $step: pass, $seconds s"
  else
    failed=$((failed + 1))
    echo "=== $step: FAIL, $seconds s"
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
