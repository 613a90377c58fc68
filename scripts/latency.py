#!/usr/bin/env python3
"""Bank read and pass-through latency: the bank array bench and the top-level runs, with the bound checkers."""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.sv"))

# Sign-off's bench may not reach inside the design, so the binds are added here
CHECKER_FILES = ["tb/ske_bank_array_checker.sv", "tb/ske_passthrough_checker.sv", "tb/gibbon_ske_binds.sv"]
MESSAGES = ("bank conflict:", "bank read latency:", "pass-through latency:")


def fired(output):
    """Checker messages in a simulation log, one line each."""
    return [line.strip() for line in output.splitlines() if any(message in line for message in MESSAGES)]


def report(output, checker):
    """What a checker says it checked, from its last line, or None."""
    line = next((line for line in output.splitlines() if line.startswith(checker)), None)
    return line.split(": ", 1)[-1].strip() if line else None


def run(command, log, timeout):
    """Exit code and output of a command, or None after a time-out."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {timeout} s\n")
        return None, ""
    except FileNotFoundError:
        log.write_text(f"no program {command[0]}\n")
        return None, ""
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def verilate(name, top, sources, folder, timeout, threads, defines=None):
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        return None, f"missing {', '.join(missing)}"
    build = folder / name
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(threads), "--top-module", top, "--Mdir", str(build)] + \
              [f"+define+{macro}={value}" for macro, value in (defines or {}).items()] + \
              [str(path) for path in sources]
    status, _ = run(command, folder / f"{name}.build.log", timeout)
    if status != 0:
        return None, f"the bench does not build, see {folder / f'{name}.build.log'}"
    return build / f"V{top}", ""


def bank_array(rtl, folder, timeout, threads, plusargs):
    sources = [rtl / "ske_bank_array.sv", rtl / "ske_sram_sp256x32.sv", rtl / "ske_clock_gate.sv",
               ROOT / "tb/models/fakeram7_256x32.sv", ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv",
               ROOT / "tb/ske_bank_array_checker.sv", ROOT / "tests/unit/bank_array_tb.sv"]
    binary, problem = verilate("bank_array_tb", "bank_array_tb", sources, folder, timeout, threads)
    if binary is None:
        return False, problem
    status, output = run([str(binary)] + plusargs.split(), folder / "bank_array_tb.log", timeout)
    if status is None:
        return False, f"no end within {timeout} s"
    messages = fired(output)
    if messages:
        return False, f"a checker fired: {messages[0]}"
    if status != 0 or "PASS bank_array_tb" not in output:
        first = next((line for line in output.splitlines() if any(word in line for word in ("expected", "FAIL", "Error"))), "no verdict")
        return False, f"exit {status}: {first.strip()}"
    checked = report(output, "bank array checker")
    if checked is None:
        return False, "the bank array checker did not report"
    return True, f"every word of the eight banks read back in exactly the third cycle, {checked}"


def top_level(rtl, folder, timeout, threads, runs, figures, design, defines):
    sources = [rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
               for name in design["files"]]
    sources += [ROOT / path for path in MODELS + design["bench"]["files"] + CHECKER_FILES]
    start = time.time()
    binary, problem = verilate("bench", design["bench"]["top"], sources, folder, timeout, threads, defines)
    if binary is None:
        return [(False, "bench build", problem, time.time() - start)]
    print(f"latency: top-level bench built in {time.time() - start:.0f} s")
    period = design["clocks"][0]["period_ns"]
    results = []
    shown = set()
    for plusargs in runs or design["bench"]["plusargs"]:
        start = time.time()
        name = plusargs.replace("+", "").replace(" ", ",")
        status, output = run([str(binary)] + plusargs.split() + [f"+period_ns={period}"],
                             folder / f"bench.{name}.log", timeout)
        passed, detail, printed = judge(status, output, figures, timeout)
        shown.update(printed)
        results.append((passed, plusargs, detail, time.time() - start))

    # A figure that only some runs print (the workload's) must come from at least one
    unseen = [name for name, _ in figures if name not in shown]
    if unseen and all(passed for passed, *_ in results):
        results.append((False, "figures", f"no run printed FIGURE {', '.join(unseen)}", 0.0))
    return results


def judge(status, output, figures, timeout):
    """Verdict, detail and the asked figures that one top-level run printed."""
    if status is None:
        return False, f"no end within {timeout} s", []
    lines = output.splitlines()
    messages = fired(output)
    if messages:
        return False, f"a checker fired: {messages[0]}", []
    verdict = [line.strip() for line in lines if line.startswith("BENCH ")]
    if status != 0 or not verdict or verdict[-1] != "BENCH PASS":
        return False, f"exit {status}, {verdict[-1] if verdict else 'no BENCH verdict'}", []

    printed = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            printed[words[1]] = words[2]
    if "passthrough_cycles" not in printed:
        return False, "no FIGURE passthrough_cycles printed", []
    for name, value in [("passthrough_cycles", "3")] + figures:
        if name not in printed:
            continue
        try:
            same = float(printed[name]) == float(value)
        except ValueError:
            return False, f"FIGURE {name} {printed[name]} is no number", []
        if not same:
            return False, f"FIGURE {name} {printed[name]}, expected {value}", []

    checked = [report(output, checker) for checker in ("bank array checker", "pass-through checker")]
    if None in checked:
        return False, "a bound checker did not report", []
    found = [name for name, _ in figures if name in printed]
    shown = "".join(f", FIGURE {name} {printed[name]}" for name in found)
    return True, f"pass-through of 3 cycles{shown}, {'; '.join(checked)}", found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--design", default="design.json", help="design file whose bench runs, with its defines")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the top-level runs, in place of the design file's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", choices=["bank_array", "top"], default=None)
    parser.add_argument("--plusargs", action="append", default=[],
                        help="one top-level run; default: every run of the design file's bench")
    parser.add_argument("--bank-plusargs", default="", help="of the bank array bench")
    parser.add_argument("--figure", action="append", default=[], metavar="NAME=VALUE",
                        help="a figure of the top-level runs: every run that prints it must show VALUE, and one must print it")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    figures = []
    for figure in args.figure:
        name, _, value = figure.partition("=")
        if not name or not value:
            parser.error(f"--figure {figure} is not NAME=VALUE")
        figures.append((name, value))
    design = json.loads((ROOT / args.design).read_text())
    defines = dict(design.get("defines", {}))
    for define in args.define:
        name, _, value = define.partition("=")
        if not name or not value:
            parser.error(f"--define {define} is not NAME=VALUE")
        defines[name] = value
    rtl = Path(args.rtl).resolve()
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    shown = ", ".join(f"{name}={value}" for name, value in defines.items()) or "none"
    print(f"latency: RTL from {rtl}, design file {args.design}, defines {shown}")

    results = []
    if args.only in (None, "bank_array"):
        start = time.time()
        passed, detail = bank_array(rtl, folder, args.timeout, args.threads, args.bank_plusargs)
        results.append((passed, "bank array", detail, time.time() - start))
    if args.only in (None, "top"):
        results += top_level(rtl, folder, args.timeout, args.threads, args.plusargs, figures, design, defines)
    for passed, name, detail, seconds in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail} ({seconds:.0f} s)")
    failures = sum(not passed for passed, *_ in results)
    if failures:
        print(f"latency: {failures} of {len(results)} runs failed")
        sys.exit(1)
    print(f"latency: {len(results)} runs passed")


if __name__ == "__main__":
    main()
