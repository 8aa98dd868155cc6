#!/usr/bin/env bash
# Debian packages that the build uses, and the installed tools that it expects.
set -euo pipefail

packages=(make python3 tcllib)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

status=0
for command in signoff verilator openroad yosys klayout sby yosys-abc yices-smt2 z3; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ] || { echo "missing: the ASAP7 platform of the flow"; status=1; }
exit $status
