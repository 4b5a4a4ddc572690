#!/bin/bash
# Run the timing ECO (flow/eco.tcl) from the routed database, again while its detailed route
# stops on a pin without access (exit status 3), up to six runs in all. Each run that stops
# adds the pin's instance to eco_access_failures.txt. The next run keeps its edit clear of every
# instance recorded, and destroys the wires of the nets of each one recorded twice or more.
# Use: flow/eco_attempts.sh BUILD_DIR OPENROAD-COMMAND...
attempts=6
build=$1
shift
rm -f "$build/eco_access_failures.txt"
for attempt in $(seq $attempts); do
  echo "ECO run $attempt"
  "$@" flow/eco.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
done
echo "ECO: the detailed route stopped on a pin without access in all $attempts runs" >&2
exit 1
