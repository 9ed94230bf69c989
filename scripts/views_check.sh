#!/usr/bin/env bash
# Read-back of the hand-off views, each in a fresh session
set -u

views=${FLOW_BUILD:?}/views
check_dir=$views/check
mkdir -p "$check_dir"
export VIEWS=$views
failed=0

# A session passes when it exits cleanly, ends on its last line and its log
# holds no warning or error.
judge() {
  local name=$1 status=$2
  local log=$check_dir/$name.log
  if [[ $status -ne 0 ]] || ! grep -q "^VIEWCHECK done" "$log" || grep -qE "^(Warning|Error|\[WARNING|\[ERROR)" "$log"; then
    grep -E "^(Warning|Error|\[WARNING|\[ERROR)|VIEWCHECK FAIL" "$log" | head -20
    echo "FAIL $name (exit $status, $log)"
    failed=1
  else
    echo "pass $name"
  fi
  grep "^VIEWCHECK" "$log" | grep -v "VIEWCHECK done"
}

# GDS
${PYTHON_EXE:-python3} scripts/views_check_gds.py "$views/karajo_acq.gds" "$FLOW_BUILD/final.gds" "$FLOW_BUILD/final.def" \
  > "$check_dir/gds.log" 2>&1
judge gds $?

# netlist: the route stage's final.v, which sign-off reads with the database
if cmp "$views/karajo_acq.v" "$FLOW_BUILD/final.v"; then
  echo "pass netlist: karajo_acq.v equals final.v ($(wc -l < "$views/karajo_acq.v") lines)"
else
  echo "FAIL netlist: karajo_acq.v differs from final.v"
  failed=1
fi

# abstract
openroad -exit -no_init -threads 1 scripts/views_check_lef.tcl > "$check_dir/lef.log" 2>&1
judge lef $?

# netlist, parasitics and constraints by mode and corner
for mode in func shift; do
  for corner in slow fast; do
    VIEW_MODE=$mode VIEW_CORNER=$corner sta -no_init -no_splash -exit scripts/views_check_timing.tcl \
      > "$check_dir/timing_${mode}_$corner.log" 2>&1
    judge "timing_${mode}_$corner" $?
  done
done
VIEW_MODE=func VIEW_CORNER=typ sta -no_init -no_splash -exit scripts/views_check_timing.tcl \
  > "$check_dir/timing_func_typ.log" 2>&1
judge timing_func_typ $?

# timing models against the port timing of the netlist
for corner in slow typ fast; do
  VIEW_CORNER=$corner sta -no_init -no_splash -exit scripts/views_check_lib.tcl > "$check_dir/lib_$corner.log" 2>&1
  judge "lib_$corner" $?
done

if [[ $failed -ne 0 ]]; then
  echo "VIEWS CHECK FAIL"
  exit 1
fi
echo "VIEWS CHECK PASS"
