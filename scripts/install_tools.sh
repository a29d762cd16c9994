#!/usr/bin/env bash
# Tool check and install

set -u

# Install Debian packages that are missing
packages=()
command -v make >/dev/null || packages+=(make)
command -v python3 >/dev/null || packages+=(python3)
command -v tclsh >/dev/null || packages+=(tcl)
if [ "${#packages[@]}" -gt 0 ]; then
  echo "installing ${packages[*]}"
  apt-get update -qq && apt-get install -y -qq "${packages[@]}" || exit 1
fi

# Check the tools that come with the machine
status=0
for tool in signoff verilator yosys openroad iverilog klayout sby yices-smt2; do
  if path=$(command -v "$tool"); then
    echo "found $tool"
  else
    echo "missing $tool"
    status=1
  fi
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing the ASAP7 platform under FLOW_HOME"; status=1; }
exit $status
