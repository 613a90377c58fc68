#!/usr/bin/env python3
"""Every path between clk and hclk must be bounded by a crossing exception."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUMMARY = ("CROSS ", "ORDINARY ", "UNCONSTRAINED ", "START ")


def fail(message):
    print(f"FAIL crossing_paths: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", default="constraints", help="folder of the top constraint files")
    parser.add_argument("--modes", default="func,func1250,shift,flow", help="top files gibbon_ske_MODE.sdc, with commas")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timer session")
    args = parser.parse_args()

    definition, spef = Path(args.definition), Path(args.spef)
    for path in (definition, spef):
        if not path.exists():
            fail(f"no file at {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = 0
    start = time.time()
    for mode in args.modes.split(","):
        sdc = (Path(args.constraints) / f"gibbon_ske_{mode}.sdc").resolve()
        if not sdc.exists():
            fail(f"no constraints at {sdc}")
        environment = dict(os.environ, CROSS_DEF=str(definition.resolve()), CROSS_SPEF=str(spef.resolve()),
                           CROSS_SDC=str(sdc), CROSS_CORNER=args.corner, CROSS_OUT=str((out / mode).resolve()),
                           FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads),
                   str(ROOT / "scripts/crossing_paths.tcl")]
        log = out / f"{mode}.log"
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout,
                                    env=environment, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{mode}: no end within {args.timeout} s")
        log.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        verdicts = [line for line in lines if line.startswith(("PASS crossing_paths", "FAIL crossing_paths"))]
        if len(verdicts) != 1:
            fail(f"{mode}: the timer ended with exit {result.returncode} and no verdict, see {log}")
        for line in lines:
            if line.startswith(SUMMARY):
                print(f"{mode:5s} {line}")
        if verdicts[0].startswith("FAIL") or result.returncode != 0:
            failures += 1
            print(f"FAIL {mode:5s} {verdicts[0][20:]}")
        else:
            print(f"PASS {mode:5s} {verdicts[0][20:]}")
    if failures:
        fail(f"{failures} of the modes time a path between clk and hclk without a crossing bound "
             f"({time.time() - start:.0f} s)")
    print(f"PASS crossing_paths: every path between clk and hclk is bounded in {args.modes} "
          f"({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
