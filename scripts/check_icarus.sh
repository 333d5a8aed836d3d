#!/bin/bash
# A driver of drb_chip in Icarus with the kit's models, on the RTL or on NETLIST. The driver
# prints CHECK PASS or CHECK FAIL. By default it is the reset check: no output holds x or z
# after reset. CHECK_NAME, CHECK_DRIVER (its module has the file's name), CHECK_LABEL and
# CHECK_PLUSARGS choose another, and CHECK_SDF gives the netlist its delays.
set -u -o pipefail

name=${CHECK_NAME:-reset x check}
driver=${CHECK_DRIVER:-tests/cases/drb_reset_x_driver.sv}
check=${CHECK_LABEL:-reset_x}

fail() {
  echo "FAIL  $name: $*"
  exit 1
}

cd "$(dirname "$0")/.." || fail "no project root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v jq > /dev/null || fail "jq not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}" "$driver"; do
  [ -f "$file" ] || fail "missing $file"
done

work=${CHECK_DIR:-build/checks}/$check
mkdir -p "$work" || fail "cannot make $work"

# design files
defines=()
if [ $# -eq 0 ]; then
  label=rtl

  # RESET_X_RTL: another file list, one path a line, for a trial
  if [ -n "${RESET_X_RTL:-}" ]; then
    mapfile -t design < "$RESET_X_RTL" || fail "cannot read $RESET_X_RTL"
  else
    mapfile -t design < <(jq -er '.files[]' design.json) || fail "no file list in design.json"
  fi
  [ ${#design[@]} -gt 0 ] || fail "empty file list"

  # The pads' pin is an inout, which Icarus cannot join to an 'output logic' variable of
  # the top. We compile a copy of the top whose output ports are nets; nothing else changes.
  top_index=-1
  for i in "${!design[@]}"; do
    [ -f "${design[$i]}" ] || fail "missing ${design[$i]}"
    [ "$(basename "${design[$i]}")" = drb_chip.sv ] && top_index=$i
  done
  [ $top_index -ge 0 ] || fail "no drb_chip.sv in the file list"
  top_copy=$work/drb_chip_nets.sv
  sed -E 's/^(\s*)output(\s+)logic\b/\1output\2wire logic/' "${design[$top_index]}" > "$top_copy" \
    || fail "cannot copy the top"
  outputs_before=$(grep -cE '^\s*output\b' "${design[$top_index]}")
  outputs_after=$(grep -cE '^\s*output\s+wire\b' "$top_copy")
  [ "$outputs_before" -gt 0 ] && [ "$outputs_before" = "$outputs_after" ] \
    || fail "top copy: $outputs_after of $outputs_before output ports became nets"
  design[$top_index]=$top_copy
else
  label=netlist
  defines=(-DDRB_NETLIST)
  [ $# -eq 1 ] || fail "usage: $0 [NETLIST]"
  [ -f "$1" ] || fail "missing netlist $1"
  grep -q '^module drb_chip\b' "$1" || fail "$1 has no module drb_chip"
  design=("$1" tests/cases/bondpad_70x70_stub.v)
  [ -f "${design[1]}" ] || fail "missing ${design[1]}"
fi

# CHECK_SDF: delays for the netlist, which the driver annotates from +sdf=
timing=()
plusargs=${CHECK_PLUSARGS:-}
if [ -n "${CHECK_SDF:-}" ]; then
  [ "$label" = netlist ] || fail "CHECK_SDF is for a netlist"
  [ -f "$CHECK_SDF" ] || fail "missing $CHECK_SDF"
  timing=(-gspecify -Tmax)
  plusargs="$plusargs +sdf=$CHECK_SDF"
fi

# simulate
image=$work/$label.vvp
log=$work/$label.log
rm -f "$image" "$log"
iverilog -g2012 -gsupported-assertions "${timing[@]}" -I tests/cases "${defines[@]}" -s "$(basename "$driver" .sv)" -o "$image" \
  "${design[@]}" "${models[@]}" "$driver" > "$work/$label.compile.log" 2>&1
status=$?
grep -vE 'sorry: (constant selects in always_\* processes|ifnone with an edge-sensitive path)' \
  "$work/$label.compile.log" | grep -E 'error|sorry' | head -20
[ $status -eq 0 ] && [ -f "$image" ] || fail "Icarus did not compile the $label (log $work/$label.compile.log)"

# shellcheck disable=SC2086
timeout "${RESET_X_TIMEOUT:-3600}" vvp -n "$image" $plusargs > "$log" 2>&1
status=$?
grep -E '^(UNKNOWN|CHECK|reset low|output changes|macro|MBIST)' "$log"
[ $status -eq 0 ] || fail "vvp ended with status $status on the $label (log $log)"

# verdict
passes=$(grep -c '^CHECK PASS' "$log")
fails=$(grep -cE '^CHECK FAIL|^UNKNOWN' "$log")
errors=$(grep -ciE 'error|assert|fatal' "$log")
[ "$errors" -eq 0 ] || fail "$errors error or assertion lines in $log"
[ "$passes" -eq 1 ] && [ "$fails" -eq 0 ] || fail "the $label fails (log $log)"
echo "PASS  $name on the $label"
