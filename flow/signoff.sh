#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh : both revisions of every level from a clean checkout to GDS,
#              then the sign-off command, the own checks and the hand-off
#              views of each (make signoff)
# -----------------------------------------------------------------------------
#
# The steps run in branches side by side, so that the 15 cores stay busy
# without running more threads than that for long:
#
#   1. each partition to GDS, sign-off's parasitics of it and its repair on
#      the routed database (two branches)
#   2. the top to GDS and its repairs (8 threads, 12 in detailed route), and
#      beside it the partitions' sign-offs, both ECO partitions, the ECO
#      history's views and the ECO partitions' sign-offs (3 threads)
#   3. the top's sign-off (11 jobs), and beside it the ECO top (4 threads)
#   4. the ECO top's sign-off (11 jobs), and beside it the base revision's
#      own checks and hand-off views
#   5. the ECO revision's own checks and hand-off views
#
# Every step that ends well is noted in build/signoff-steps with a hash of
# the repository's inputs (every tracked file but the documents, the run
# records and the README), and a later make signoff on the same inputs does
# not run it again. A make signoff that the machine stopped therefore goes
# on from the step that it was in; any change of an input's content runs
# every step again, whatever the files' dates.
#
# A step of the flow that fails ends its branch, and make signoff then
# fails. A sign-off or own check that does not pass is noted, the other
# steps go on, and make signoff fails at the end with the list.
#
# The thread counts are those that made the delivered databases (runs 021
# to 023). Detailed routing does not repeat its result exactly at the same
# count (runs/023), so a rebuild's figures are its own.

set -u
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
STEPS=build/signoff-steps
FAILED=$STEPS/failed.txt
TOP_RESULTS=${TOP_RESULTS:-build/flow/pec_top/results/asap7/pec_top/base}

mkdir -p "$STEPS"
: > "$FAILED"

