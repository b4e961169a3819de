#!/usr/bin/env python3
"""Print a list from design.json, one entry a line: files, bench_files or plusargs."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
lists = {
    "files": design["files"],
    "bench_files": design["bench"]["files"],
    "plusargs": design["bench"]["plusargs"],
}
if len(sys.argv) != 2 or sys.argv[1] not in lists:
    sys.exit(f"usage: design_files.py {'|'.join(lists)}")
print("\n".join(lists[sys.argv[1]]))
