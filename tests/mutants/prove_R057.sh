#!/usr/bin/env bash
# Proof that a reset mutant of the retire scanner changes no output of the top
#
# Usage: tests/mutants/prove_R057.sh [-m ID] [-f FIND -r REPLACE] [-k DEPTH] [WORKDIR]
#
# The mutant is R057 from tests/mutants/hand_mutants.txt unless -m names
# another entry or -f and -r give the change. The miter is prove_R057.sv, the
# top with the original scanner and a mutated copy beside it, proved with
# k-induction from a start of zeros. Cut points: the macros and kit cells, and
# every register outside the core clock domain or behind a clock gate, which
# only widens the inputs the scanner can see.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mutant=R057
find_text=""
replace_text=""
depth=10

while getopts "m:f:r:k:" option; do
  case $option in
    m) mutant=$OPTARG ;;
    f) find_text=$OPTARG ; mutant=custom ;;
    r) replace_text=$OPTARG ;;
    k) depth=$OPTARG ;;
    *) echo "prove_R057: FAIL bad option" ; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
work=${1:-$root/build/mutants/prove_$mutant}

fail() {
  echo "prove_R057: FAIL $mutant $*"
  exit 1
}

for tool in yosys sby yices-smt2 python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$work"
mkdir -p "$work"

# Mutated copy of the scanner, renamed
python3 - "$root" "$work" "$mutant" "$find_text" "$replace_text" <<'EOF' || fail "mutant not applied"
import re
import sys

root, work, mutant, find, replace = sys.argv[1:6]
if mutant != "custom":
    entries = {}
    current = None
    with open(f"{root}/tests/mutants/hand_mutants.txt") as listing:
        for line in listing:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            change = re.fullmatch(r"([-+])(?: (.*))?", text)
            if change and current:
                entries[current][change.group(1)] = (change.group(2) or "").strip()
            elif not change:
                fields = text.split()
                current = fields[0]
                entries[current] = {"file": fields[1]}
    if mutant not in entries or entries[mutant]["file"] != "dbe_retire_scanner.sv":
        sys.exit(f"no scanner mutant {mutant} in the list")
    find, replace = entries[mutant]["-"], entries[mutant]["+"]
with open(f"{root}/rtl/dbe_retire_scanner.sv") as source:
    text = source.read()
if not find or text.count(find) != 1:
    sys.exit(f"'{find}' found {text.count(find)} times, not once")
text = text.replace(find, replace)
text, renamed = re.subn(r"^module dbe_retire_scanner$", "module dbe_retire_scanner_mutant", text, flags=re.M)
if renamed != 1:
    sys.exit("module line not found")
with open(f"{work}/dbe_retire_scanner_mutant.sv", "w") as target:
    target.write(text)
print(f"mutant {mutant}: '{find}' -> '{replace}'")
EOF

# Kit cells, cut like the macros
cat > "$work/kit_cells.v" <<'EOF'
(* blackbox *)
module INVx1_ASAP7_75t_R (input A, output Y);
endmodule
(* blackbox *)
module AO22x2_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
EOF

rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root")

cat > "$work/miter.ys" <<EOF
read_verilog -lib $root/macros/fakeram_256x64.v $root/macros/fakeregfile_128x64.v $work/kit_cells.v
read_slang $rtl $work/dbe_retire_scanner_mutant.sv $here/prove_R057.sv --top prove_R057
hierarchy -top prove_R057
proc
opt_expr
opt_clean

# The copy reads the original's register files
delete c:copy.u_local.u_macro c:copy.u_remote.u_macro c:copy.u_pointer.u_macro
connect -set copy.local_rd dut.u_scanner.local_rd
connect -set copy.remote_rd dut.u_scanner.remote_rd
connect -set copy.pointer_rd dut.u_scanner.pointer_rd

# Every clock is one formal step, so registers off the core clock are cut.
# The core clock leaves its select cell as the net of the copy's clock pin.
select -assert-count 1 c:dut.u_core_clock_mux.u_mux %co1:+[Y] w:copy.clk %i
delete c:dut.u_core_clock_mux.u_mux
connect -set copy.clk core_clk
opt_clean
select -set core w:core_clk %co1:+[CLK]
select -set stateful t:\$dff t:\$dffe %u t:\$sdff %u t:\$adff %u t:\$aldff %u t:\$dlatch %u t:\$memwr_v2 %u
tee -o $work/cut.txt select -list @stateful @core %d
cutpoint @stateful @core %d
select -assert-none t:\$dff t:\$dffe %u t:\$sdff %u t:\$adff %u t:\$aldff %u t:\$dlatch %u t:\$memwr_v2 %u @core %d
select -assert-none t:\$memrd_v2 r:CLK_ENABLE!=0 %i @core %d
cutpoint -blackbox

# Start of zeros
memory_map
opt_clean
setundef -zero -init
write_rtlil $work/miter.il
EOF

cat > "$work/prove.sby" <<EOF
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top prove_R057

[files]
$work/miter.il
EOF

start=$(date +%s)
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || fail "miter not built, see $work/miter.log"
sby -f "$work/prove.sby" -d "$work/sby" > "$work/sby.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
status=$(cat "$work/sby/status" 2>/dev/null || echo "no status")

case $status in
  PASS*)
    echo "prove_R057: PASS $mutant changes no scanner output in the top: k-induction with k=$depth, ${seconds} s"
    ;;
  *)
    grep -m 3 -E "Assert failed|failed assertion|step [0-9]+|ERROR" "$work/sby.log" || true
    fail "status '$status' with k=$depth after ${seconds} s, see $work/sby.log"
    ;;
esac
