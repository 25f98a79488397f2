#!/usr/bin/env python3
"""Hand-made faults of the metal fix, each of which the top bench must catch."""

import argparse
import json
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent


def first_error(text):
    for line in text.splitlines():
        if "ERROR" in line or "Error" in line or "BENCH FAIL" in line:
            return line.strip()
    return "no BENCH PASS line"


def bench_run(command, top, file_list, plusargs, period_ns, log, timeout):
    """One bench run from the project's root, as the sign-off runs it, with the clock period last."""
    arguments = shlex.split(command.replace("{top}", top).replace("{files}", str(file_list)))
    arguments += shlex.split(plusargs) + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(arguments, cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"no end after {timeout} s\n")
        return False, f"no end after {timeout} s"
    log.write_text(result.stdout)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and "BENCH FAIL" not in result.stdout and "BENCH PASS" in lines[-6:]
    return passed, "" if passed else first_error(result.stdout)


def run_copy(args, design, name, files, pool):
    """Every run of the bench on one copy; returns the failing runs with their first error."""
    work = args.work / name
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in args.model + files) + "\n")
    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    jobs = [pool.submit(bench_run, args.sim, design["bench"]["top"], file_list.resolve(), plusargs, period_ns,
                        work / f"run{index}.log", args.timeout) for index, plusargs in enumerate(runs, 1)]
    failed = []
    for plusargs, job in zip(runs, jobs):
        passed, error = job.result()
        if not passed:
            failed.append((plusargs, error))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True, help="the patched copy's design description")
    parser.add_argument("--source", type=Path, required=True, help="root of the patched copy")
    parser.add_argument("--sim", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--model", type=Path, action="append", default=[], help="cell or memory model")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("cases", type=Path, nargs="+", help="patches applied to the copy's RTL")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    source = str(args.source)
    sources = design["files"] + design["bench"]["files"]
    outside = [path for path in sources if not path.startswith(source + "/")]
    if outside:
        sys.exit(f"status-mutants: not in {source}: {', '.join(outside)}")
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # The unchanged copy must pass every run, or no failure below tells anything
        failed = run_copy(args, design, "unchanged", [Path(path) for path in sources], pool)
        for plusargs, error in failed:
            print(f"unchanged: {plusargs}: {error}")
        if failed:
            print(f"status-mutants: FAIL, the unchanged copy fails {len(failed)} runs")
            return 1

        survivors = []
        for case in args.cases:
            name = case.name.removesuffix(".patch")
            copy = args.work / name / "src"
            shutil.copytree(args.source, copy)
            with case.open() as patch:
                applied = subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=patch,
                                         capture_output=True, text=True)
            if applied.returncode != 0:
                print(f"{name}: does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
                survivors.append(name)
                continue
            files = [copy / Path(path).relative_to(source) for path in sources]
            failed = run_copy(args, design, name, files, pool)
            if failed:
                plusargs, error = failed[0]
                print(f"{name}: caught by {len(failed)} of {len(design['bench']['plusargs'])} runs, "
                      f"first {plusargs}: {error}")
            else:
                print(f"{name}: SURVIVED every run")
                survivors.append(name)

    caught = len(args.cases) - len(survivors)
    print(f"status-mutants: {caught} of {len(args.cases)} caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
