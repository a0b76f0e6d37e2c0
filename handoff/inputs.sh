#!/bin/sh
# -----------------------------------------------------------------------------
# inputs.sh : routed database and extraction of one level
# -----------------------------------------------------------------------------

level=$1
revision=$2
results=$3
parasitics=$4
status=0

# Routed database
for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "handoff: $level has no $revision database ($results/$file is missing)"
    status=1
  fi
done

# Sign-off's extraction must come from this database, so an extraction older
# than the database stops the run rather than ship parasitics of another one.
for corner in SS TT FF; do
  spef=$parasitics/$corner.spef
  if [ ! -f "$spef" ]; then
    echo "handoff: $level has no $corner parasitics for $revision ($spef is missing)"
    status=1
  elif [ -f "$results/6_final.odb" ] && [ "$spef" -ot "$results/6_final.odb" ]; then
    echo "handoff: $spef is older than $results/6_final.odb"
    status=1
  fi
done

exit $status
