#!/usr/bin/env bash
# Snapshots of the router to take a route up from.
#
#   route_snapshot.sh SNAPSHOT_DIR ROUTE_STAMP
#
# Prints the router's snapshots (drt_iter<N>.odb, in SNAPSHOT_DIR and its
# subfolders) newest first, when SNAPSHOT_DIR holds a copy of ROUTE_STAMP,
# that is when the snapshots were written from the same route inputs. Else
# it prints nothing, empties SNAPSHOT_DIR and copies ROUTE_STAMP into it,
# and the route starts from the global routes.
set -euo pipefail
dir=$1
stamp=$2
[[ -s $stamp ]] || { echo "route_snapshot: stamp $stamp is missing" >&2; exit 1; }
if [[ -f $dir/route.sha ]] && cmp -s "$dir/route.sha" "$stamp"; then
  find "$dir" -name 'drt_iter*.odb' -size +0 -printf '%T@ %p\n' | sort -rn | cut -d' ' -f2-
  exit 0
fi
rm -rf "$dir"
mkdir -p "$dir"
cp "$stamp" "$dir/route.sha"
echo "route_snapshot: no snapshot of these route inputs, the route starts from the global routes" >&2
