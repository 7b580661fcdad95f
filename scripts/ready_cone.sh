#!/usr/bin/env bash
# Usage: scripts/ready_cone.sh [--rtl DIR] [--fault PATCH] [--build DIR]
set -u
cd "$(dirname "$0")/.."

rtl=rtl
fault=
build=build/ready_cone
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--fault PATCH] [--build DIR]"; exit 2 ;;
  esac
done
rm -rf "$build"
mkdir -p "$build"

fail() {
  echo "READY CONE FAIL: $1"
  exit 1
}

command -v yosys > /dev/null || fail "no yosys"
[ -f "$rtl/pse_pkg.sv" ] || fail "no RTL in $rtl"
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "no patch $fault"
  mkdir -p "$build/copy"
  cp -r "$rtl" "$build/copy/rtl"
  patch -s -p1 -d "$build/copy" < "$fault" || fail "patch $fault does not apply"
  rtl=$build/copy/rtl
fi

# CELL VIEWS
# The macros and the clock gate stay black boxes, with their pin directions
# from the kit's Liberty files.
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
gate_lib=$lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
macros="fakeram7_256x256 fakeram7_2048x39 fakeram7_64x256"
for file in $gate_lib $(for macro in $macros; do echo "$lib/$macro.lib"; done); do
  [ -f "$file" ] || fail "no Liberty file $file"
done
sources="$rtl/pse_pkg.sv $(ls "$rtl"/*.sv | grep -v '/pse_pkg.sv$' | sort | tr '\n' ' ')"

# CONE
# The design is mapped to single-bit gates and its wires are split into bits,
# so the combinational cone of punt_ready is exact to the bit and stops at
# every flop.
macro_types="t:fakeram7_256x256 t:fakeram7_2048x39 t:fakeram7_64x256 %u %u"
cat > "$build/ready_cone.ys" <<EOF
read_liberty -lib $gate_lib
$(for macro in $macros; do echo "read_liberty -lib $lib/$macro.lib"; done)
read_slang $sources
hierarchy -check -top brownbul_pse
proc
flatten
memory
opt -fast
techmap
opt -fast
splitnets -ports
opt_clean

log DESIGN
select -assert-count 2 t:fakeram7_64x256
select -assert-count 14 $macro_types
select -assert-min 1 t:ICGx1_ASAP7_75t_L
select -assert-count 1 w:punt_ready

select -set cone w:punt_ready %coe*
select -set flops @cone %x:+[D,E,R,S] t:\$_*FF*_ %i
select -set touched @cone %x t:ICGx1_ASAP7_75t_L $macro_types %u %i
log FLOPS
select -count @flops
$(for pin in ENA SE CLK; do echo "log PIN $pin"; echo "select -list @cone %x:+[$pin] t:ICGx1_ASAP7_75t_L %i"; done)
$(for pin in clk ce_in we_in addr_in wd_in; do echo "log PIN $pin"; echo "select -list @cone %x:+[$pin] $macro_types %i"; done)
log PIN any
select -list @touched
log PIN output
select -list @cone o:* %i
log END

select -assert-min 1 @flops
select -assert-none @touched
select -assert-none @cone o:* %i
log CONE CLEAN
EOF

timeout 600 nice -n 10 yosys -q -l "$build/yosys.log" "$build/ready_cone.ys" > "$build/stdout.log" 2>&1
status=$?

# RESULT
grep -q '^DESIGN' "$build/yosys.log" || fail "synthesis did not finish (yosys exit $status), see $build/yosys.log"
flops=$(sed -n '/^FLOPS/{n;p}' "$build/yosys.log" | grep -o '^[0-9]*')
awk '/^PIN / { pin = $2; next } /^END/ { pin = "" }
  pin == "any" && /\// && !($1 in seen) { print "reached " $1 " on another pin" }
  pin != "" && pin != "any" && /\// { seen[$1] = 1; print "reached " $1 " pin " pin }' "$build/yosys.log" > "$build/reached.txt"
cat "$build/reached.txt"
if [ $status -eq 0 ] && grep -q '^CONE CLEAN' "$build/yosys.log"; then
  echo "READY CONE PASS: punt_ready reaches $flops flop inputs and no macro pin, clock gate pin or output port"
  exit 0
fi
[ -s "$build/reached.txt" ] && fail "punt_ready reaches $(wc -l < "$build/reached.txt") macro, clock gate or output pins"
fail "$(grep -m 1 'ERROR' "$build/yosys.log"), see $build/yosys.log"
