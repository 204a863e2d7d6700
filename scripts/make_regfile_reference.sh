#!/usr/bin/env bash
# Release 1.0 cost register file for the equivalence proof
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

release=2be525f
out=${1:-tests/formal/reference/jxl_bsd_cost_regfile_r1.sv}

# Copy the module of the release under its own name, so that it can sit
# next to the working module in one proof
echo "make_regfile_reference: writing $out from $release"
{
  echo "// Module jxl_bsd_cost_regfile of commit $release, renamed jxl_bsd_cost_regfile_r1."
  echo "// Made by scripts/make_regfile_reference.sh, which takes"
  echo "// 'git show $release:rtl/jxl_bsd_cost_regfile.sv' and renames the module."
  echo
  git show "$release:rtl/jxl_bsd_cost_regfile.sv" \
    | sed -E 's/^module jxl_bsd_cost_regfile \(/module jxl_bsd_cost_regfile_r1 (/'
} > "$out.new"

# Check that the rename took exactly once
if [[ $(grep -c '^module jxl_bsd_cost_regfile_r1 (' "$out.new") != 1 ]]; then
  rm -f "$out.new"
  echo "make_regfile_reference: the module header of $release was not found" >&2
  exit 1
fi
mv "$out.new" "$out"
