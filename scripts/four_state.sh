#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# four_state.sh
# Icarus reset run with no unknown control output
# -----------------------------------------------------------------------------

set -u -o pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
level=${LEVEL:-dce_top}
work=${CHECK_WORK:-build/checks}/four_state_$level
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell
cycles=${CYCLES:-3000}
time_limit=${CHECK_TIMEOUT:-1200}

fail() {
  echo "error: $*"
  echo "FAIL"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

rtl_common=${RTL_COMMON:-$root/rtl/common}
rtl_port=${RTL_PORT:-$root/rtl/port}
rtl_top=${RTL_TOP:-$root/rtl/top}

case $level in
  dce_port)
    harness=$script_dir/four_state_port_tb.sv
    rtl="$rtl_common/*.sv $rtl_port/*.sv"
    ;;
  dce_top)
    harness=$script_dir/four_state_top_tb.sv
    rtl="$rtl_common/*.sv $rtl_port/*.sv $rtl_top/*.sv $root/models/fakeregfile_128x64.sv"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

kit_models=$(ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$models/empty.v") \
  || fail "cannot find the kit's cell models in $models"

if [ -n "${NETLIST:-}" ]; then
  sources=$NETLIST
  [ "$level" = dce_top ] && sources="$sources $root/models/fakeregfile_128x64.sv"
  python3 "$script_dir/cell_flavors.py" "$work/cell_flavors.v" $kit_models > /dev/null \
    || fail "no cell shells written"
  cells="$work/cell_flavors.v $kit_models"
  description="netlist $(for netlist in $NETLIST; do basename "$netlist"; done | paste -sd+)"
else
  sources=$(ls $rtl) || fail "missing RTL sources"
  cells=$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  description="RTL"
fi
for file in $sources; do
  [ -r "$file" ] || fail "cannot read $file"
done

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# The kit's asynchronous flop model has an ifnone path that Icarus reports
# as unsupported, and Icarus reads constant selects in always_comb as whole
# words. Neither changes the function, so both messages are filtered.
timeout "$time_limit" iverilog -g2012 -o "$work/four_state.vvp" -s "four_state_${level#dce_}_tb" \
  "$script_dir/four_state_lane.sv" "$harness" $sources $cells > "$work/iverilog.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" -e "Timing checks are not supported" \
  -e "sorry: constant selects in always_\* processes" "$work/iverilog.log" | sort | uniq -c | sort -rn | head -30
[ $status -eq 0 ] || fail "Icarus cannot build the $level $description (status $status), see $work/iverilog.log"

# Icarus before version 13 leaves the delayed clock and data nets of the
# kit's flop and clock gate models undriven, which shows as false unknowns.
if grep -q "delayed signal .* will not be driven" "$work/iverilog.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves the cell models' delayed signals undriven; Icarus 13 or later is needed"
fi

timeout "$time_limit" vvp -n "$work/four_state.vvp" +cycles=$cycles > "$work/vvp.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation failed or timed out (status $status), see $work/vvp.log"
done_line=$(grep '^FOUR_STATE_DONE' "$work/vvp.log") || fail "simulation ended without its summary line"

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

echo "Four-state reset run of $level, $description, $cycles core cycles after the last reset release"
echo
printf "%-16s %9s %9s %14s\n" output samples unknown first_unknown_ps
failed=0
rows=0
while read -r _ name samples unknown first; do
  [[ $samples =~ ^[0-9]+$ && $unknown =~ ^[0-9]+$ ]] || fail "line not understood: $name $samples $unknown $first"
  [ "$unknown" -eq 0 ] && first=-
  printf "%-16s %9s %9s %14s\n" "$name" "$samples" "$unknown" "$first"
  [ "$unknown" -eq 0 ] || failed=$((failed + 1))
  [ "$samples" -gt 0 ] || failed=$((failed + 1))
  rows=$((rows + 1))
done < <(grep '^FOUR_STATE ' "$work/vvp.log")
echo
echo "state at the end: ${done_line#FOUR_STATE_DONE }"

[ $rows -gt 0 ] || fail "no output was sampled"
if [ $failed -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
