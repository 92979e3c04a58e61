#!/usr/bin/env bash
set -u
report=$(DEF=tests/cases/top_floorplan_bad.def openroad -exit -no_init -no_splash checks/top_floorplan.tcl 2>&1)
status=$?
echo "$report" | grep -E '^(PASS|FAIL) |^floorplan check'

if [ "$status" -eq 0 ]; then
  echo "the check passed a layout that breaks its targets"
  exit 1
fi

missing=0
for name in macros supplies pins/ports pins/edge pins/layers slices/grid slices/orientation slices/channel \
  strip/height outline srams/staging srams/list pins/sides idcode spares/share spares/flops; do
  if ! echo "$report" | grep -q "^FAIL $name:"; then
    echo "the check did not fail $name"
    missing=1
  fi
done
exit $missing
