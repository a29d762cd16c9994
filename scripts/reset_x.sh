#!/usr/bin/env bash
# Four-state reset simulation

set -u
netlist="$1"
out="$2"
case_file="${3:-}"
shift 3
models=("$@")
mkdir -p "$out"
start=$SECONDS

if [ ! -f "$netlist" ]; then
  echo "reset_x: $netlist is missing"
  exit 1
fi

# Apply the case edit to a copy of the netlist
if [ -n "$case_file" ]; then
  sed -f "$case_file" "$netlist" > "$out/case_netlist.v"
  if cmp -s "$netlist" "$out/case_netlist.v"; then
    echo "reset_x: $case_file changed nothing in $netlist"
    exit 1
  fi
  echo "Applied $case_file to a copy of $netlist"
  netlist="$out/case_netlist.v"
fi

# Compile
echo "Compiling $netlist with Icarus"
if ! iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" scripts/reset_x_tb.sv "$netlist" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20
  echo "reset_x: compilation failed"
  exit 1
fi
echo "Compiled in $((SECONDS - start)) s"

# Simulate
stdbuf -oL vvp -n "$out/reset_x.vvp" 2>&1 | tee "$out/sim.log"
verdict=$(grep -E "^RESET (PASS|FAIL)" "$out/sim.log" | tail -1)
echo "Finished in $((SECONDS - start)) s"
if [ -z "$verdict" ]; then
  echo "reset_x: the simulation ended without a verdict"
  exit 1
fi

# Judge the run
# The case removes the core reset, so the first failure must be a core output in the first check.
if [ -z "$case_file" ]; then
  if [ "$verdict" != "RESET PASS" ]; then
    echo "reset_x: $verdict on $netlist"
    exit 1
  fi
  echo "reset_x: no control output of $netlist was unknown after reset"
  exit 0
fi
first=$(grep -m1 -E "^(UNKNOWN|FAIL) " "$out/sim.log")
if [[ "$verdict" == "RESET FAIL"* && "$first" == *"in both resets from the unknown start" && "$first" != *" ring_out_"* ]]; then
  echo "reset_x: the check failed as the case expects: $first"
  exit 0
fi
echo "reset_x: the case expects a core output unknown in the first check, the run gave '${first:-nothing}' and '$verdict'"
exit 1
