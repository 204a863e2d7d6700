#!/usr/bin/env bash
# Equivalence proofs of rebuilt modules and surviving mutants
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take --bad to prove mutants that do change an output, so every proof must fail
bad=0
if [[ "${1:-}" == "--bad" ]]; then
  bad=1
elif [[ $# -gt 0 ]]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi

for tool in yosys yosys-abc python3; do
  command -v "$tool" > /dev/null || { echo "prove_mutants: $tool not found" >&2; exit 2; }
done

limit_seconds=${PROVE_SECONDS:-1800}
work=$(mktemp -d "${TMPDIR:-/tmp}/prove_mutants.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

# Copy a module with one line replaced and its assertions removed.
# The mutants are judged without assertions, as the sign-off draws them.
mutate() {
  local source=$1 module=$2 from=$3 to=$4 out=$5
  if [[ $(grep -cF -- "$from" "$source") != 1 ]]; then
    echo "prove_mutants: the line '$from' is not found exactly once in $source" >&2
    return 1
  fi
  FROM="$from" TO="$to" MODULE="$module" python3 - "$source" "$out" <<'PY'
import os, re, sys
text = open(sys.argv[1]).read()
text = text.replace(os.environ["FROM"], os.environ["TO"])
text = re.sub(r"\bmodule\s+%s\b" % os.environ["MODULE"], "module %s_mutant" % os.environ["MODULE"], text)
text = re.sub(r"^\s*assert property\b.*?;\s*$", "", text, flags=re.M | re.S)
open(sys.argv[2], "w").write(text)
PY
}

# Copy a module with its assertions removed, under its own name
unassert() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*assert property\b.*?;\s*$", "", text, flags=re.M | re.S)
open(sys.argv[2], "w").write(text)
PY
}

# Build the harness into an AIGER model, then prove it with signal
# correspondence and PDR. Registers start at zero, as in the sign-off's own
# proofs. clk2fflogic models both clock edges and the clock-gate latches.
# Signal correspondence gets 10,000 conflicts a node instead of 100. With
# 100 it gives up on the read ports in the merge-unit proof, which drops
# every register behind them, and PDR does not finish in the limit.
prove() {
  local name=$1 top=$2 clocking=$3
  shift 3
  local dir="$work/$name"
  mkdir -p "$dir"
  local lowering="async2sync; chformal -assume -early; formalff -clk2ff"
  if [[ "$clocking" == two_edges ]]; then
    lowering="clk2fflogic; setundef -zero -init; chformal -assume -early"
  fi
  echo "prove_mutants: $name: building the model"
  if ! yosys -q -l "$dir/yosys.log" -p "
      plugin -i slang
      read_slang $*
      prep -top $top
      memory_map
      opt_clean
      setundef -zero -init
      $lowering
      chformal -live -fair -cover -remove
      flatten
      setundef -undriven -anyseq
      opt -full
      techmap
      opt -fast
      simplemap
      dffunmap
      aigmap
      opt_clean
      stat
      write_aiger -I -B -zinit $dir/model.aig" > /dev/null 2>&1; then
    echo "prove_mutants: $name: UNDECIDED (the model did not build)"
    grep -E "ERROR|error:" "$dir/yosys.log" | head -5 || true
    failed=1
    return
  fi
  echo "prove_mutants: $name: $(grep -oE '[0-9]+ +\$_FF_' "$dir/yosys.log" | tail -1 | grep -oE '^[0-9]+') state bits"

  echo "prove_mutants: $name: proving (limit ${limit_seconds} s)"
  timeout $((limit_seconds + 60)) yosys-abc -c "read_aiger $dir/model.aig; fold; strash; &get; &scorr -C 10000; &put; print_stats; write_aiger $dir/reduced.aig; pdr -T $limit_seconds" \
    > "$dir/abc.log" 2>&1 || true

  # Check a model left with no register as a combinational miter, because
  # PDR leaves it undecided even when every output is constant zero.
  if grep -qE "lat = +0 " "$dir/abc.log"; then
    yosys-abc -c "read_aiger $dir/reduced.aig; iprove" > "$dir/cec.log" 2>&1 || true
  fi
  if grep -q "Property proved" "$dir/abc.log"; then
    echo "prove_mutants: $name: PROVED ($(grep -o 'Property proved.*' "$dir/abc.log"))"
  elif [[ -f "$dir/cec.log" ]] && grep -q "^UNSATISFIABLE" "$dir/cec.log"; then
    echo "prove_mutants: $name: PROVED (no register left after signal correspondence, outputs $(grep -o '^UNSATISFIABLE.*' "$dir/cec.log"))"
  elif grep -qE "was asserted in frame|Output [0-9]+ .*asserted" "$dir/abc.log"; then
    echo "prove_mutants: $name: DIFFERS ($(grep -oE 'Output [0-9]+ .*asserted in frame [0-9]+' "$dir/abc.log" | head -1))"
    failed=1
  else
    echo "prove_mutants: $name: UNDECIDED"
    tail -5 "$dir/abc.log"
    failed=1
  fi
}

# Rebuilt field buffer against release 1.0. The step words behind clock gates
# and the decoded read ports must match the released banks at every output
# and instant, for any inputs from reset. Both copies lose their assertions,
# so no hand-over order is assumed. The --bad change never opens the gate of
# bank 0's first word, so a read of it returns the power-up value.
original=".enable(write),"
if (( bad )); then
  mutated=".enable(write && !((bank == 0) && (position == 0))),"
else
  mutated=".enable(write),"
fi
mutate rtl/jxl_bsd_field_buffer.sv jxl_bsd_field_buffer "$original" "$mutated" "$work/field_buffer_rebuilt.sv"
unassert tests/formal/reference/jxl_bsd_field_buffer_r1.sv "$work/field_buffer_r1.sv"
prove field_buffer_rebuilt field_buffer_rebuilt_equiv two_edges \
  tests/formal/icg_model.sv rtl/jxl_bsd_clock_gate.sv "$work/field_buffer_r1.sv" "$work/field_buffer_rebuilt.sv" \
  tests/formal/field_buffer_rebuilt_equiv.sv

# Survivor 18: the clock of entry 59's clock gate inverted. The --bad change
# inverts the enable of the same gate instead.
original=".enable(port0_hit || port1_hit || clk_reset),"
if (( bad )); then
  mutated=".enable(((index == 59) ? 1'b0 : (port0_hit || port1_hit)) || clk_reset),"
else
  mutated=".enable(port0_hit || port1_hit || clk_reset),"
fi
mutate rtl/jxl_bsd_cost_regfile.sv jxl_bsd_cost_regfile "$original" "$mutated" "$work/cost_regfile_step.sv"
if (( bad )); then
  cp "$work/cost_regfile_step.sv" "$work/cost_regfile_mutant.sv"
else
  FROM=".clk(clk)," python3 - "$work/cost_regfile_step.sv" "$work/cost_regfile_mutant.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
if text.count(".clk(clk),") != 1:
    sys.exit("prove_mutants: the clock gate's clock pin is not found exactly once")
open(sys.argv[2], "w").write(text.replace(".clk(clk),", ".clk((index == 59) ? ~clk : clk),"))
PY
fi
prove cost_regfile_gate_clock cost_regfile_equiv two_edges \
  tests/formal/icg_model.sv rtl/jxl_bsd_clock_gate.sv rtl/jxl_bsd_cost_regfile.sv "$work/cost_regfile_mutant.sv" tests/formal/cost_regfile_equiv.sv

# Rebuilt register file against release 1.0, through the merge unit, since
# the file's ports now carry only what the unit reads and writes. Both units
# are copied without their assertions, which would fail on the free inputs.
# The --bad change lets the type of write port 1 through during reset, so
# that an entry not written by port 0 takes that type instead of 0 (type 15
# from the zero state).
rebuilt=rtl/jxl_bsd_cost_regfile.sv
if (( bad )); then
  original="assign type_in[1] = clk_reset ? 4'd0 : write_type[1];"
  mutated="assign type_in[1] = write_type[1];"
  mutate rtl/jxl_bsd_cost_regfile.sv jxl_bsd_cost_regfile "$original" "$mutated" "$work/cost_regfile_rebuilt_step.sv"
  sed 's/\bjxl_bsd_cost_regfile_mutant\b/jxl_bsd_cost_regfile/' "$work/cost_regfile_rebuilt_step.sv" > "$work/cost_regfile_rebuilt.sv"
  rebuilt="$work/cost_regfile_rebuilt.sv"
fi

# Copy a merge unit without its assertions
strip_assertions() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^\s*assert property\b.*?;\s*$", "", text, flags=re.M | re.S)
if count == 0:
    sys.exit("prove_mutants: no assertion found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY
}
strip_assertions rtl/jxl_bsd_merge.sv "$work/merge_rebuilt.sv"
strip_assertions tests/formal/reference/jxl_bsd_merge_r1.sv "$work/merge_release.sv"
prove merge_rebuilt merge_rebuilt_equiv two_edges \
  rtl/jxl_bsd_pkg.sv tests/formal/icg_model.sv rtl/jxl_bsd_clock_gate.sv \
  tests/formal/reference/jxl_bsd_cost_regfile_r1.sv "$work/merge_release.sv" \
  "$rebuilt" "$work/merge_rebuilt.sv" tests/formal/merge_rebuilt_equiv.sv

if (( failed )); then
  echo "prove_mutants: FAIL"
  exit 1
fi
echo "prove_mutants: PASS"
