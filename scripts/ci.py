#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

LOGS = pathlib.Path("build/ci")

# each lane runs its steps in order; lanes run side by side
LANES = {
    "model": [
        ("model tests", "python3 -m unittest discover -s model"),
        ("test cases", "python3 model/gen_cases.py --check"),
    ],
    "bench": [
        ("lock", "signoff lock"),
        ("ECO 1 sources", "make eco1-src"),
        ("ECO 1 top design, bench, coverage and mutants", "signoff run signoff/wge_top_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top_eco1"),
        ("release 1.0 top design and bench", "signoff run signoff/wge_top.toml --only lock,design,bench --out build/signoff/ci_top"),
        ("tile design and bench", "signoff run signoff/wge_tile.toml --only lock,design,bench --out build/signoff/ci_tile"),
    ],
    "flow": [
        ("tile through detailed placement", "make tile-dplace"),
        ("tile floorplan check", "make tile-check"),
        ("tile early sign-off",
         "signoff run signoff/wge_tile.toml --early build/wge_tile/3_2_dplace.odb --out build/signoff/ci_tile_early"),
        ("top synthesis", "make top-synth"),
        ("tile views for the top", "make top-tile-views"),
        ("top floorplan and its checks", "make top-floorplan"),
        ("top early sign-off",
         "signoff run signoff/wge_top.toml --early build/wge_top/2_floorplan.odb --out build/signoff/ci_top_early"),
    ],
}

# a verdict line that is not one of these fails the step
VERDICTS = ("SIGNOFF PASS", "SIGNOFF PARTIAL", "LOCK PASS")


# make exports the flow's settings, some of them taken from build/ when make test started; every step reads its own
ENVIRONMENT = {key: value for key, value in os.environ.items()
               if not key.startswith(("TOP_", "TILE_", "MAKE", "MFLAGS"))}


def run_step(name, command):
    log = LOGS / (name.replace(" ", "_") + ".log")
    start = time.time()
    with log.open("w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                env=ENVIRONMENT).returncode
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    if status == 0 and command.startswith("signoff"):
        last = [line for line in text.splitlines() if line.strip()]
        if not last or not last[-1].startswith(VERDICTS):
            status = 1
    return status, elapsed, log


def run_lane(steps):
    results = []
    for name, command in steps:
        status, elapsed, log = run_step(name, command)
        results.append((name, status, elapsed, log))
        if status != 0:
            for later, _ in steps[len(results):]:
                results.append((later, None, 0.0, None))
            break
    return results


def main():
    parser = argparse.ArgumentParser(description="continuous integration checks")
    parser.add_argument("lanes", nargs="*", default=list(LANES))
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.lanes)) as pool:
        futures = {lane: pool.submit(run_lane, LANES[lane]) for lane in args.lanes}
        results = [item for lane in args.lanes for item in futures[lane].result()]

    passed = 0
    failed = 0
    for name, status, elapsed, log in results:
        if status is None:
            print(f"NOT RUN {name} (an earlier step of its lane failed)")
            failed += 1
        elif status == 0:
            print(f"PASS    {name} ({elapsed:.0f} s)")
            passed += 1
        else:
            print(f"FAIL    {name} ({elapsed:.0f} s), log {log}")
            lines = log.read_text(errors="replace").splitlines()
            for line in lines[-25:]:
                print(f"        {line}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
