#!/usr/bin/env bash
# One check run on a bad input
set -u

if [ "$#" -ne 4 ]; then
  echo "usage: expect_failure.sh WORK NAME PATTERN COMMAND" >&2
  exit 2
fi
work="$1"
name="$2"
pattern="$3"
command="$4"
log="$work/$name.log"
mkdir -p "$work"

# Run the check on its bad input
echo "selftest: $name, log in $log"
start=$(date +%s)
bash -c "$command" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Judge the failure by its verdict line
verdict=$(grep -E "$pattern" "$log" | tail -n 1)
if [ "$status" -ne 0 ] && [ -n "$verdict" ]; then
  echo "selftest: $name failed as expected in $seconds s"
  echo "    $verdict"
  echo "$name expected $seconds" >> "$work/verdicts.txt"
else
  echo "selftest: $name did not fail as expected, status $status after $seconds s"
  tail -n 5 "$log" | sed 's/^/    /'
  echo "$name missed $seconds" >> "$work/verdicts.txt"
fi
