#!/bin/bash
# Prints what the router's log says of the last global or detailed route, and
# fails on a global route that ends with overflow.
set -euo pipefail

if [ $# -ne 2 ] || [[ "$1" != grt && "$1" != drt ]]; then
  echo "usage: route_summary.sh grt|drt LOG" >&2
  exit 2
fi
kind=$1
log=$2
if [ ! -s "$log" ]; then
  echo "FAIL  no router log at $log"
  exit 1
fi

# GLOBAL ROUTE
# GRT-0096 ends a whole route, GRT-0752 starts a reroute of the nets that
# repair touched, and GRT-9010 counts the gcell edges that remain over their
# adjusted capacity. With no GRT-9010 after the last of them, the route ended
# without overflow. The first route's own count comes before its GRT-0096.
if [ "$kind" = grt ]; then
  last=$(grep -E 'GRT-(0096|0752|9010)' "$log" | tail -1 || true)
  first=$(awk '/GRT-0096/ { exit } /GRT-9010/ { print; exit }' "$log")
  if [ -z "$last" ]; then
    echo "FAIL  no global route found in $log"
    exit 1
  fi
  echo "first route: ${first:-no gcell edge over its adjusted capacity}" | sed 's/\[INFO GRT-9010\] //'
  if [[ "$last" == *GRT-9010* ]]; then
    echo "FAIL  overflow: ${last#*] }"
    exit 1
  fi
  echo "overflow: none after the last reroute"
  exit 0
fi

# DETAILED ROUTE
# DRT-0199 gives the count after each iteration, the last one is what is left.
last=$(grep -E 'DRT-0199' "$log" | tail -1 || true)
if [ -z "$last" ]; then
  echo "FAIL  no detailed route found in $log"
  exit 1
fi
echo "router violations: ${last##*= }" | tr -d '.'
grep -E 'DRT-99(10|16)' "$log" | sed 's/^\[WARNING /  (/; s/\] /) /' || true
