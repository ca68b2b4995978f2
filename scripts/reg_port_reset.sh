#!/bin/bash
# Register port reset simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${REG_PORT_RESET_WORK:-build/sim/reg_port_reset}
simulator=${REG_PORT_RESET_SIMULATOR:-verilator}
cd "$root"

fail() {
  echo "reg_port_reset: FAIL, $*"
  exit 1
}

# Check the tools and the sources
case $simulator in
  icarus) tools="iverilog vvp" ;;
  verilator) tools="verilator make g++" ;;
  *) fail "unknown simulator $simulator, use icarus or verilator" ;;
esac
for tool in $tools patch timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
if [ "$simulator" = icarus ]; then
  version=$(iverilog -V 2>&1 | head -n 1)
else
  version=$(verilator --version)
fi
files="tb/wdb_reg_port_tb.sv rtl/wdb_sync.sv rtl/wdb_reg_port.sv"

# Copy the sources, and apply the patches given
rm -rf "$work"
mkdir -p "$work/source"
for file in $files; do
  [ -f "$file" ] || fail "$file is missing"
  mkdir -p "$work/source/$(dirname "$file")"
  cp "$file" "$work/source/$file"
done
for patch_file in "$@"; do
  [ -f "$patch_file" ] || fail "$patch_file is missing"
  echo "reg_port_reset: applying $patch_file"
  patch -s -p1 -d "$work/source" < "$patch_file" || fail "$patch_file does not apply"
done

# Include the late-sample trials where the RTL samples completion at clk_cfg edges
defines=""
if grep -q "core_ready_sampled" "$work/source/rtl/wdb_reg_port.sv"; then
  defines="READY_SAMPLED"
fi
sources=$(for file in $files; do echo "$work/source/$file"; done)

# Compile
echo "reg_port_reset: compiling with $version"
start=$(date +%s)
if [ "$simulator" = icarus ]; then
  iverilog -g2012 ${defines:+-D$defines} -o "$work/reg_port_reset.vvp" -s wdb_reg_port_tb $sources \
    > "$work/compile.log" 2>&1 || { grep -i error "$work/compile.log" | head -20; fail "Icarus cannot compile the testbench"; }
  command=(vvp -n "$work/reg_port_reset.vvp")
else
  verilator --binary --timing -j 4 --timescale 1ns/1fs -Wno-fatal ${defines:+-D$defines} --top-module wdb_reg_port_tb \
    --Mdir "$work/obj_dir" -o reg_port_reset $sources > "$work/compile.log" 2>&1 \
    || { grep -i error "$work/compile.log" | head -20; fail "Verilator cannot build the testbench"; }
  command=("$work/obj_dir/reg_port_reset")
fi
echo "reg_port_reset: compiled in $(( $(date +%s) - start )) s"

# Simulate, showing the progress lines as they come
start=$(date +%s)
timeout 1200 "${command[@]}" 2>&1 | tee "$work/simulation.log" | grep --line-buffered "^reg_port_reset:"
status=${PIPESTATUS[0]}
echo "reg_port_reset: simulated in $(( $(date +%s) - start )) s, exit status $status"
grep -q "^reg_port_reset: RESULT PASS" "$work/simulation.log" && [ "$status" -eq 0 ] \
  || fail "the register port broke the handshake or the register file across a reset, or the simulation did not finish (see $work/simulation.log)"
echo "reg_port_reset: PASS, every access under a falling rst_n was acknowledged once or served after the release"
