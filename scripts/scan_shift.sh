#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/sky130hd/pinite_teq/${FLOW_VARIANT:-base}
out=$root/build/own-checks/scan
netlist=""
cycles=""
expect=""

usage() {
  echo "usage: $0 [--netlist FILE.v] [--cycles N] [--expect FILE] [--out DIR]"
  echo "  --expect FILE  lines 'CHAIN LENGTH' from the flow, compared with the measured lengths"
}

fail() {
  echo "scan-shift: FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

# Check the tools and the kit's models
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$pdk/sky130_fd_sc_hd/verilog
srams=$pdk/sky130_sram_macros/verilog
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v \
            $srams/sky130_sram_2kbyte_1rw1r_32x512_8.v $srams/sky130_sram_1kbyte_1rw1r_32x256_8.v; do
  [ -f "$file" ] || fail "missing kit model $file"
done
bench=$root/tests/scan/scan_tb.sv
[ -f "$bench" ] || fail "missing bench $bench"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.vvp "$out"/compile.log "$out"/simulation.log

# Take the final netlist, or write one from the latest database after scan insertion
if [ -z "$netlist" ]; then
  if [ -f "$results/6_final.v" ]; then
    netlist=$results/6_final.v
  else
    database=""
    for stage in 5_route 4_cts 3_place 2_floorplan; do
      if [ -f "$results/$stage.odb" ]; then
        database=$results/$stage.odb
        break
      fi
    done
    [ -n "$database" ] || fail "no netlist and no database after scan insertion in $results"
    command -v openroad >/dev/null || fail "openroad is not on PATH"
    netlist=$out/$(basename "$database" .odb).v
    echo "scan-shift: writing $netlist from $database"
    echo "read_db $database" > "$out/write_netlist.tcl"
    echo "write_verilog $netlist" >> "$out/write_netlist.tcl"
    openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || \
      fail "openroad could not write the netlist, see $out/write_netlist.log"
  fi
fi
[ -s "$netlist" ] || fail "missing netlist $netlist"
echo "scan-shift: netlist $netlist"

# Shift for twice an even chain length, and never fewer than 64 cycles
flops=$(grep -cE '^\s*sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|dfxbp|dfrbp)[a-z0-9_]*\s' "$netlist")
if [ -z "$cycles" ]; then
  cycles=$(( (flops + 15) / 16 * 2 + 64 ))
fi
echo "scan-shift: $flops flops in the netlist, shifting $cycles cycles"

# Copy the SRAM models with a timescale, quiet, and with the memory declared
# before the blocks that print it, which Icarus otherwise cannot bind.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  {
    echo '`timescale 1ns/1ps'
    awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ {next}
         {sub(/parameter VERBOSE = 1 ;/, "parameter VERBOSE = 0 ;"); print}
         /output \[DATA_WIDTH-1:0\] dout1;/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' $srams/$macro.v
  } > "$out/$macro.v"
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$out/$macro.v")" = 1 ] || fail "could not prepare the model of $macro"
done
echo '`timescale 1ns/1ps' > "$out/timescale.sv"

# Compile with a unit delay on every flop and latch, so that the clock tree's
# zero-delay buffers cannot race the shifted data.
echo "scan-shift: compiling the netlist with the kit's cell and SRAM models"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$out/scan.vvp" \
  "$out/timescale.sv" "$netlist" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v "$bench" > "$out/compile.log" 2>&1
status=$?
grep -i 'error' "$out/compile.log" | head -40
[ $status = 0 ] && [ -s "$out/scan.vvp" ] || fail "Icarus did not compile the netlist (exit $status), see $out/compile.log"

# Shift
timeout 3600 vvp -n "$out/scan.vvp" +cycles=$cycles 2>&1 | tee "$out/simulation.log"
status=$?
[ $status = 0 ] || fail "simulation ended with status $status"
grep -q '^SCAN END' "$out/simulation.log" || fail "simulation did not reach its end marker"

# Compare the lengths with the flow's
if [ -n "$expect" ]; then
  [ -f "$expect" ] || fail "missing chain report $expect"
  differ=0
  while read -r chain length; do
    case $chain in ''|\#*) continue ;; esac
    measured=$(awk -v c="$chain" '$1 == "SCAN" && $2 == "chain" && $3 == c {print $5}' "$out/simulation.log")
    if [ "$measured" != "$length" ]; then
      echo "scan-shift: chain $chain measures '${measured:-none}', the flow reports $length"
      differ=1
    fi
  done < "$expect"
  [ $differ = 0 ] || fail "chain lengths differ from $expect"
  echo "scan-shift: every chain length matches $expect"
else
  echo "scan-shift: no chain report from the flow to compare with"
fi

grep -q '^SCAN PASS' "$out/simulation.log" || fail "not every chain shifts, see $out/simulation.log"
echo "scan-shift: PASS"
