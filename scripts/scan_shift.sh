#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh
# Shift simulation through every scan chain
# -----------------------------------------------------------------------------

set -u -o pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
level=${LEVEL:-dce_port}
work=${CHECK_WORK:-build/checks}/scan_$level
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell

fail() {
  echo "error: $*"
  echo "FAIL"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"

# The top has about nine times the scan flops of a partition, and Icarus
# takes correspondingly longer to shift them.
case $level in
  dce_port) chains=4;  time_limit=${CHECK_TIMEOUT:-1800} ;;
  dce_top)  chains=36; time_limit=${CHECK_TIMEOUT:-7200} ;;
  *)        fail "unknown level $level" ;;
esac

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

write_netlist() {
  [ -r "$1" ] || fail "cannot read database $1"
  command -v openroad > /dev/null || fail "openroad is not installed"
  DB=$1 NETLIST_OUT=$2 timeout "$time_limit" \
    openroad -no_init -no_splash -exit "$script_dir/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $work/write_netlist.log"
}

# A top read from its database also needs the netlist of the partition
# that it places, from BLOCK_DB or BLOCK_NETLIST.
if [ -n "${NETLIST:-}" ]; then
  netlists=$NETLIST
elif [ -n "${DB:-}" ]; then
  netlists=$work/$(basename "$DB" .odb).v
  write_netlist "$DB" "$netlists"
  if [ -n "${BLOCK_NETLIST:-}" ]; then
    netlists="$netlists $BLOCK_NETLIST"
  elif [ -n "${BLOCK_DB:-}" ]; then
    write_netlist "$BLOCK_DB" "$work/block.v"
    netlists="$netlists $work/block.v"
  fi
else
  fail "neither DB nor NETLIST is set"
fi
for netlist in $netlists; do
  [ -r "$netlist" ] || fail "cannot read netlist $netlist"
done

# -----------------------------------------------------------------------------
# Chain trace and testbench
# -----------------------------------------------------------------------------

trace=$work/chains.txt
python3 "$script_dir/scan_chains.py" --top "$level" --chains $chains --bench "$work/scan_shift_tb.v" \
  --shift-netlist "$work/shift_netlist.v" $netlists > "$trace" || { cat "$trace"; exit 1; }

python3 "$script_dir/cell_flavors.py" "$work/cell_flavors.v" \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$models/empty.v" > /dev/null \
  || fail "no cell shells written"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# The kit's asynchronous flop model has an ifnone path that Icarus reports
# as unsupported. Only the path delay is dropped, so the message is filtered.
timeout "$time_limit" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.v" "$work/shift_netlist.v" "$work/cell_flavors.v" \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$models/empty.v" \
  > "$work/iverilog.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" -e "Timing checks are not supported" "$work/iverilog.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed (status $status)"

# Icarus before version 13 leaves the delayed clock and data nets of the
# kit's flop and clock gate models undriven, which shows as false unknowns.
if grep -q "delayed signal .* will not be driven" "$work/iverilog.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves the cell models' delayed signals undriven; Icarus 13 or later is needed"
fi

timeout "$time_limit" vvp -n "$work/scan_shift.vvp" > "$work/vvp.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation failed or timed out (status $status), see $work/vvp.log"
grep MISMATCH "$work/vvp.log" | head -10
result=$(grep '^SHIFT_DONE' "$work/vvp.log") || fail "simulation ended without its summary line"

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

echo "Scan shift of $level, $(for netlist in $netlists; do basename "$netlist"; done | paste -sd+), $chains chains"
echo
printf "%-6s %7s %9s  %-45s %s\n" chain length inverted first_flop last_flop
grep '^CHAIN' "$trace" | while read -r _ chain length inverted first last; do
  printf "%-6s %7s %9s  %-45s %s\n" "$chain" "$length" "$inverted" "$first" "$last"
done
read -r _ total on_chains < <(grep '^FLOPS' "$trace")
read -r _ cycles _ errors < <(echo "${result#SHIFT_DONE }")
read -r _ cells shift_cells < <(grep '^CELLS' "$trace")
echo
printf "%-26s %s\n" "scan flops in netlist" "$total"
printf "%-26s %s\n" "scan flops on chains" "$on_chains"
printf "%-26s %s\n" "cells simulated" "$shift_cells of $cells"
printf "%-26s %s\n" "shift cycles" "$cycles"
printf "%-26s %s\n" "mismatched bits" "$errors"

if [ "$total" -eq "$on_chains" ] && [ "$errors" -eq 0 ] && [ "$on_chains" -gt 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
