#!/bin/sh
# Mutant proof on a cone: tools/mutant_cone.sh WORK CONE FILE LINE OLD NEW [WALL_SECONDS]
# CONE is a top of tools/cones/ or one unit of the design, and the cone takes the design files
# that it instantiates. The job is that of mutant_equiv.py, with the cone's ports free.
set -eu
cd "$(dirname "$0")/.."
work=$(realpath -m "$1")
cone=$(realpath "$2")
file=$3
line=$4
old=$5
new=$6
wall=${7:-900}
top=$(basename "$cone" .sv)

rm -rf "$work"
mkdir -p "$work/rtl" "$work/synth"

# Units of the cone, and the mutated copy
golden=$(python3 - "$cone" $(python3 scripts/design_files.py files) <<'PY'
import re
import sys
cone, files = sys.argv[1], sys.argv[2:]
units = {re.sub(r"\.sv$", "", path.split("/")[-1]): path for path in files}
taken = []
reading = [cone]
while reading:
    text = open(reading.pop()).read()
    for unit, path in units.items():
        if path not in taken and re.search(r"^\s*" + unit + r"\b", text, re.MULTILINE):
            taken.append(path)
            reading.append(path)
print(" ".join([path for path in files if path in taken] + [cone]))
PY
)
copies=""
for path in $golden; do
  cp "$path" "$work/rtl/"
  copies="$copies $work/rtl/$(basename "$path")"
done
python3 - "$work/rtl/$(basename "$file")" "$line" "$old" "$new" <<'PY'
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if lines[number - 1].count(old) != 1:
    sys.exit(f"mutant_cone.sh: '{old}' is not on line {number} of {path} exactly once")
lines[number - 1] = lines[number - 1].replace(old, new)
open(path, "w").write("\n".join(lines))
print(f"{path}:{number}: {lines[number - 1].strip()}")
PY

# Synthesis and job as for the whole design, with the cone's top
# A unit of the design may serve as its own cone, at the design's SB_ENTRIES.
if grep -q "parameter int SB_ENTRIES" "$cone"; then
  sed "s/-top buxton_iqe /-top $top /; s|\$out_dir/buxton_iqe.v|\$out_dir/$top.v|" tools/synth.tcl > "$work/synth.tcl"
  sed "s/^TOP = \"buxton_iqe\"/TOP = \"$top\"/" tools/equiv_job.py > "$work/equiv_job.py"
else
  sed "s/read_rtl -top buxton_iqe -parameter SB_ENTRIES=\$sb_entries/read_rtl -top $top/; s|\$out_dir/buxton_iqe.v|\$out_dir/$top.v|" \
    tools/synth.tcl > "$work/synth.tcl"
  sed "s/^TOP = \"buxton_iqe\"/TOP = \"$top\"/; s/\"-G\", f\"SB_ENTRIES={sb_entries}\",//" tools/equiv_job.py > "$work/equiv_job.py"
fi
printf '%s\n' $copies > "$work/synth/files.f"
gatesyn "$work/synth.tcl" "$work/synth" "$work/synth/files.f" 160 4 constraints/func.sdc > "$work/synth/synth.log" 2>&1
python3 "$work/equiv_job.py" "$work/eq" "$work/synth/$top.v" "$work/synth/stages" 160 4 "$wall" $golden
# Test inputs held and resets asserted at the start, among the cone's inputs
python3 - "$cone" "$work/eq/job.yaml" <<'PY'
import re
import sys
cone, job = sys.argv[1], sys.argv[2]
inputs = re.findall(r"^\s*input\s+logic\s*(?:\[[^]]*\]\s*)?(\w+)", open(cone).read(), re.MULTILINE)
held = ", ".join(f"{name}: 0" for name in ("scan_en", "test_mode", "test_enable") if name in inputs)
resets = ", ".join(f"{name}: 0" for name in ("rst_n", "lite_rst_n", "lite_reset_core_n") if name in inputs)
lines = [line for line in open(job).read().split("\n") if line and not line.startswith("constants:")]
lines += [f"constants: {{{held}}}", f"reset: {{{resets}}}", "reset_cycles: 40", "unset_registers: chosen_after_reset"]
open(job, "w").write("\n".join(lines) + "\n")
PY
cd "$work/eq"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "equivalence: $(grep 'Verdict: ' eqcheck.out | tail -n 1 | sed 's/.*Verdict: //' | cut -c1-400)"
exit $status
