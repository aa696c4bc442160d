#!/usr/bin/env bash
# eqcheck of the synthesized netlist against the RTL of the freeze commit
# Usage: tools/eqcheck/freeze.sh WORK_DIR COMMIT NETLIST STAGES
# With eqcheck-synth, which holds the same netlist to the current RTL, this shows the
# current RTL equal to the frozen RTL. eqcheck can't take a gatesyn reference as the
# candidate (it refuses parameters on instances), so the netlist stands between them.
set -euo pipefail

work=$1
commit=$2
netlist=$3
stages=$4
mkdir -p "$work"
rm -rf "$work/frozen"
mkdir -p "$work/frozen"

git archive "$commit" design.json rtl | tar -x -C "$work/frozen"
frozen_files=$(cd "$work/frozen" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
libraries=$(printf -- "--lib %s " $SLOW_LIBERTY)
(cd "$work/frozen" && gatesyn ref --top minium_dbe $libraries -o reference.v $frozen_files) \
  > "$work/frozen.log" 2>&1

tools/eqcheck/run.sh "$work/check" "$work/frozen/reference.v" "$netlist" "$stages"
