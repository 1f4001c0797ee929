#!/usr/bin/env bash
# Install what continuous integration uses
#
# The Debian packages come from apt. The EDA tools (signoff, openroad, yosys, iverilog, verilator) and
# OpenROAD-flow-scripts with its ASAP7 platform are part of the build machine and cannot be installed from a
# package registry; this script fails when one of them is missing.
set -u

packages=(make coreutils python3 gzip patch tar findutils)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done
if [ "${#missing[@]}" -gt 0 ]; then
  echo "installing ${missing[*]}"
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -q && apt-get install -y -q --no-install-recommends "${missing[@]}" || exit 1
fi

status=0
for tool in signoff openroad yosys iverilog verilator python3 make sha256sum; do
  if path=$(command -v "$tool"); then
    echo "found $tool at $path"
  else
    echo "missing $tool"
    status=1
  fi
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
for file in "$flow_home/Makefile" "$flow_home/platforms/asap7/lef/fakeram_256x128.lef"; do
  if [ -f "$file" ]; then
    echo "found $file"
  else
    echo "missing $file"
    status=1
  fi
done
exit $status
