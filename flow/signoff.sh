#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh : both revisions of every level from a clean checkout to GDS,
#              then the sign-off command, the own checks and the hand-off
#              views of each (make signoff)
# -----------------------------------------------------------------------------
#
# The steps form a graph (section Steps below): each starts once the steps
# that it reads have ended, in the order listed, while the threads that the
# running steps take stay within SIGNOFF_CORES (16, against 15 cores, since
# each step's count is its typical load, not its peak). A step that is ready
# but does not fit holds back the steps listed after it, so that the top's
# long steps are not starved by short ones. In run 024 a fixed order of
# branches left the top's finished flow waiting 1.6 hours for the ECO
# partitions.
#
# Every step that ends well is noted in build/signoff-steps with a hash of
# the inputs that it reads (every tracked file but the documents, the run
# records and the README), and a later make signoff on the same inputs does
# not run it again. A make signoff that the machine stopped therefore goes
# on from the step that it was in, and any change of an input's content
# runs every step that reads it again, whatever the files' dates. The
# partitions' steps leave out the files that only the top's steps read
# (this driver, flow/top.mk, flow/pec_top and the partition views' script),
# so that a change to the top's flow rebuilds the top on the partitions
# that it has.
#
# A step of the flow that fails leaves out every step that reads it, and
# make signoff then fails. A sign-off or own check that does not pass is
# noted, the steps that read its reports still run, and make signoff fails
# at the end with the list.
#
# The thread counts are fixed: those of runs 021 to 024, but for the ECO
# history's stage, which routes on 8 threads, and the ECO top's repair.
# A rebuild's figures are its own all the same: they differ between
# rebuilds at the same count (runs/023) and between machines (runs/030).

set -u
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
STEPS=build/signoff-steps
FAILED=$STEPS/failed.txt
TOP_RESULTS=${TOP_RESULTS:-build/flow/pec_top/results/asap7/pec_top/base}
ECO_TOP_RESULTS=${ECO_TOP_RESULTS:-build/flow/pec_top/results/asap7/pec_top/eco}

mkdir -p "$STEPS"
: > "$FAILED"

