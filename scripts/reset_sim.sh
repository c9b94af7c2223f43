#!/usr/bin/env bash
# Four-state reset simulation of icb in Icarus Verilog
set -uo pipefail

usage() {
  echo "usage: scripts/reset_sim.sh [--out DIR] [--replace FILE]..." >&2
  echo "  --replace FILE  compile FILE in place of the RTL file of the same name" >&2
  exit 2
}

cd "$(dirname "$0")/.."

out=build/reset
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --replace) [ $# -ge 2 ] || usage; replacements+=("$2"); shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "reset-sim: FAIL: $*"
  exit 1
}

# Tools and the kit's cell model for the clock gates
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cell_model=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || fail "cell model $cell_model not found"

# Sources, the package first
rtl=(rtl/icb_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/icb_pkg.sv ] || rtl+=("$file")
done

for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "replacement $replacement not found"
  target=rtl/$(basename "$replacement")
  found=0
  for index in "${!rtl[@]}"; do
    if [ "${rtl[$index]}" = "$target" ]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no file in rtl/"
  echo "reset-sim: $replacement compiled in place of $target"
done

macros=(sim/macros/*.v)
[ -f "${macros[0]}" ] || fail "no SRAM models in sim/macros"

# Compile
mkdir -p "$out"
image=$out/icb_reset_tb.vvp
rm -f "$image"
iverilog -g2012 -s icb_reset_tb -o "$image" sim/reset/icb_reset_tb.sv "${rtl[@]}" "${macros[@]}" \
  "$cell_model" >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$image" ]; then
  cat "$out/compile.log"
  fail "iverilog exited with $status"
fi

# Icarus gives three kinds of notice on these sources, and all are accepted.
# A constant part-select in an always_comb makes the block wake on the whole
# vector, which only costs time. The cell model's ifnone edge paths sit in
# specify blocks, which are not simulated. A for loop in an always_comb whose
# step is not a plain addition, or whose bound is a loop variable (the write
# combiner's tree of pairs, which halves its width at each level), is outside
# what Icarus itself would synthesize; its bounds are elaboration constants,
# so it is simulated exactly, and Yosys synthesizes the block. The loop
# notice is accepted from the sources in rtl/ and from the copies that
# --replace compiles in their place (revision B's). Any other message fails
# the run.
sensitivity='sorry: constant selects in always_\* processes are not fully supported'
specify="^$cell_model:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported\.$"
loops='^\([a-z0-9_./-]*/\)\{0,1\}rtl/[a-z0-9_]*\.sv:[0-9]*: warning: A for statement \(step must be a simple binary +/-\|must compare against a constant value\) to be synthesized in an always_comb process\.$'
unexpected=$(grep -v -e "$sensitivity" -e "$specify" -e "$loops" "$out/compile.log")
if [ -n "$unexpected" ]; then
  echo "$unexpected"
  fail "unexpected compiler messages in $out/compile.log"
fi
echo "reset-sim: compiled, with $(grep -c -e "$sensitivity" "$out/compile.log") sensitivity," \
  "$(grep -c -e "$specify" "$out/compile.log") specify and $(grep -c -e "$loops" "$out/compile.log") loop notices"

# Run with the ready inputs held low, then high
failed=0
for ready in 0 1; do
  log=$out/ready$ready.log
  timeout 300 vvp -n "$image" +ready=$ready >"$log" 2>&1
  status=$?
  grep -e '^UNKNOWN' -e '^UNDEFINED' -e '^RESET SIM' -e '^FATAL' -e 'error' "$log"
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$last" = "RESET SIM PASS" ] && ! grep -q '^UNKNOWN' "$log"; then
    echo "reset-sim: ready $ready passed"
  else
    echo "reset-sim: ready $ready failed (vvp exit $status, log $log)"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed of 2 runs failed"
echo "reset-sim: PASS"
