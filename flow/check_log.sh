#!/bin/bash
# Constraints that match nothing
#
# Usage: check_log.sh LOG...
# Fails when a log holds a warning that a constraint named a port, pin,
# cell, net or clock that does not exist, or that an exception is empty.

set -euo pipefail

pattern='\[WARNING STA-(0349|0351|0354|0361|0363|0366|0471)\]'
status=0
for log in "$@"; do
  if [[ ! -s $log ]]; then
    echo "check_log.sh: no log $log" >&2
    status=1
    continue
  fi
  if grep -E "$pattern" "$log"; then
    echo "check_log.sh: $log: a constraint matches nothing" >&2
    status=1
  fi
done
if [[ $status -eq 0 ]]; then
  echo "every constraint matches: $*"
fi
exit $status