# The hashes of the inputs, from the content of the tracked files as they
# stand in the working tree. The flow's steps read every file but the
# documents, the run records, the README, CI and the pending file; the
# sign-off and own checks read those two files as well.
hash_of() {
  git ls-files -z -- "$@" | xargs -0 sha256sum | sha256sum | cut -c1-16
}
not_inputs=(':!:doc' ':!:runs' ':!:README.md' ':!:.ci' ':!:signoff/pending')
top_only=(':!:flow/signoff.sh' ':!:flow/top.mk' ':!:flow/pec_top' ':!:flow/scripts/top_abstract.tcl')
flow_inputs=$(hash_of . "${not_inputs[@]}")
judge_inputs=$flow_inputs-$(hash_of signoff/pending runs/signoff.csv)
partition_inputs=$(hash_of . "${not_inputs[@]}" "${top_only[@]}")
partition_judge_inputs=$partition_inputs-$(hash_of signoff/pending runs/signoff.csv)
[ ${#flow_inputs} = 16 ] && [ ${#judge_inputs} = 33 ] && [ ${#partition_inputs} = 16 ] \
  || { echo "signoff.sh: no hash of the inputs"; exit 1; }
echo "signoff.sh: inputs $judge_inputs, partitions' $partition_judge_inputs, $(date -u +%FT%TZ)"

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

# The same for a partition's steps, on the partitions' inputs
partition_flow() {
  inputs=$partition_inputs run "$@" || exit 1
}
partition_judge() {
  inputs=$partition_judge_inputs run "$@" || true
}

# Sign-off's parasitics of a routed database, which the next repair reads.
# The command ends without a verdict when it runs one check alone, so its
# exit status is not the step's: the repair stops if the files are missing.
parasitics() {
  local name=$1 level=$2 jobs=$3 inputs=${4:-$flow_inputs}
  if [ "$(cat "$STEPS/$name" 2> /dev/null)" = "$inputs" ]; then
    echo "signoff.sh: $name ended on these inputs before, not run again"
    return 0
  fi
  echo "signoff.sh: $name started $(date -u +%FT%TZ)"
  $MAKE parasitics-$level SIGNOFF_JOBS=$jobs > "$STEPS/$name.log" 2>&1
  echo "$inputs" > "$STEPS/$name"
  echo "signoff.sh: $name ended $(date -u +%FT%TZ)"
}

# =============================================================================
# Steps
# =============================================================================

TOP_CORES="TOP_CORES=8 TOP_ROUTE_CORES=12"
ECO_CORES="FLOW_CORES=3 ROUTE_CORES=3"
# The ECO history's stage may route every signal net again (eco2_history.tcl)
ECO_HISTORY_CORES="FLOW_CORES=3 ROUTE_CORES=8"
SIGNOFF_CORES=${SIGNOFF_CORES:-16}

# The top's final repair runs up to three times, each on sign-off's
# parasitics of the pass before, as the top of runs 022 and 023 was made:
# there the first pass left hold at -15.4 ps behind stacked clock buffers,
# the second repaired it, and the third split the one slow leaf that they
# left. A pass that changed no cell ends the passes, since the next one
# would read the same parasitics and decide the same (run 024: the first
# pass changed none).
top_final() {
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

# The ECO top's hold repair on sign-off's parasitics of it, since the ECO
# stage routes every signal net again: a second pass only where the first
# added cells, on the parasitics of what it built
eco_top_fix() {
  local pass
  for pass in 1 2; do
    if [ $pass -gt 1 ] && [ "$(cat $ECO_TOP_RESULTS/route_fix_changed.txt 2> /dev/null)" = 0 ]; then
      echo "signoff.sh: ECO top repair pass $((pass - 1)) added no cell, no further pass"
      break
    fi
    parasitics eco-top-parasitics-$pass pec_top_eco 4
    flow eco-top-fix-$pass eco-top-fix TOP_CORES=4 TOP_ROUTE_CORES=8
  done
}

lane_gds()        { partition_flow lane-gds lane-gds; }
history_gds()     { partition_flow history-gds history-gds; }
lane_fix()        { parasitics lane-parasitics pec_lane 4 $partition_inputs; partition_flow lane-fix lane-fix; }
history_fix()     { parasitics history-parasitics pec_history 4 $partition_inputs; partition_flow history-fix history-fix; }
top_gds()         { flow top-gds top-gds $TOP_CORES; }
eco_lane()        { partition_flow eco-lane eco-lane $ECO_CORES; }
eco_history()     { partition_flow eco-history eco-history $ECO_HISTORY_CORES; }
eco_views()       { flow eco-history-views eco-history-views TOP_CORES=3; }
eco_top()         { flow eco-top eco-top TOP_CORES=4; }
signoff_top()     { judge signoff-top signoff-top SIGNOFF_JOBS=8; }
signoff_top_eco() { judge signoff-top-eco signoff-top-eco SIGNOFF_JOBS=8; }
signoff_lane()    { partition_judge signoff-lane signoff-lane SIGNOFF_JOBS=3; }
signoff_history() { partition_judge signoff-history signoff-history SIGNOFF_JOBS=3; }
signoff_lane_eco()    { partition_judge signoff-lane-eco signoff-lane-eco SIGNOFF_JOBS=3; }
signoff_history_eco() { partition_judge signoff-history-eco signoff-history-eco SIGNOFF_JOBS=3; }
checks_base()     { judge checks-base checks REVISION=base; }
handoff_base()    { judge handoff-base handoff REVISION=base; }
checks_eco()      { judge checks-eco checks REVISION=eco; }
handoff_eco()     { judge handoff-eco handoff REVISION=eco; }

# step NAME KIND THREADS "STEPS IT READS": in the order of their start.
# KIND flow: its failure leaves out the steps that read it; judge: the
# steps that read its reports run whatever its verdict. The ECO top merges
# both ECO partitions' GDS and reads the ECO history's views; the own
# checks and the hand-off read each level's sign-off parasitics. The ECO
# history's stage starts ahead of the top's flow: when the router stops on
# DRT-1231 it routes the whole partition again, which at 3 threads was still
# running after 42 minutes on run 026's history. It counts 6 threads, its
# routing's typical load beside the top's first stages, so that both start.
# Its sign-off reads only its database.
declare -A KIND THREADS READS STATE
ORDER=()
step() {
  ORDER+=("$1")
  KIND[$1]=$2
  THREADS[$1]=$3
  READS[$1]=$4
  STATE[$1]=waiting
}
step lane_gds            flow   6  ""
step history_gds         flow   6  ""
step lane_fix            flow   6  "lane_gds"
step history_fix         flow   6  "history_gds"
step eco_history         flow   6  "history_fix"
step top_gds             flow   10 "lane_fix history_fix"
step top_final           flow   10 "top_gds"
step eco_lane            flow   3  "lane_fix"
step eco_views           flow   3  "eco_history"
step eco_top             flow   4  "top_final eco_lane eco_views"
step eco_top_fix         flow   8  "eco_top"
step signoff_top         judge  8  "top_final"
step signoff_top_eco     judge  8  "eco_top_fix"
step signoff_lane        judge  3  "lane_fix"
step signoff_history     judge  3  "history_fix"
step signoff_lane_eco    judge  3  "eco_lane"
step signoff_history_eco judge  3  "eco_history"
step checks_base         judge  3  "signoff_top signoff_lane signoff_history"
step handoff_base        judge  2  "signoff_top signoff_lane signoff_history"
step checks_eco          judge  3  "signoff_top_eco signoff_lane_eco signoff_history_eco"
step handoff_eco         judge  2  "signoff_top_eco signoff_lane_eco signoff_history_eco"

# =============================================================================
# Order
# =============================================================================

declare -A TASK_OF
used=0
running=0
while :; do
  started=0
  for name in "${ORDER[@]}"; do
    [ "${STATE[$name]}" = waiting ] || continue
    ready=1
    dropped=0
    for before in ${READS[$name]}; do
      case ${STATE[$before]} in
        ended) ;;
        failed) [ "${KIND[$before]}" = judge ] || dropped=1 ;;
        left) dropped=1 ;;
        *) ready=0 ;;
      esac
    done
    if [ $dropped = 1 ]; then
      STATE[$name]=left
      echo "signoff.sh: $name left out, a flow step that it reads failed"
      echo "$name (left out)" >> "$FAILED"
      started=1
      continue
    fi
    [ $ready = 1 ] || continue
    if [ $running -gt 0 ] && [ $((used + THREADS[$name])) -gt $SIGNOFF_CORES ]; then
      break
    fi
    ( "$name" ) &
    TASK_OF[$!]=$name
    STATE[$name]=running
    used=$((used + THREADS[$name]))
    running=$((running + 1))
    started=1
  done
  [ $started = 1 ] && continue
  [ $running = 0 ] && break
  wait -n -p pid
  status=$?
  name=${TASK_OF[$pid]}
  if [ $status = 0 ]; then
    STATE[$name]=ended
  else
    STATE[$name]=failed
  fi
  used=$((used - THREADS[$name]))
  running=$((running - 1))
done

if [ -s "$FAILED" ]; then
  echo "signoff.sh: failed or not passed: $(tr '\n' ' ' < "$FAILED")"
  exit 1
fi
echo "signoff.sh: every step ended, $(date -u +%FT%TZ)"
