#!/usr/bin/env bash
set -u

# Each figures file must hold these checks, each at 0
checks="unconstrained_endpoints unconnected_supply_pins illegal_fixed_cells"

# Messages of synthesis and the router for a constraint that matched nothing
unmatched='SDC-002|\[(WARNING|ERROR) STA-[0-9]+\] .*not found'

figures=()
logs=()
while (($#)); do
  if [[ $1 == -- ]]; then
    shift
    logs=("$@")
    break
  fi
  figures+=("$1")
  shift
done
if ((${#figures[@]} == 0 || ${#logs[@]} == 0)); then
  echo "usage: check_flow.sh FIGURES.. -- LOGS.." >&2
  exit 2
fi

failed=0
for file in "${figures[@]}"; do
  if [[ ! -s $file ]]; then
    echo "FAIL $file: missing or empty"
    failed=1
    continue
  fi
  for check in $checks; do
    value=$(awk -v name="$check" '$1 == name { print $2 }' "$file")
    if [[ ! $value =~ ^[0-9]+$ ]]; then
      echo "FAIL $file: $check not reported"
      failed=1
    elif ((value != 0)); then
      echo "FAIL $file: $check $value"
      failed=1
    else
      echo "ok   $file: $check 0"
    fi
  done
done

for log in "${logs[@]}"; do
  if [[ ! -s $log ]]; then
    echo "FAIL $log: missing or empty"
    failed=1
    continue
  fi
  if grep -Eq "$unmatched" "$log"; then
    grep -E "$unmatched" "$log" | sed "s|^|FAIL $log: |"
    failed=1
  else
    echo "ok   $log: every constraint matched"
  fi
done

exit $failed
