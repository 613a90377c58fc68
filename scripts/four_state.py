#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output may be unknown after reset.

The simulator command comes from FOUR_STATE_SIM, with {filelist}, {top} and {out}
standing for the file list, the bench module and the work folder.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/four_state/reset_x_tb.sv"
MODELS = [
    "tb/models/AO22x2_ASAP7_75t_R.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/INVx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeregfile_128x64.sv",
]


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--design", default="design.json", help="design file, for its sources and defines")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define in place of the design file's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()

    template = os.environ.get("FOUR_STATE_SIM", "").strip()
    if not template or "{filelist}" not in template:
        fail("FOUR_STATE_SIM is not set to a command with {filelist}")
    design = json.loads((ROOT / args.design).read_text())
    defines = dict(design.get("defines", {}))
    for define in args.define:
        name, _, value = define.partition("=")
        if not name or not value:
            fail(f"--define {define} is not NAME=VALUE")
        defines[name] = value
    rtl = Path(args.rtl).resolve()
    sources = [rtl / Path(name).relative_to("rtl") for name in design["files"]]
    sources += [ROOT / name for name in MODELS + [BENCH]]
    for path in sources:
        if not path.exists():
            fail(f"no source {path}")

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    filelist = folder / "sources.f"
    filelist.write_text("".join(f"+define+{name}={value}\n" for name, value in defines.items())
                        + "".join(f"{path}\n" for path in sources))
    command = shlex.split(template.format(filelist=filelist, top="reset_x_tb", out=folder))
    shown = ", ".join(f"{name}={value}" for name, value in defines.items()) or "none"
    print(f"four_state: RTL from {rtl}, {len(sources)} files, design file {args.design}, defines {shown}")
    print(f"four_state: {' '.join(command)}")

    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=ROOT)
    except FileNotFoundError:
        fail(f"no simulator '{command[0]}'")
    except subprocess.TimeoutExpired:
        fail(f"the simulation took more than {args.timeout} s")
    log = folder / "sim.log"
    log.write_text(result.stdout + result.stderr)

    for line in result.stdout.splitlines():
        if " is unknown " in line or "resets released" in line:
            print(f"  {line}")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("FOUR_STATE ")]
    elapsed = time.time() - start
    if result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("FOUR_STATE PASS"):
        print(f"PASS four_state: {verdicts[0].split(': ', 1)[1]}, {elapsed:.0f} s")
        return
    if not verdicts:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:3]:
            print(f"  {line}")
        fail(f"the simulation gave no verdict (exit {result.returncode}), see {log}")
    fail(f"{verdicts[-1].split(': ', 1)[-1]} (exit {result.returncode}), see {log}")


if __name__ == "__main__":
    main()
