#!/usr/bin/env bash
set -uo pipefail

if [ "$#" -eq 0 ]; then
  echo "check_withdrawn_macro: no netlist given" >&2
  exit 2
fi

# An instance of any master whose name holds 256x64 is the withdrawn shape, under either kit prefix.
status=0
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "check_withdrawn_macro: $netlist is missing or empty" >&2
    exit 2
  fi
  found=$(sed -e 's://.*$::' "$netlist" | grep -nE '^\s*\\?[A-Za-z_][A-Za-z0-9_$]*256x64[A-Za-z0-9_$]*\s+(#\s*\(.*\)\s*)?\\?[^ ;(]+\s*\(' )
  grep_status=$?
  if [ "$grep_status" -gt 1 ]; then
    echo "check_withdrawn_macro: could not read $netlist" >&2
    exit 2
  fi
  if [ -n "$found" ]; then
    echo "check_withdrawn_macro: $netlist instantiates the withdrawn 256x64 macro:" >&2
    echo "$found" | head -20 >&2
    status=1
  else
    echo "check_withdrawn_macro: $netlist has no 256x64 instance"
  fi
done
exit $status
