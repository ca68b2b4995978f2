#!/bin/bash
# Register port handshake simulation at the ports of wdb: builds the bench
# that signoff/wdb.toml names as its extra bench, on the RTL that design.json
# lists, and runs it once for each of its plusargs entries. Patches given as
# arguments are applied to a copy of the sources first.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CFG_HANDSHAKE_WORK:-build/sim/cfg_handshake}
cd "$root"

fail() {
  echo "cfg_handshake: FAIL, $*"
  exit 1
}

for tool in verilator make g++ python3 patch timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# The bench, its runs, the RTL and the clk_ck period, from the configuration
settings=$(python3 - <<'EOF'
import json, tomllib
with open("signoff/wdb.toml", "rb") as handle:
    config = tomllib.load(handle)
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == "wdb_cfg_handshake_tb"]
if len(benches) != 1:
    raise SystemExit("signoff/wdb.toml has %d extra benches named wdb_cfg_handshake_tb" % len(benches))
with open("design.json") as handle:
    design = json.load(handle)
print("files=" + " ".join(design["files"] + benches[0]["files"]))
print("period=%s" % design["clocks"][0]["period_ns"])
for plusargs in benches[0]["plusargs"]:
    print("run=" + plusargs)
EOF
) || fail "cannot read the extra bench from signoff/wdb.toml and design.json"
files=$(sed -n 's/^files=//p' <<< "$settings")
period=$(sed -n 's/^period=//p' <<< "$settings")
mapfile -t runs < <(sed -n 's/^run=//p' <<< "$settings")
[ ${#runs[@]} -gt 0 ] || fail "the extra bench has no runs"

# Copy the sources, and apply the patches given
rm -rf "$work"
mkdir -p "$work/source"
for file in $files rtl/models/*.v; do
  [ -f "$file" ] || fail "$file is missing"
  mkdir -p "$work/source/$(dirname "$file")"
  cp "$file" "$work/source/$file"
done
for patch_file in "$@"; do
  [ -f "$patch_file" ] || fail "$patch_file is missing"
  echo "cfg_handshake: applying $patch_file"
  patch -s -p1 -d "$work/source" < "$patch_file" || fail "$patch_file does not apply"
done

# Model the kit cells that the RTL instantiates; the macros have their own models
cells=$(cd "$work/source" && grep -ohE '\b\w+_ASAP7_75t_(R|L|SL)\b' $files | sort -u)
python3 scripts/kit_cells.py "$work/kit_cells.v" $cells > "$work/kit_cells.log" 2>&1 \
  || fail "cannot model the kit cells: $(tail -1 "$work/kit_cells.log")"
sources="$(for file in $files; do echo "$work/source/$file"; done) $work/source/rtl/models/*.v $work/kit_cells.v"

# Compile
echo "cfg_handshake: compiling with $(verilator --version)"
start=$(date +%s)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module wdb_cfg_handshake_tb \
  --Mdir "$work/obj_dir" -o cfg_handshake $sources > "$work/compile.log" 2>&1 \
  || { grep -i error "$work/compile.log" | head -20; fail "Verilator cannot build the bench"; }
echo "cfg_handshake: compiled in $(( $(date +%s) - start )) s"

# Run each entry, with the clk_ck period last as the sign-off bench check adds it
failed=0
for plusargs in "${runs[@]}"; do
  name=$(tr -d '+' <<< "$plusargs" | tr ' ' ',')
  log="$work/$name.log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj_dir/cfg_handshake" $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  grep "^BENCH FAIL" "$log" | head -n 10
  if [ "$status" -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    echo "cfg_handshake: $name passed in $(( $(date +%s) - start )) s, $(grep "acknowledges rose" "$log" | sed 's/^.*handshake: //')"
  else
    echo "cfg_handshake: $name failed in $(( $(date +%s) - start )) s, exit status $status (see $log)"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs broke the register port's handshake or read data"
echo "cfg_handshake: PASS, ${#runs[@]} runs kept the four-phase handshake and returned every register as the interface states"
