#!/usr/bin/env bash
# Memory for detailed routing: the router held 54 GB, 16 GB of it paged
# out, at 80% of its first iteration in run P13, and was stopped by the
# kernel at 65 GB of memory and swap together. Memory and swap must reach
# ROUTE_MEMORY_GB, and a swap file makes up the difference where the
# machine allows it.
set -euo pipefail

need_gb=${ROUTE_MEMORY_GB:-80}
swap_file=${ROUTE_SWAP_FILE:-/var/swap/teesta-sdu-route.swap}

mem_kb=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
swap_kb=$(awk '/^SwapTotal:/ {print $2}' /proc/meminfo)
have_gb=$(( (mem_kb + swap_kb) / 1048576 ))
echo "route_memory: memory $(( mem_kb / 1048576 )) GB, swap $(( swap_kb / 1048576 )) GB, route needs $need_gb GB"
if (( have_gb >= need_gb )); then
  exit 0
fi

short_gb=$(( need_gb - have_gb + 1 ))
if [[ $(id -u) -ne 0 ]]; then
  echo "route_memory: $short_gb GB short, and only root can add swap"
  exit 1
fi
if [[ -e $swap_file ]]; then
  if swapon --show=NAME --noheadings | grep -qx "$swap_file"; then
    swap_file=$swap_file.$(date +%s)
  else
    echo "route_memory: $swap_file exists but is not in use"
    exit 1
  fi
fi

mkdir -p "$(dirname "$swap_file")"
fallocate -l "${short_gb}G" "$swap_file"
chmod 600 "$swap_file"
mkswap "$swap_file" >/dev/null
swapon "$swap_file"
echo "route_memory: added $short_gb GB of swap in $swap_file"
