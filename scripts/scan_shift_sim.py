#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CHAINS = {"bse_tile": 4, "bse_curve": 4, "bse_top": 5}
KIT_MODELS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
              "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020")
SHIFT_PERIOD_NS = 10
COMPARED_BITS = 64

# The kit ships RVT models only. The other flavours have the same function,
# so their models are the RVT ones under the other names.
CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_)R\b")

# Icarus cannot read the models' specify blocks. Without them the delayed
# copies of the inputs, which only the timing checks drive, are tied to the
# inputs themselves.
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)
DELAYED = re.compile(r"^(\s*)wire\s+(delayed_[A-Z]+(?:\s*,\s*delayed_[A-Z]+)*)\s*;", re.M)

# Clock buffers have no delay in the models, so a flop output that changes in
# the same time step as the clock could race into the next flop. The models'
# flop outputs get 100 ps.
FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:QN?|Q), int_fwire_IQN?\);)", re.M)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def tie_delayed(match):
    names = [name.strip() for name in match.group(2).split(",")]
    return match.group(0) + "".join(f"\n{match.group(1)}assign {name} = {name[len('delayed_'):]};" for name in names)


def kit_models(work, flavours):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = []
    for name in KIT_MODELS:
        path = source / f"asap7sc7p5t_{name}.v"
        if not path.is_file():
            fail(f"the kit model {path} is missing")
        text = FLOP_OUTPUT.sub(r"\1#0.1 \2", SPECIFY.sub("", path.read_text()))
        text = DELAYED.sub(tie_delayed, text)
        for flavour in sorted(flavours | {"R"}):
            copy = text if flavour == "R" else CELL_NAME.sub(rf"\g<1>{flavour}", text)
            target = work / f"{name}_{flavour}.v"
            target.write_text(copy)
            files.append(target)
    return files


def macro_models(level):
    config = Path(f"signoff/{level}.toml")
    if not config.is_file():
        fail(f"{config} is missing, so the SRAM models are unknown")
    with config.open("rb") as handle:
        macros = tomllib.load(handle).get("macro", [])
    return [Path(model) for macro in macros for model in macro.get("model", [])]


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def testbench(level, chains, cycles):
    return f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg core_clk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg core_rst_n = 1'b1;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;

  {level} dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS // 2 - 1};
      $display("SHIFT %0d %b", cycle, scan_out);
      #1 core_clk = 1'b1;
      #{SHIFT_PERIOD_NS // 2} core_clk = 1'b0;
    end
    $finish;
  end
endmodule
"""


def judge(chain, sent, seen, cycles):
    """(length, inverted) of one chain from what went in and what came out."""
    length = next((index for index, bit in enumerate(seen) if bit in "01"), None)
    if length is None:
        fail(f"chain {chain}: scan_out[{chain}] stayed unknown for all {cycles} cycles")
    if cycles - length < COMPARED_BITS:
        fail(f"chain {chain}: only {cycles - length} known bits came out, {COMPARED_BITS} needed")
    inverted = int(seen[length]) != sent[0]
    for index in range(length, cycles):
        expected = sent[index - length] ^ inverted
        if seen[index] != str(expected):
            fail(f"chain {chain}: cycle {index} gave {seen[index]}, expected {expected} "
                 f"(bit {index - length} through {length} flops)")
    if inverted != (length % 2 == 1):
        fail(f"chain {chain}: {length} inverting flops should give {'inverted' if length % 2 else 'true'} data")
    return length, inverted


def main():
    parser = argparse.ArgumentParser(
        description="Shift a random pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", type=Path, help="default: build/LEVEL/6_final.v")
    parser.add_argument("--work", type=Path, help="default: build/LEVEL/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    level, chains = arguments.level, CHAINS[arguments.level]
    netlist = arguments.netlist or Path(f"build/{level}/6_final.v")
    work = arguments.work or Path(f"build/{level}/scan_sim")
    if not netlist.is_file():
        fail(f"{netlist} does not exist")
    work.mkdir(parents=True, exist_ok=True)

    # NETLIST AND MODELS

    text = netlist.read_text()
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)) - {"module"}
    flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    if flops == 0:
        fail(f"{netlist} holds no scan flop")
    flavours = {match for name in used for match in re.findall(r"_ASAP7_75t_(\w+)$", name)}
    models = kit_models(work, flavours) + macro_models(level)
    missing = sorted(used - defined_modules(models + [netlist]))
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")

    # STIMULUS

    cycles = math.ceil(flops / chains) + 2 * COMPARED_BITS
    generator = random.Random(arguments.seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with (work / "stimulus.mem").open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    (work / "scan_shift_tb.v").write_text(testbench(level, chains, cycles))

    # SIMULATION

    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v",
                       *[str(path.resolve()) for path in [netlist, *models]]]
    result = subprocess.run(compile_command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"iverilog stopped:\n{result.stdout}{result.stderr}")
    result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, capture_output=True, text=True)
    (work / "scan_shift.log").write_text(result.stdout + result.stderr)
    rows = re.findall(r"^SHIFT (\d+) ([01xXzZ]+)$", result.stdout, re.M)
    if result.returncode != 0 or len(rows) != cycles:
        fail(f"vvp gave {len(rows)} of {cycles} cycles (exit {result.returncode}), see {work / 'scan_shift.log'}")

    # RESULT

    lengths = []
    for chain in range(chains):
        seen = "".join(bits[chains - 1 - chain].lower() for _, bits in rows)
        length, inverted = judge(chain, sent[chain], seen, cycles)
        lengths.append(length)
        print(f"chain {chain}: {length} flops, {'inverted' if inverted else 'true'} at scan_out, "
              f"{cycles - length} bits compared")
    if sum(lengths) != flops:
        fail(f"the chains hold {sum(lengths)} flops and the netlist {flops}")
    print(f"SCAN SHIFT PASS {level}: {chains} chains, {flops} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
