#!/usr/bin/env bash
# Runs the test steps of `make test` in parallel chains, each step with its own log and time limit,
# then prints the logs in step order. The layout steps and the equivalence proof all read the placed
# design, so they start only once the level's place step has passed. Steps ending in -2l are the
# two-lane derivative's.
# Usage: run_tests.sh TEST_DIR STEP_TIMEOUT EQUIV_STEP_TIMEOUT (make and its flags come from the caller)
set -u

test_dir=$1
step_timeout=$2
equiv_timeout=$3
make_command=${MAKE:-make}
steps=(model units bench place check-design equiv early targets
  bench-2l place-2l check-design-2l equiv-2l early-2l targets-2l)

mkdir -p "$test_dir/steps"
rm -f "$test_dir"/steps/*

run_step() {
  local step=$1
  local limit=$step_timeout
  local start
  case $step in equiv|equiv-2l) limit=$equiv_timeout ;; esac
  start=$(date +%s)
  timeout "$limit" "$make_command" --no-print-directory "test-$step" > "$test_dir/steps/$step.log" 2>&1
  echo $? > "$test_dir/steps/$step.status"
  echo $(( $(date +%s) - start )) > "$test_dir/steps/$step.time"
}

skip_step() {
  echo "not run: the step it follows failed" > "$test_dir/steps/$1.log"
  echo 1 > "$test_dir/steps/$1.status"
  echo 0 > "$test_dir/steps/$1.time"
}

# model, unit benches and the bench
(
  for step in model units bench; do
    run_step "$step"
  done
) &

# the derivative's bench, coverage and mutants
(
  run_step bench-2l
) &

# each level's placement, then its equivalence proof beside the checks of the placed design
for suffix in "" -2l; do
  (
    run_step "place$suffix"
    if [ "$(cat "$test_dir/steps/place$suffix.status")" = 0 ]; then
      run_step "equiv$suffix" &
      for step in check-design early targets; do
        run_step "$step$suffix"
      done
      wait
    else
      for step in equiv check-design early targets; do
        skip_step "$step$suffix"
      done
    fi
  ) &
done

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
