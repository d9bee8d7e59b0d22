#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/own-checks/xcheck
cycles=5000
seed=1
skip_reset=""
declare -a replacements=()

usage() {
  echo "usage: $0 [--cycles N] [--seed N] [--skip-reset core|lane0..lane3|reg] [--replace rtl/FILE=PATH] [--out DIR]"
}

fail() {
  echo "reset-xcheck: FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --cycles) cycles=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --skip-reset) skip_reset=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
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
bench=$root/tests/xcheck/xcheck_tb.sv
[ -f "$bench" ] || fail "missing bench $bench"

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.vvp "$out"/*.log

# Collect the RTL, package first
cd "$root"
[ -f rtl/pinite_teq_pkg.sv ] || fail "missing rtl/pinite_teq_pkg.sv"
sources=(rtl/pinite_teq_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/pinite_teq_pkg.sv ] || sources+=("$file")
done
[ ${#sources[@]} -gt 1 ] || fail "no RTL files in rtl/"

# Swap in patched copies, for the bad-input runs
for pair in ${replacements[@]+"${replacements[@]}"}; do
  original=${pair%%=*}
  patched=${pair#*=}
  [ -f "$patched" ] || fail "missing replacement $patched"
  found=0
  for i in "${!sources[@]}"; do
    if [ "${sources[$i]}" = "$original" ]; then
      sources[$i]=$patched
      found=1
    fi
  done
  [ $found = 1 ] || fail "$original is not in the RTL list"
  echo "reset-xcheck: $original replaced by $patched"
done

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
  grep -q 'VERBOSE = 0 ;' "$out/$macro.v" || fail "could not quieten the model of $macro"
done

# Give every file without its own timescale the bench's
echo '`timescale 1ns/1ps' > "$out/timescale.sv"

# Compile
echo "reset-xcheck: compiling ${#sources[@]} RTL files with the kit's cell and SRAM models"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s xcheck_tb -o "$out/xcheck.vvp" \
  "$out/timescale.sv" "${sources[@]}" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v "$bench" > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes' "$out/compile.log" | grep -i 'error' | head -40
if [ $status != 0 ] || [ ! -s "$out/xcheck.vvp" ]; then
  fail "Icarus did not compile the RTL (exit $status), see $out/compile.log"
fi

# Simulate
echo "reset-xcheck: simulating $cycles core cycles after the reset release${skip_reset:+, without $skip_reset reset}"
plusargs=(+cycles=$cycles +seed=$seed)
[ -n "$skip_reset" ] && plusargs+=(+skip_reset=$skip_reset)
timeout 600 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$out/simulation.log"
status=$?
[ $status = 0 ] || fail "simulation ended with status $status"
grep -q '^XCHECK END' "$out/simulation.log" || fail "simulation did not reach its end marker"
grep -q '^XCHECK PASS' "$out/simulation.log" || fail "unknown outputs after reset, see $out/simulation.log"
echo "reset-xcheck: PASS"
