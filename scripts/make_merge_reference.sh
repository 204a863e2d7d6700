#!/usr/bin/env bash
# Release 1.0 merge unit for the equivalence proof
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

release=2be525f
out=${1:-tests/formal/reference/jxl_bsd_merge_r1.sv}

# Copy the module of the release under its own name, with its register file
# taken from the renamed release copy, so that both merge units can sit in
# one proof
echo "make_merge_reference: writing $out from $release"
{
  echo "// Module jxl_bsd_merge of commit $release, renamed jxl_bsd_merge_r1."
  echo "// Made by scripts/make_merge_reference.sh, which takes"
  echo "// 'git show $release:rtl/jxl_bsd_merge.sv', renames the module and"
  echo "// instantiates jxl_bsd_cost_regfile_r1 in place of jxl_bsd_cost_regfile."
  echo
  git show "$release:rtl/jxl_bsd_merge.sv" \
    | sed -E -e 's/^module jxl_bsd_merge$/module jxl_bsd_merge_r1/' \
             -e 's/^  jxl_bsd_cost_regfile u_regfile \(/  jxl_bsd_cost_regfile_r1 u_regfile (/'
} > "$out.new"

# Check that each rename took exactly once
if [[ $(grep -c '^module jxl_bsd_merge_r1$' "$out.new") != 1 ]]; then
  rm -f "$out.new"
  echo "make_merge_reference: the module header of $release was not found" >&2
  exit 1
fi
if [[ $(grep -c '^  jxl_bsd_cost_regfile_r1 u_regfile ($' "$out.new") != 1 ]]; then
  rm -f "$out.new"
  echo "make_merge_reference: the register file instance of $release was not found" >&2
  exit 1
fi
mv "$out.new" "$out"
