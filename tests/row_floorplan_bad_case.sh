#!/usr/bin/env bash
set -u
status=0

# reject NAME DEF PATTERN runs the check on DEF, which must fail with a line
# that matches PATTERN.
reject() {
  local name=$1 def=$2 pattern=$3 report code
  report=$(DEF=$def openroad -exit -no_init -no_splash checks/row_floorplan.tcl 2>&1)
  code=$?
  echo "$report" | grep -E '^row floorplan:' | sed "s|^|$name: |"
  if [ "$code" -eq 0 ]; then
    echo "FAIL $name: the check passed $def"
    status=1
  elif ! echo "$report" | grep -E "$pattern" | sed "s|^|$name: |" | grep .; then
    echo "$report" | grep -E '^(PASS|FAIL) ' | sed "s|^|$name: |"
    echo "FAIL $name: the check failed $def, but without a line matching '$pattern'"
    status=1
  fi
}

# BAD CASES
# The cases are cut down from the derivative's 70.2 um layout to four rows, so
# strip/height fails in each at any STRIP_HEIGHT. The verdicts they are made
# for read the DEF alone.
reject wide_channel tests/cases/row_floorplan_wide_channel.def \
  '^FAIL (slices/channel: .*u_slice_1 and u_slice_2 12\.000 um apart|outline: over the slot)'
reject mx_slice tests/cases/row_floorplan_mx_slice.def \
  '^FAIL slices/orientation: .*u_slice_1 is MX \(FS\), not R0 \(N\)'
reject south_command tests/cases/row_floorplan_south_command.def \
  '^FAIL pins/sides: .*cmd_valid on the south edge'

# STRIP SETTING
# The strip's target follows STRIP_HEIGHT: against a strip one row taller
# than the case's own 70.2 um its rows are too short, and against its own
# height they are not.
case_def=tests/cases/row_floorplan_mx_slice.def
STRIP_HEIGHT=70.47 reject taller_setting $case_def \
  '^FAIL strip/height: the rows span 70\.200 um;.*target 70\.470 within a site'
own=$(STRIP_HEIGHT=70.2 DEF=$case_def openroad -exit -no_init -no_splash checks/row_floorplan.tcl 2>&1 |
  grep -E '^(PASS|FAIL) strip/height: ')
echo "own_setting: ${own:-no strip/height verdict}"
if [ -z "$own" ] || echo "$own" | grep -q 'the rows span'; then
  echo "FAIL own_setting: the rows of $case_def were not measured as their own 70.2 um"
  status=1
fi

# MISSING INPUT
# unmeasured NAME REASON ENV... runs the check with ENV, and every verdict
# must fail as not measured for REASON.
unmeasured() {
  local name=$1 reason=$2 report code unfailed=""
  shift 2
  report=$(env "$@" openroad -exit -no_init -no_splash checks/row_floorplan.tcl 2>&1)
  code=$?
  for verdict in settings macros supplies pins/ports pins/edge pins/layers idcode spares/share spares/fixed \
    spares/flops spares/reach slices/row slices/orientation slices/channel strip/height outline srams/staging \
    srams/list pins/sides; do
    if ! echo "$report" | grep -q "^FAIL $verdict: not measured, .*$reason"; then
      unfailed="$unfailed $verdict"
    fi
  done
  echo "$report" | grep -E '^row floorplan:' | sed "s|^|$name: |"
  if [ "$code" -eq 0 ] || [ -n "$unfailed" ]; then
    echo "FAIL $name: the check did not fail as not measured for '$reason':$unfailed"
    status=1
  fi
}

missing=tests/cases/row_floorplan_missing.def
unmeasured missing_def "$missing is missing" DEF=$missing
unmeasured no_strip_setting "STRIP_HEIGHT is not set" -u STRIP_HEIGHT DEF=$case_def

if [ "$status" -ne 0 ]; then
  echo "FAIL row-floorplan-selftest: a bad case was not rejected for its reason"
  exit 1
fi
echo "PASS row-floorplan-selftest: the wide channel, the mirrored slice, the south command pin, a strip setting one row" \
  "taller, the missing DEF and the missing strip setting each failed for their reason"
