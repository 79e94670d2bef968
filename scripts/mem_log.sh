#!/usr/bin/env bash
# Resident and swapped memory of a process, every INTERVAL seconds, until it
# ends. Used for the router's memory against its progress in run records.
set -euo pipefail
pid=$1
out=$2
interval=${3:-20}
start=$(date +%s)
echo "seconds rss_mb swap_mb" > "$out"
while kill -0 "$pid" 2>/dev/null; do
  rss=$(awk '/^VmRSS:/ {print int($2 / 1024)}' /proc/$pid/status 2>/dev/null || echo 0)
  swap=$(awk '/^VmSwap:/ {print int($2 / 1024)}' /proc/$pid/status 2>/dev/null || echo 0)
  echo "$(( $(date +%s) - start )) $rss $swap" >> "$out"
  sleep "$interval"
done
