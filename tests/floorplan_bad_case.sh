#!/usr/bin/env bash
set -u
report=$(DEF=tests/cases/slice_floorplan_bad.def openroad -exit -no_init -no_splash checks/slice_floorplan.tcl 2>&1)
status=$?
echo "$report" | grep -E '^(PASS|FAIL) |^floorplan check'

if [ "$status" -eq 0 ]; then
  echo "the check passed a layout that breaks its targets"
  exit 1
fi

missing=0
for name in utilization outline/aspect macros keepouts supplies pins/side segments spares/share spares/flops spares/reach; do
  if ! echo "$report" | grep -q "^FAIL $name:"; then
    echo "the check did not fail $name"
    missing=1
  fi
done
exit $missing
