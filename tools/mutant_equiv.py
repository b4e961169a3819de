#!/usr/bin/env python3
"""Prove a mutant of the RTL equal to the RTL: the mutated copy is synthesized and checked by eqcheck.

Usage: mutant_equiv.py WORK FILE LINE OLD NEW [SB_ENTRIES]

FILE is an RTL file of design.json, and OLD must occur exactly once on line LINE, where NEW
replaces it. The netlist of the mutated copy is proved against the unchanged RTL as make equiv
proves the synthesized netlist (mode replace: every power-up of the netlist acts as one of the
RTL's) from a joint reset of 40 cycles, registers that no reset sets chosen after it, and
test_mode and scan_en held at 0. The exit code is eqcheck's, so only 0 is a proof.
"""
import os
import re
import shutil
import subprocess
import sys

THREADS = "4"
WALL_SECONDS = "900"


def design_files():
    listing = subprocess.run([sys.executable, "scripts/design_files.py", "files"], capture_output=True, text=True,
                             check=True)
    return listing.stdout.split()


def main(argv):
    if len(argv) not in (6, 7):
        sys.exit(__doc__)
    work, target, line, old, new = argv[1:6]
    sb_entries = argv[6] if len(argv) == 7 else "160"
    work = os.path.realpath(work)
    files = design_files()
    if target not in files:
        sys.exit(f"mutant_equiv.py: {target} is not an RTL file of design.json")

    # Mutated copy
    shutil.rmtree(work, ignore_errors=True)
    copy = os.path.join(work, "rtl")
    os.makedirs(copy)
    copies = []
    for path in files:
        destination = os.path.join(copy, os.path.basename(path))
        shutil.copy(path, destination)
        copies.append(destination)
    mutated = os.path.join(copy, os.path.basename(target))
    with open(mutated) as handle:
        lines = handle.read().split("\n")
    number = int(line)
    if lines[number - 1].count(old) != 1:
        sys.exit(f"mutant_equiv.py: '{old}' is not on line {number} of {target} exactly once")
    lines[number - 1] = lines[number - 1].replace(old, new)
    with open(mutated, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{target}:{number}: {lines[number - 1].strip()}")

    # Synthesis of the copy
    synth = os.path.join(work, "synth")
    os.makedirs(synth)
    file_list = os.path.join(synth, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(copies) + "\n")
    with open(os.path.join(synth, "synth.log"), "w") as log:
        status = subprocess.run(["gatesyn", "tools/synth.tcl", synth, file_list, sb_entries, THREADS,
                                 "constraints/func.sdc"], stdout=log, stderr=subprocess.STDOUT).returncode
    netlist = os.path.join(synth, "buxton_iqe.v")
    if status != 0 or not os.path.isfile(netlist):
        sys.exit(f"mutant_equiv.py: synthesis of the mutant failed, see {synth}/synth.log")

    # Job against the unchanged RTL, with the test inputs held
    check = os.path.join(work, "eq")
    subprocess.run([sys.executable, "tools/equiv_job.py", check, netlist, os.path.join(synth, "stages"), sb_entries,
                    THREADS, WALL_SECONDS] + files, check=True)
    job = os.path.join(check, "job.yaml")
    with open(job) as handle:
        text = handle.read()
    text = re.sub(r"^constants:.*\n", "", text, flags=re.MULTILINE)
    text += "constants: {scan_en: 0, test_mode: 0}\n"
    text += "reset: {rst_n: 0, lite_rst_n: 0}\nreset_cycles: 40\nunset_registers: chosen_after_reset\n"
    with open(job, "w") as handle:
        handle.write(text)

    with open(os.path.join(check, "eqcheck.out"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=check, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(os.path.join(check, "eqcheck.out")) as handle:
        verdicts = [row.split("Verdict: ", 1)[1].strip() for row in handle if "Verdict: " in row]
    print("equivalence: " + (verdicts[-1][:400] if verdicts else f"no verdict (exit {status})"))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
