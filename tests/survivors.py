#!/usr/bin/env python3
"""usage: survivors.py BUILD_DIR {equal|differs} PATCH..."""

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MUTANTS = ROOT / "tests" / "mutants"
WALL_S = 1200

# miter by patched file: its sources, its top and the engine's script
MITERS = {
    "linebuf.sv": {
        "files": ["linebuf_miter.sv", "linebuf_check.v", "rtl/stream_in.sv", "rtl/linebuf.sv"],
        "slang_top": "linebuf_miter",
        "check": "linebuf_check",
        "prepare": [],
    },
    # unset registers start at zero in both copies, which the window's unpacked
    # arrays only take once they are flip-flops
    "window.sv": {
        "files": ["window_miter.sv", "window_check.v", "rtl/window.sv", "rtl/sobel.sv"],
        "slang_top": "window_miter",
        "check": "window_check",
        "prepare": ["memory_map", "opt_clean", "setundef -init -zero"],
    },
}


def patched_file(patch):
    names = re.findall(r"^\+\+\+ b/(rtl/\S+)", patch.read_text(), re.MULTILINE)
    if len(names) != 1:
        sys.exit(f"{patch.name}: a patch must change exactly one file of rtl/, found {names}")
    return names[0]


def prepare(patch, work):
    target = patched_file(patch)
    miter = MITERS.get(Path(target).name)
    if miter is None:
        sys.exit(f"{patch.name}: no miter for {target}")

    # mutated copy
    copy = work / "copy"
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    subprocess.run(["patch", "-s", "-p1", "-i", str(patch)], cwd=copy, check=True)
    if (copy / target).read_text() == (ROOT / target).read_text():
        sys.exit(f"{patch.name}: the patch left {target} as it was")

    # the mutant under its own module name
    text = (copy / target).read_text()
    module = re.search(r"^module (\w+)", text, re.MULTILINE).group(1)
    mutant = f"{module}_mutant"
    text = re.sub(rf"^module {module}\b", f"module {mutant}", text, count=1, flags=re.MULTILINE)
    (work / f"{mutant}.sv").write_text(text)

    sources = []
    for name in miter["files"]:
        source = ROOT / name if name.startswith("rtl/") else MUTANTS / name
        shutil.copy(source, work / source.name)
        sources.append(source.name)
    sources.append(f"{mutant}.sv")

    slang_sources = [name for name in sources if name.endswith(".sv")]
    script = [
        f"read_slang --top {miter['slang_top']} --ignore-assertions {' '.join(slang_sources)}",
        f"read_verilog -formal {miter['check']}.v",
        f"prep -flatten -top {miter['check']}",
        "cutpoint -blackbox",
        *miter["prepare"],
    ]
    (work / "proof.sby").write_text("\n".join([
        "[options]", "mode prove", f"timeout {WALL_S}", "",
        "[engines]", "abc pdr", "",
        "[script]", *script, "",
        "[files]", *sources, "",
    ]))


def verdict(log):
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    if not done:
        return "error"
    return {"PASS": "equal", "FAIL": "differs"}.get(done[-1], "undecided")


def main():
    if len(sys.argv) < 4 or sys.argv[2] not in ("equal", "differs"):
        sys.exit(__doc__)
    build = Path(sys.argv[1]).resolve()
    wanted = sys.argv[2]
    failed = False

    for name in sys.argv[3:]:
        patch = Path(name).resolve()
        work = build / patch.stem
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        prepare(patch, work)

        # abc can hang under a long TMPDIR
        start = time.monotonic()
        try:
            run = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True,
                                 timeout=WALL_S + 120, env={**os.environ, "TMPDIR": "/tmp"})
            log = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            log = "time-out\n"
        seconds = time.monotonic() - start
        (work / "proof.log").write_text(log)
        result = verdict(log)

        trace = work / "proof" / "engine_0" / "trace.vcd"
        detail = f", trace {trace}" if result == "differs" and trace.exists() else ""
        mark = "PASS" if result == wanted else "FAIL"
        print(f"{mark}  {patch.name}: {result} in {seconds:.1f} s, {wanted} wanted{detail}; see {work}/proof.log")
        if result != wanted:
            failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
