#!/usr/bin/env python3
"""Run one step of make ci into its log, and print its verdict and time.

Usage: ci_step.py CI_DIR NAME [--signoff] [--report FILE] -- COMMAND...
"""
import pathlib
import subprocess
import sys
import time

SIGNOFF_PASSES = ("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL")


def main(argv):
    if "--" not in argv or argv.index("--") < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    ci_dir = pathlib.Path(argv[1])
    name = argv[2]
    options = argv[3:split]
    signoff = "--signoff" in options
    report = pathlib.Path(options[options.index("--report") + 1]) if "--report" in options else None
    command = argv[split + 1:]
    if not command:
        sys.exit(__doc__)

    ci_dir.mkdir(parents=True, exist_ok=True)
    log = ci_dir / f"{name}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL).returncode
    seconds = time.monotonic() - start

    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    verdict = lines[-1] if lines else "(no output)"
    if report and status == 0:
        verdict = " ".join(report.read_text().split()) if report.is_file() else f"no {report}"

    # The sign-off command's verdict is its last line, and only these with exit 0 pass
    passed = status == 0
    if signoff:
        passed = passed and verdict.startswith(SIGNOFF_PASSES)
        verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF")), verdict)

    result = "pass" if passed else "FAIL"
    print(f"ci {name:<12} {result} {seconds:7.0f} s  {verdict[:300]}", flush=True)
    if not passed:
        print(f"ci {name}: exit {status}, last lines of {log}:")
        for line in lines[-25:]:
            print(f"  {line[:300]}")
    with open(ci_dir / "steps.tsv", "a") as handle:
        handle.write(f"{name}\t{result.lower()}\t{seconds:.0f}\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main(sys.argv)
