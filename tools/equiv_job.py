#!/usr/bin/env python3
"""Prepare an eqcheck run of a netlist against the RTL: the reference, the inputs and the job.

Usage: equiv_job.py [--scan] WORK NETLIST STAGES SB_ENTRIES THREADS WALL_SECONDS RTL_FILE...
"""
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

TOP = "buxton_iqe"
MACROS = ["fakeram_256x128", "fakeram7_256x34", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256"]
SCAN_OUTPUTS = ["scan_out"]


def libraries():
    # The same views as synth.tcl reads, with the macros last
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        files += glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib")
        for group in ["INVBUF", "SIMPLE", "AO", "OA"]:
            files += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")
    files += [f"{lib_dir}/{macro}.lib" for macro in MACROS]
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) != 20 or missing:
        sys.exit(f"equiv_job.py: libraries missing or not unique: {missing or files}")
    return files


def library_cells(files):
    cells = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', handle.read(), re.MULTILINE))
    return cells


def physical_cells(text, defined):
    # Taps, fillers and decaps have no Liberty view. Each master that no library defines and
    # whose every instance is unconnected is listed. eqcheck refuses any other such master.
    connected = set()
    unconnected = set()
    pattern = r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?"
    for match in re.finditer(pattern, text, re.MULTILINE):
        (unconnected if match.group(2) else connected).add(match.group(1))
    return sorted(unconnected - connected - defined)


def has_scan(text):
    return re.search(r"^\s*SDF\w*_ASAP7_75t_\w+\s", text, re.MULTILINE) is not None


def remove_outputs(text, names):
    # The port goes from the module's list, and its declaration becomes a wire
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.DOTALL)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"^(\s*)output(\s[^;]*?\b" + name + r"\s*;)", r"\1wire\2", text,
                              count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"equiv_job.py: no output {name} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main(argv):
    scan = "--scan" in argv[1:]
    argv = [arg for arg in argv if arg != "--scan"]
    if len(argv) < 8:
        sys.exit(__doc__)
    work, netlist, stages, sb_entries, threads, wall_seconds = argv[1:7]
    rtl = [os.path.abspath(path) for path in argv[7:]]

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    with open(netlist) as handle:
        text = handle.read()
    if scan != has_scan(text):
        sys.exit(f"equiv_job.py: {netlist} " + ("holds no scan flops" if scan else "holds scan flops, which need --scan"))
    if scan:
        text = remove_outputs(text, SCAN_OUTPUTS)
    library_files = libraries()
    ignored = physical_cells(text, library_cells(library_files))
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.copytree(os.path.realpath(stages), os.path.join(inputs, "stages"))

    # Reference
    command = ["gatesyn", "ref", "--top", TOP, "-G", f"SB_ENTRIES={sb_entries}",
               "--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    for library in library_files:
        command += ["--lib", library]
    if scan:
        for name in SCAN_OUTPUTS:
            command += ["--remove-port", name]
    with open(os.path.join(work, "ref.log"), "w") as log:
        status = subprocess.run(command + rtl, stdout=log, stderr=subprocess.STDOUT).returncode
    findings = open(os.path.join(inputs, "ref.findings")).read().split("\n")
    stops = [line for line in findings if line.startswith("stop")]
    if status != 0 or stops or not os.path.isfile(os.path.join(inputs, "ref.v")):
        sys.exit(f"equiv_job.py: the reference was not written, see {work}/ref.log")

    # Job
    # clk_lite is divided inside the block, and eqcheck takes only top inputs for clocks; the
    # divided domain follows from clk. Two clock domains need control_rule off.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(library_files)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall_seconds}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if ignored:
        lines.append(f"ignored_cells: {quoted(ignored)}")

    # Scan
    # scan_en is held low, which keeps the scan flops on D and the clock gates' test enables
    # off. test_mode stays free. It only selects clk for the register clock and passes the raw
    # resets around their synchronizers, through the RTL's own cells, which scan insertion
    # leaves alone, so the proof covers both values.
    if scan:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    notes = [", scan outputs removed"] if scan else []
    if ignored:
        notes.append(", cells without function: " + " ".join(ignored))
    print(f"{work}: netlist {netlist}" + "".join(notes))


if __name__ == "__main__":
    main(sys.argv)