# The hashes of the inputs, from the content of the tracked files as they
# stand in the working tree. The flow's steps read every file but the
# documents, the run records, the README, CI and the pending file; the
# sign-off and own checks read those two files as well.
hash_of() {
  git ls-files -z -- "$@" | xargs -0 sha256sum | sha256sum | cut -c1-16
}
flow_inputs=$(hash_of . ':!:doc' ':!:runs' ':!:README.md' ':!:.ci' ':!:signoff/pending')
judge_inputs=$flow_inputs-$(hash_of signoff/pending runs/signoff.csv)
[ ${#flow_inputs} = 16 ] && [ ${#judge_inputs} = 33 ] || { echo "signoff.sh: no hash of the inputs"; exit 1; }
echo "signoff.sh: inputs $judge_inputs, $(date -u +%FT%TZ)"

# run NAME MAKE-ARGUMENTS...: one step, once on its inputs ($inputs)
run() {
  local name=$1
  shift
  if [ "$(cat "$STEPS/$name" 2> /dev/null)" = "$inputs" ]; then
    echo "signoff.sh: $name ended on these inputs before, not run again"
    return 0
  fi
  rm -f "$STEPS/$name"
  echo "signoff.sh: $name started $(date -u +%FT%TZ)"
  if $MAKE "$@" > "$STEPS/$name.log" 2>&1; then
    echo "$inputs" > "$STEPS/$name"
    echo "signoff.sh: $name ended $(date -u +%FT%TZ)"
    return 0
  fi
  echo "signoff.sh: $name failed $(date -u +%FT%TZ), see $STEPS/$name.log"
  echo "$name" >> "$FAILED"
  return 1
}

# A step of the flow: its failure ends the branch
flow() {
  inputs=$flow_inputs run "$@" || exit 1
}

# A sign-off or own check: its failure is noted and the branch goes on
judge() {
  inputs=$judge_inputs run "$@" || true
}

# Sign-off's parasitics of a routed database, which the next repair reads.
# The command ends without a verdict when it runs one check alone, so its
# exit status is not the step's: the repair stops if the files are missing.
parasitics() {
  local name=$1 level=$2 jobs=$3 inputs=$flow_inputs
  if [ "$(cat "$STEPS/$name" 2> /dev/null)" = "$inputs" ]; then
    echo "signoff.sh: $name ended on these inputs before, not run again"
    return 0
  fi
  echo "signoff.sh: $name started $(date -u +%FT%TZ)"
  $MAKE parasitics-$level SIGNOFF_JOBS=$jobs > "$STEPS/$name.log" 2>&1
  echo "$inputs" > "$STEPS/$name"
  echo "signoff.sh: $name ended $(date -u +%FT%TZ)"
}

# Two functions side by side; fails if either did, once both have ended
side_by_side() {
  ( "$1" ) &
  local first=$!
  ( "$2" ) &
  local second=$!
  local status=0
  wait $first || status=1
  wait $second || status=1
  return $status
}

# =============================================================================
# Branches
# =============================================================================

TOP_CORES="TOP_CORES=8 TOP_ROUTE_CORES=12"
ECO_CORES="FLOW_CORES=3 ROUTE_CORES=3"

lane() {
  flow lane-gds lane-gds
  parasitics lane-parasitics pec_lane 4
  flow lane-fix lane-fix
}

history() {
  flow history-gds history-gds
  parasitics history-parasitics pec_history 4
  flow history-fix history-fix
}

# The top's final repair runs up to three times, each on sign-off's
# parasitics of the pass before, as the top of runs 022 and 023 was made:
# there the first pass left hold at -15.4 ps behind stacked clock buffers,
# the second repaired it, and the third split the one slow leaf that they
# left. A pass that changed no cell ends the passes, since the next one
# would read the same parasitics and decide the same.
top() {
  flow top-gds top-gds $TOP_CORES
  parasitics top-parasitics-0 pec_top 4
  flow top-fix top-fix $TOP_CORES
  local pass
  for pass in 1 2 3; do
    if [ $pass -gt 1 ] && [ "$(cat $TOP_RESULTS/route_fix_changed.txt 2> /dev/null)" = 0 ]; then
      echo "signoff.sh: final repair pass $((pass - 1)) changed no cell, no further pass"
      break
    fi
    parasitics top-parasitics-$pass pec_top 4
    flow top-fix-final-$pass top-fix-final $TOP_CORES
  done
}

# The ECO top reads the ECO history's views
partitions_judged_and_eco() {
  judge signoff-lane signoff-lane SIGNOFF_JOBS=3
  judge signoff-history signoff-history SIGNOFF_JOBS=3
  flow eco-lane eco-lane $ECO_CORES
  flow eco-history eco-history $ECO_CORES
  flow eco-history-views eco-history-views TOP_CORES=3
  judge signoff-lane-eco signoff-lane-eco SIGNOFF_JOBS=3
  judge signoff-history-eco signoff-history-eco SIGNOFF_JOBS=3
}

top_judged() {
  judge signoff-top signoff-top SIGNOFF_JOBS=11
}

eco_top() {
  flow eco-top eco-top TOP_CORES=4
}

top_eco_judged() {
  judge signoff-top-eco signoff-top-eco SIGNOFF_JOBS=11
}

base_checks() {
  judge checks-base checks REVISION=base
  judge handoff-base handoff REVISION=base
}

eco_checks() {
  judge checks-eco checks REVISION=eco
  judge handoff-eco handoff REVISION=eco
}

# =============================================================================
# Order
# =============================================================================

# A failed flow step of the base top leaves nothing for the later steps
# of either revision; one of the ECO revision leaves the base's steps.
failed() {
  grep -q "$1" "$FAILED"
}

side_by_side lane history || { echo "signoff.sh: a partition's flow failed"; exit 1; }
side_by_side top partitions_judged_and_eco
if failed '^top-'; then
  echo "signoff.sh: the top's flow failed: $(tr '\n' ' ' < "$FAILED")"
  exit 1
fi
if failed '^eco-'; then
  echo "signoff.sh: an ECO partition's flow failed, the base revision goes on"
  top_judged
  base_checks
else
  side_by_side top_judged eco_top
  if failed '^eco-top$'; then
    base_checks
  else
    side_by_side top_eco_judged base_checks
    eco_checks
  fi
fi

if [ -s "$FAILED" ]; then
  echo "signoff.sh: failed or not passed: $(tr '\n' ' ' < "$FAILED")"
  exit 1
fi
echo "signoff.sh: every step ended, $(date -u +%FT%TZ)"
