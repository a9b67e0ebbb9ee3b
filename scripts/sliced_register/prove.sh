#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prove.sh
# SAT proof: sliced output register equals the single-gate one
# -----------------------------------------------------------------------------

# Usage: prove.sh [SLICED_REGISTER_SV]. The default is the RTL's. Exits 0 only
# on a finished proof.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
sliced="${1:-$here/../../rtl/top/dce_sliced_register.sv}"
log="$(mktemp)"

yosys -q -l "$log" -p "
  read_slang --top single_register $here/harness.sv $here/load_enable.sv $sliced
  proc; flatten; design -stash single
  read_slang --top sliced_register $here/harness.sv $here/load_enable.sv $sliced
  proc; flatten; design -stash sliced
  design -copy-from single -as single_register single_register
  design -copy-from sliced -as sliced_register sliced_register
  miter -equiv -flatten -make_outputs single_register sliced_register miter
  hierarchy -top miter
  flatten miter
  opt -fast
  sat -verify -seq 4 -set-init-zero -prove trigger 0 -timeout 300 miter
" > /dev/null 2>&1 || { grep -E 'ERROR|FAIL' "$log" | head -3; echo "sliced register: proof failed"; exit 1; }

grep -q 'SUCCESS' "$log" || { echo "sliced register: no proof result in the log"; exit 1; }
echo "sliced register: equal to the single-gate register, bit for bit"
