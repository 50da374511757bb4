#!/usr/bin/env python3
"""View read-back against a missing abstract, a cut model and overlapping lanes."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "readback_views.tcl")


def run(views, work, extra, threads):
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ, READBACK_VIEWS=views, READBACK_CORNER="ss", READBACK_WORK=work, **extra)
    log = os.path.join(work, "readback.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), SCRIPT],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=600)
        except subprocess.TimeoutExpired:
            return None, log
    return result.returncode, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    design = os.environ.get("DESIGN", "sdm_lane")
    lef = os.path.join(args.views, f"{design}.lef")
    lib = os.path.join(args.views, f"{design}.ss.lib")
    for path in (lef, lib):
        if not os.path.isfile(path):
            print(f"readback_selftest: FAIL, {path} is missing")
            return 1

    # Build the broken view folders
    no_lef = os.path.join(args.work, "no_lef")
    cut_model = os.path.join(args.work, "cut_model")
    for folder in (no_lef, cut_model):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    shutil.copy(lib, no_lef)
    shutil.copy(lef, cut_model)
    with open(lib) as source, open(os.path.join(cut_model, os.path.basename(lib)), "w") as target:
        text = source.read()
        target.write(text[: len(text) // 2])

    cases = [
        ("good views", args.views, {}, 0),
        ("abstract missing", no_lef, {}, 1),
        ("model cut in half", cut_model, {}, 1),
        ("lanes overlapping by 20 um", args.views, {"READBACK_ROW_GAP": "-20"}, 1),
    ]
    failures = 0
    for index, (name, views, extra, expect_failure) in enumerate(cases):
        print(f"readback_selftest: {name} ...", flush=True)
        code, log = run(views, os.path.join(args.work, f"case{index}"), extra, args.threads)
        if code is None:
            print(f"readback_selftest: FAIL, {name} timed out, see {log}")
            failures += 1
        elif bool(code) != bool(expect_failure):
            print(f"readback_selftest: FAIL, {name} exited with {code}, see {log}")
            failures += 1
        else:
            print(f"readback_selftest: ok, {name} exited with {code}")
    print(f"readback_selftest: {'PASS' if not failures else 'FAIL'}, {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
