#!/bin/bash
# Fails when the router's logs show a constraint that matched nothing.
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: flow_log_check.sh LOG_FOLDER" >&2
  exit 2
fi

logs=$(find "$1" -name '*.log' | sort)
if [ -z "$logs" ]; then
  echo "FAIL  no flow logs in $1"
  exit 1
fi

# UNMATCHED CONSTRAINTS
# STA-0366, 0349, 0363, 0361, 0351 and 0354 name a port, instance, pin, net,
# clock or library cell that is not there, and STA-0471 to 0473 an exception
# that an empty list turned into nothing.
found=$(grep -H -E 'STA-(0349|0351|0354|0361|0363|0366|047[123])' $logs || true)
if [ -n "$found" ]; then
  echo "FAIL  constraints that match nothing:"
  echo "$found" | head -20
  exit 1
fi
echo "PASS  every constraint matched an object in $(echo "$logs" | wc -l) flow logs"
