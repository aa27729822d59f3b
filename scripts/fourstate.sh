#!/usr/bin/env bash
# ==============================================================================
# fourstate.sh : four-state Icarus run of the block from reset
# ==============================================================================

set -euo pipefail

ROOT=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
OUT=${FOURSTATE_OUT:-$ROOT/build/fourstate}
TIME_LIMIT=${FOURSTATE_TIME_LIMIT:-120}

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# The check is kept for Icarus 13, whose messages the compile step filters.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1 || true)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '${version:-none}'"

cd "$ROOT"

# FOURSTATE_RTL replaces the block's file list, to run the bench on a changed
# copy of the RTL.
if [ -n "${FOURSTATE_RTL:-}" ]; then
  read -r -a rtl <<< "$FOURSTATE_RTL"
else
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                       designs/lcor_top.json)
fi

bench=(tb/macros/fakeram7_128x64.sv tb/models/ICGx4_ASAP7_75t_L.sv tb/lcor_fourstate_tb.sv)

[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in designs/lcor_top.json"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------
# Concurrent assertions are left out, because Icarus does not support them.
# Its note that a constant select makes an always_comb block sensitive to the
# whole array is accepted, since the extra sensitivity does not change the
# results. Any other "sorry" means that a construct was not handled.
iverilog -g2012 -gno-assertions -s lcor_fourstate_tb -o "$OUT/fourstate.vvp" \
  "${rtl[@]}" "${bench[@]}" > "$OUT/compile.log" 2>&1 \
  || { head -n 20 "$OUT/compile.log"; fail "iverilog error, see $OUT/compile.log"; }

unsupported=$(grep -i 'sorry' "$OUT/compile.log" \
                | grep -v 'constant selects in always_\* processes are not fully supported' | sort -u || true)
if [ -n "$unsupported" ]; then
  echo "$unsupported"
  fail "construct not supported by iverilog"
fi

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
status=0
timeout "$TIME_LIMIT" vvp -n "$OUT/fourstate.vvp" > "$OUT/run.log" 2>&1 || status=$?

[ "$status" -ne 124 ] || fail "vvp passed the time limit of $TIME_LIMIT s"
[ "$status" -eq 0 ]   || fail "vvp exited with status $status, see $OUT/run.log"

last=$(grep -v -e '^VCD info' -e '\$finish called' "$OUT/run.log" | tail -n 1 || true)
case "$last" in
  "FOURSTATE PASS")   echo "$last" ;;
  "FOURSTATE FAIL "*) echo "$last"; exit 1 ;;
  *)                  fail "no final line from the bench, see $OUT/run.log" ;;
esac
