#!/bin/bash
# ==============================================================================
# selftest.sh             Each own check must fail on its bad input
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
checks=scripts/checks
work=build/checks/selftest
mkdir -p $work
export TMPDIR=${TMPDIR:-/tmp}

# Inputs, by default from the final build
stages=${RBT_STAGES:-build/stages}
netlist=${NETLIST:-$stages/final.v}
chains=${CHAINS:-$stages/scan_chains.txt}
db=${DB:-$stages/final.odb}
floorplan=${FLOORPLAN:-$stages/floorplan.odb}
unbuilt_db=${UNBUILT_DB:-$stages/detail.odb}
tree_db=${TREE_DB:-$stages/cts.odb}
workload_saif=${WORKLOAD_SAIF:-build/checks/power_ratio/workload.saif}
power_netlist=${POWER_NETLIST:-$netlist}

problems=0

# A bad case counts only when its check fails for the reason that it plants.
expect_fail() {
  local name=$1 reason=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output" > $work/$name.log
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' <<< "$output" | tail -1)
  if [ $status -eq 0 ]; then
    echo "BAD CASE PASSED  $name: $verdict"
    problems=$((problems + 1))
  elif ! grep -q -- "$reason" <<< "$verdict"; then
    echo "NOT SHOWN        $name: failed, but not with '$reason': ${verdict:-exit $status}"
    problems=$((problems + 1))
  else
    echo "failed, as it must  $name: $verdict"
  fi
}

prepare_failed() {
  echo "NOT RUN          $1: $2"
  problems=$((problems + 1))
}

# ------------------------------------------------------------------------------
# scan_shift: one flop bypassed in chain 3
# ------------------------------------------------------------------------------

if python3 tests/scan/break_chain.py $netlist $chains 3 $work/broken_chain.v > $work/broken_chain.txt 2>&1; then
  expect_fail scan_shift "bits wrong" \
    $checks/scan_shift --netlist $work/broken_chain.v --chains $chains --work $work/scan_shift
else
  prepare_failed scan_shift "break_chain.py failed on $netlist (see $work/broken_chain.txt)"
fi

# ------------------------------------------------------------------------------
# clock_tree: the database before the tree, judged on its placement
# ------------------------------------------------------------------------------

if [ -f $unbuilt_db ]; then
  expect_fail clock_tree "no clock tree" \
    $checks/clock_tree --db $unbuilt_db --allow-estimate --work $work/clock_tree
else
  prepare_failed clock_tree "missing $unbuilt_db"
fi

# ------------------------------------------------------------------------------
# clock_tree: one register clocked through twelve buffers after the tree
# ------------------------------------------------------------------------------

# The mean stays under the limit, so only the latest-arrival rule fails it.
if CASE_DB=$tree_db CASE_OUT=$work/late_pin.odb openroad -exit -no_init -threads 2 $checks/case_late_pin.tcl \
     > $work/case_late_pin.log 2>&1 && [ -f $work/late_pin.odb ]; then
  expect_fail clock_tree_latest "latest arrival" \
    $checks/clock_tree --db $work/late_pin.odb --allow-estimate --work $work/clock_tree_latest
else
  prepare_failed clock_tree_latest "case_late_pin.tcl failed on $tree_db (see $work/case_late_pin.log)"
fi

# ------------------------------------------------------------------------------
# vt_share: half the cells swapped to SLVT
# ------------------------------------------------------------------------------

if CASE_DB=$db CASE_OUT=$work/slvt.odb openroad -exit -no_init -threads 2 $checks/case_slvt.tcl \
     > $work/case_slvt.log 2>&1 && [ -f $work/slvt.odb ]; then
  expect_fail vt_share "limit 35%" $checks/vt_share --db $work/slvt.odb --work $work/vt_share
else
  prepare_failed vt_share "case_slvt.tcl failed on $db (see $work/case_slvt.log)"
fi

# ------------------------------------------------------------------------------
# outline: a 1.3:1 die
# ------------------------------------------------------------------------------

if CASE_DB=$floorplan CASE_OUT=$work/aspect.odb openroad -exit -no_init -threads 2 $checks/case_aspect.tcl \
     > $work/case_aspect.log 2>&1 && [ -f $work/aspect.odb ]; then
  expect_fail outline "die ratio 1.3000" \
    $checks/outline --floorplan $work/aspect.odb --db $work/aspect.odb --work $work/outline
else
  prepare_failed outline "case_aspect.tcl failed on $floorplan (see $work/case_aspect.log)"
fi

# ------------------------------------------------------------------------------
# power_ratio: the workload's activity given as the virus too
# ------------------------------------------------------------------------------

if [ -f $workload_saif ]; then
  expect_fail power_ratio "ratio 1.000 under" \
    $checks/power_ratio --netlist $power_netlist --virus-saif $workload_saif --workload-saif $workload_saif \
      --work $work/power_ratio
else
  prepare_failed power_ratio "missing $workload_saif (run scripts/checks/power_ratio first)"
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ $problems -ne 0 ]; then
  echo "selftest: $problems bad cases passed, were not shown or could not run"
  exit 1
fi
echo "selftest: every bad case failed its check"
