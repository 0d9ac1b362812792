import argparse
import concurrent.futures
import hashlib
import json
import pathlib
import re
import shlex
import subprocess
import sys

CHECKS = ["icg_model.sv", "ifu_internal_checks.sv"]
FLAGS = ["--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
         "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]


def main():
    parser = argparse.ArgumentParser(description="ifu_tb with the bound checks of tb/internal, in every run of design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that holds the design's files under their own names")
    parser.add_argument("--out", default="build/checks/internal")
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    parser.add_argument("--checks", default="tb/internal", help="folder that holds the bound checks")
    parser.add_argument("--run", action="append", help="plusargs of one run in place of the bench's list")
    args = parser.parse_args()
    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    rtl = [str(pathlib.Path(args.rtl) / pathlib.Path(name).name) for name in design["files"]]
    files = rtl + [str(pathlib.Path(args.checks) / name) for name in CHECKS] + bench["files"]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *FLAGS, "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"],
               "--Mdir", str(out / "obj"), "-o", "bench", *(f"-I{name}" for name in bench["inc"]),
               *(f"-I{pathlib.Path(name).parent}" for name in bench["files"]), *files]
    digest = hashlib.sha256(" ".join(command).encode())
    for name in files:
        digest.update(pathlib.Path(name).read_bytes())
    stamp, program = out / "build.sha256", out / "obj" / "bench"
    if not program.exists() or not stamp.exists() or stamp.read_text() != digest.hexdigest():
        stamp.unlink(missing_ok=True)
        with open(out / "build.log", "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode or not program.exists():
            errors = re.findall(r"^%Error.*", (out / "build.log").read_text(), re.M)
            print(f"FAIL the bench does not build: {errors[0] if errors else 'see ' + str(out / 'build.log')}")
            return 1
        stamp.write_text(digest.hexdigest())
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"

    def run(words):
        name = ",".join(word.lstrip("+") for word in words)
        log = out / f"run.{name}.log"
        try:
            done = subprocess.run([str(program), *words, period], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, errors="replace", timeout=600)
            output, code = done.stdout, done.returncode
        except subprocess.TimeoutExpired:
            output, code = "no verdict after 600 s\n", 1
        log.write_text(output)
        body = [line for line in output.split("\n") if line.strip() and not line.startswith("- ")]
        trouble = re.search(r"BENCH FAIL.*|%Error.*", output)
        passed = not trouble and code == 0 and body[-1:] == ["BENCH PASS"]
        return name, passed, trouble[0] if trouble else (body[-1] if body else "no output")

    runs = [shlex.split(entry) for entry in (args.run or bench["plusargs"])]
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        results = list(pool.map(run, runs))
    for name, passed, text in results:
        print(f"{'pass' if passed else 'FAIL'} {name}: {text}")
    failed = [name for name, passed, _ in results if not passed]
    print(f"FAIL {len(failed)} of {len(results)} runs with the bound checks on {args.rtl}" if failed
          else f"PASS {len(results)} runs with the bound checks on {args.rtl}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
