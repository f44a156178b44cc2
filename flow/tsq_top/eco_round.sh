#!/bin/bash
# One ECO round of the top, in as many sessions as it takes, at most ten
#
# When the detailed router stops on a pin that has lost its access point (DRT-1231), eco.tcl adds the pin's
# net to a list and ends with exit code 3. The round then starts again in a new session from its input
# checkpoint, and routes the listed nets again with those that it changes. A router started again in the
# session that it stopped in kept the markers that it had at the stop (run repeat-1).
#
# Usage: eco_round.sh LIST COMMAND...  (LIST: the round's list of such nets, emptied before the first session)
set -u
list=$1
shift
rm -f "$list"
for session in 1 2 3 4 5 6 7 8 9 10; do
  "$@"
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  echo "eco_round: session $session stopped on a pin without an access point ($(wc -l < "$list") nets listed), starting again"
done
echo "eco_round: ten sessions stopped on pins without access points"
exit 1
