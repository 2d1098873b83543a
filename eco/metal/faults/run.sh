#!/bin/bash
# Runs each check of the metal-only change on its planted faults: FAULTS, with METAL_MAKE set.
# A check passes here only by failing, with a FAIL line in its report that names the fault.

faults=$1
missed=0

expect_failure() {
  local case=$1 target=$2 report=$3 pattern=$4
  shift 4
  local folder=$faults/$case
  mkdir -p $folder/checks
  if $METAL_MAKE $target METAL_CHECK_LAYOUT=$folder METAL_CHECK_REPORTS=$folder/checks "$@" > $folder/checks/$target.log 2>&1; then
    echo "MISSED: $target passed on the $case fault"
    missed=1
  elif grep -Eq "$pattern" $folder/checks/$report; then
    echo "caught: $target fails on the $case fault: $(grep -Em1 "$pattern" $folder/checks/$report)"
  else
    echo "MISSED: $target failed on the $case fault without naming it (see $folder/checks/$target.log)"
    missed=1
  fi
}

expect_failure resized metal-eco-instances instances.txt '^FAIL: resized'
expect_failure moved metal-eco-instances instances.txt '^FAIL: moved'
expect_failure new metal-eco-instances instances.txt '^FAIL: new'
expect_failure new metal-eco-nets nets.txt '^FAIL: connections of .* changed outside the patch'
for case in resized moved new shape; do
  expect_failure $case metal-eco-base-layers base_layers.txt '^FAIL: '
done

# the timing check on the changed layout, under constraints it can't meet
expect_failure timing metal-eco-timing timing.txt '^FAIL: ' \
  METAL_CHECK_SDC=$(ls $faults/timing/constraints/*.sdc)

# DRC and LVS by the sign-off command on the moved cell's copy
if [ -z "$METAL_SKIP_DECKS" ]; then
  expect_failure moved metal-eco-decks decks.txt '^SIGNOFF FAIL' METAL_SIGNOFF_OUT=$faults/moved/signoff
else
  echo "not run: metal-eco-decks on a fault (METAL_SKIP_DECKS is set)"
  missed=1
fi

if [ $missed = 0 ]; then
  echo "PASS: every check failed on its fault"
else
  echo "FAIL: a check passed a fault, or a fault run did not finish"
fi
exit $missed
