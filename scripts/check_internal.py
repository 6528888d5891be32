import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

GATE_LIMIT = 18        # core cycles from the edge that takes a tile's last issue to the pipe clock's last edge
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
BUILD_SECONDS = 1800
RUN_SECONDS = 600

# The slower fabric clock lies between five and seven core periods, where the
# DONE order holds only with the full settle count.
RUNS = [
    ("review", ["+test=review"]),
    ("review, fab_clk 6 ns", ["+test=review", "+fab_period_ps=6000"]),
]

REPO = Path(__file__).resolve().parent.parent
GATE = re.compile(r"PIPE GATE \S*\.(u_tile\d)\.u_pipe_gate_probe issues (\d+) latest (-?\d+) longest_idle (\d+)")
ORDER = re.compile(r"DONE ORDER falls (\d+) late (\d+)")
LATE = re.compile(r"DONE ORDER late at .*")


def fail(text):
    print(f"INTERNAL FAIL: {text}")
    return 1


def run(command, log, seconds, cwd):
    """Runs a command with its output in a log, and returns its exit status or a reason it has none."""
    with open(log, "w") as output:
        output.write(" ".join(str(word) for word in command) + "\n")
        output.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {seconds} s"
        except OSError as error:
            return str(error)


def judge_gate(name, text):
    """Prints one line a tile and returns the number of tiles that fail."""
    found = {match[1]: [int(value) for value in match.groups()[1:]] for match in GATE.finditer(text)}
    failed = 0
    for tile in TILES:
        if tile not in found:
            print(f"FAIL pipe_gate {tile} ({name}): the probe printed nothing")
            failed += 1
            continue
        issues, latest, longest_idle = found[tile]
        if issues == 0 or longest_idle <= GATE_LIMIT:
            good = False
            figure = f"nothing to judge: {issues} issues, longest idle stretch {longest_idle} cycles"
        else:
            good = latest <= GATE_LIMIT
            figure = (f"last pipe clock edge {latest} cycles after an issue, at most {GATE_LIMIT}; "
                      f"{issues} issues, longest idle stretch {longest_idle} cycles")
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} pipe_gate {tile} ({name}): {figure}")
    return failed


def judge_order(name, text):
    """Prints one line for the crossing and returns 1 when it fails."""
    match = ORDER.search(text)
    if not match:
        print(f"FAIL done_order ({name}): the probe printed nothing")
        return 1
    falls, late = int(match[1]), int(match[2])
    good = falls > 0 and late == 0
    figure = f"{late} of {falls} falls of busy with DONE not yet loaded" if falls else "busy never fell"
    print(f"{'PASS' if good else 'FAIL'} done_order ({name}): {figure}")
    for line in LATE.findall(text)[:3]:
        print(f"  {line}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(prog="check_internal.py")
    parser.add_argument("--root", type=Path, default=REPO, help="tree whose rtl/ and models/ are simulated")
    parser.add_argument("--work", type=Path, default=REPO / "build/internal")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs")
    arguments = parser.parse_args()
    root = arguments.root.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    # The bench, its vectors and the probes come from this repository, the design from the root.
    design = REPO / "designs/bse_top.json"
    try:
        rtl = [root / name for name in json.loads(design.read_text())["files"]]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the file list of {design}: {error}")
    models = sorted((root / "models").glob("*.sv"))
    probes = [REPO / "tests/cases/broadcast/icg_model.sv",
              REPO / "tests/cases/internal/pipe_gate_probe.sv",
              REPO / "tests/cases/internal/done_order_probe.sv"]
    sources = models + rtl + [REPO / "tb/bse_tb.sv"] + probes
    missing = [str(path) for path in sources if not path.is_file()]
    if not models or missing:
        return fail(f"missing sources: {', '.join(missing) or root / 'models'}")

    # BUILD
    objects = work / "obj"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "--cc", "--main", "--exe", "--build", "-j", str(arguments.jobs),
               "--top-module", "bse_tb", "--Mdir", objects, "-o", "bench", "-MAKEFLAGS", "OPT_FAST=-O1",
               "--x-initial", "unique", "--x-assign", "unique"] + sources
    status = run(command, work / "build.log", BUILD_SECONDS, REPO)
    if status != 0:
        return fail(f"the bench did not build ({status}), see {work / 'build.log'}")

    # SIMULATE AND JUDGE
    failed = 0
    for index, (name, plusargs) in enumerate(RUNS):
        log = work / f"run{index}.log"
        status = run([objects / "bench", "+verilator+seed+1"] + plusargs + ["+period_ns=0.889"], log, RUN_SECONDS, REPO)
        text = log.read_text(errors="replace")
        verdict = next((line for line in text.splitlines() if line.startswith("BENCH ")), "no BENCH line")
        if status != 0 or verdict != "BENCH PASS":
            print(f"FAIL bench ({name}): exit {status}, {verdict}, see {log}")
            failed += 1
        failed += judge_gate(name, text)
        failed += judge_order(name, text)

    print(f"NOTE design from {root}")
    if failed:
        print(f"INTERNAL FAIL: {failed} failing lines")
        return 1
    print("INTERNAL PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        status = fail(f"the check stopped on {type(error).__name__}: {error}")
    sys.exit(status)
