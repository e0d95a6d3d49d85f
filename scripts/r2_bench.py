"""The locked testbench on a copy of the level's RTL, with check modules bound in."""

import concurrent.futures
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "tb/models/fakeram_256x128.v"
PASS_LINE = "BENCH PASS"
RUN_TIMEOUT = 600


class BenchError(Exception):
    pass


def read_design(path):
    design = json.loads(Path(path).read_text())
    bench = design["bench"]
    for name in bench["files"]:
        if not (ROOT / name).is_file():
            raise BenchError(f"{name} is missing (make r2-bench)")
    return bench, design["clocks"][0]["period_ns"]


def test_name(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    raise BenchError(f"no +test= in '{plusargs}'")


def build(out_dir, bench, rtl_dir, bound, threads):
    out_dir = Path(out_dir)
    sources = sorted(Path(rtl_dir).glob("*.sv"))
    if not sources:
        raise BenchError(f"no RTL in {rtl_dir}")
    models = cell_models.write_models(out_dir / "cells")
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", bench["top"], "--Mdir", str(out_dir / "obj"), "-j", str(threads), "-o", "bench",
               *(argument for model in models for argument in ("-v", str(model))), str(MACRO_MODEL),
               *map(str, sources), *map(str, bound), *(str(ROOT / name) for name in bench["files"])]
    log_path = out_dir / "build.log"
    with log_path.open("w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        raise BenchError(f"the bench did not build, see {log_path}")
    return out_dir / "obj/bench"


# One run of the bench. The error limit is raised so that a bound check's
# $error does not stop the run, and the bench still gives its own verdict.
def run(binary, plusargs, log_path):
    command = [str(binary), "+verilator+error+limit+1000000000", *plusargs.split()]
    with Path(log_path).open("w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return None, []
    return status, Path(log_path).read_text(errors="replace").splitlines()


# Runs in parallel, one simulator thread each
def run_all(binary, runs, out_dir, threads):
    out_dir = Path(out_dir)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        futures = {name: pool.submit(run, binary, plusargs, out_dir / f"{name}.log") for name, plusargs in runs}
        return {name: future.result() for name, future in futures.items()}
