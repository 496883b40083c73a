#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
rtl=${XCHECK_RTL:-rtl}
case_path=${XCHECK_CASE:-tests/cases/latency}
work=${XCHECK_WORK:-build/xcheck}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$work"
mkdir -p "$work/rtl"

# SRAM MODELS
# Icarus rejects mem[addr] inside the model's $display calls, so the copies print the address
# alone. They also get a time scale, because the model's read delays are in nanoseconds.
for sram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  { echo '`timescale 1ns/1ps'
    sed -e '/\$display/s/ dout[01]=%b",\(addr[01]_reg\),mem\[addr[01]_reg\]/",\1/' \
        -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$srams/$sram.v"
  } > "$work/$sram.v"
  if grep -q '\$display.*mem\[' "$work/$sram.v"; then
    echo "XCHECK FAIL: the $sram model no longer matches its edit"
    exit 1
  fi
done

# RTL
cp "$rtl"/*.sv "$work/rtl/"

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$work/xcheck.vvp" tb/xcheck_tb.sv \
  "$work"/sky130_sram_*.v "$work"/rtl/*.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "XCHECK FAIL: not built"; exit 1; }
vvp -n "$work/xcheck.vvp" +case="$case_path" | tee "$work/sim.log"
grep -q '^XCHECK PASS' "$work/sim.log"
