#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 DESIGN CHAIN_FILE" >&2
  exit 2
fi
design=$1
chain_file=$2
: "${PDK_ROOT:?PDK_ROOT is not set}"
work=${SCAN_SIM_WORK:-build/scan_sim}
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
sram_libs="$sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# CHAIN LENGTHS
# Balance is judged on the chain file, and the simulation checks that every chain shifts with
# exactly the delay that the file gives.
counts=$(awk '
  /^#/ || NF == 0 { next }
  NF != 3 || $1 !~ /^[0-7]$/ { print "bad line " NR ": " $0 > "/dev/stderr"; bad = 1; next }
  { count[$1]++ }
  END { if (bad) exit 1; for (chain = 0; chain < 8; chain++) printf "%d ", count[chain] }' "$chain_file")
read -r -a lengths <<< "$counts"
shortest=$(printf '%s\n' "${lengths[@]}" | sort -n | head -1)
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
echo "chain lengths: ${lengths[*]}"
if (( shortest == 0 || longest - shortest > 1 )); then
  echo "SCAN SHIFT FAIL: chains are empty or differ by more than one register (${shortest} to ${longest})"
  exit 1
fi

# NETLIST
if [[ $design == *.odb ]]; then
  netlist=$work/netlist.v
  SCAN_SIM_ODB=$design SCAN_SIM_NETLIST=$netlist \
    openroad -no_init -no_splash -exit -threads 4 "$here/scan_shift_sim.tcl" > "$work/netlist.log" 2>&1 ||
    { tail -20 "$work/netlist.log"; echo "SCAN SHIFT FAIL: netlist not written"; exit 1; }
else
  netlist=$design
fi

# CELL MODELS
# Functional models from the kit's Liberty, read at run time. The SRAMs are not on any chain
# and stand as empty shells.
TMPDIR=/tmp yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v"
TMPDIR=/tmp yosys -q -p "read_liberty -lib $sram_libs; write_verilog -noattr -blackboxes $work/srams.v"

# BUILD AND RUN
verilator --binary --timing -j 4 -O1 --x-assign fast -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_sim \
  "$work/cells.v" "$work/srams.v" "$netlist" "$here/scan_shift_sim.sv" > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: simulation not built"; exit 1; }

plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
"$work/obj/scan_shift_sim" "${plusargs[@]}" | tee "$work/sim.log"
grep -q '^SCAN SHIFT PASS' "$work/sim.log"
