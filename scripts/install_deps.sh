#!/usr/bin/env bash
set -euo pipefail

# debian packages the build and checks call, and with --models the model checker
packages="make python3 rsync gzip coreutils"
case "${1:-}" in
  "") ;;
  --models) packages="$packages rumur" ;;
  *) echo "usage: $0 [--models]" >&2; exit 2 ;;
esac
missing=""
for package in $packages; do
  dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
  apt-get update
  apt-get install -y --no-install-recommends $missing
fi

# tools of the machine image, which no registry serves
status=0
for tool in signoff openroad yosys verilator iverilog klayout sta; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool" >&2
    status=1
  fi
done
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
for path in "$flow_home/Makefile" "$flow_home/platforms/asap7/lef/fakeram_256x128.lef"; do
  if [ ! -e "$path" ]; then
    echo "missing file: $path" >&2
    status=1
  fi
done
exit $status
