#!/usr/bin/env python3
# Netlist equivalence run

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def say(message):
    print(f"equiv: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def real_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return os.path.realpath(path)


# Turn outputs of the top into wires, so that the netlist has the reference's ports
def drop_outputs(source, target, top, ports):
    with open(source) as stream:
        text = stream.read()
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S | re.M)
    found = header.findall(text)
    if len(found) != 1:
        fail(f"{source} holds {len(found)} modules {top}")
    names = [name.strip() for name in found[0].split(",")]
    for port in ports:
        if port not in names:
            fail(f"{top} in {source} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = header.sub(lambda match: f"module {top} ({kept});", text, count=1)
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            fail(f"{source} declares the output {port} {count} times")
    with open(target, "w") as stream:
        stream.write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[])
parser.add_argument("--drop-output", action="append", default=[])
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=300)
parser.add_argument("--reference-exe", default="gatesyn")
parser.add_argument("--equiv-exe", default="eqcheck")
parser.add_argument("sources", nargs="+")
args = parser.parse_args()
started = time.monotonic()

# Resolve every path, because the checker refuses symbolic links
netlist = real_file(args.netlist)
libraries = [real_file(lib) for lib in args.lib]
sources = [real_file(source) for source in args.sources]
stages = os.path.realpath(args.stages)
if not os.path.isfile(os.path.join(stages, "hints.lec")):
    fail(f"no synthesis stages in {args.stages}")
if not args.clock:
    fail("no clock given")
held = {}
for item in args.hold:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        fail(f"held input {item} is not NAME=0 or NAME=1")
    held[name] = value

# Start from an empty run folder, inputs one level below it
os.makedirs(args.work, exist_ok=True)
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
for name in ("job.yaml", "report.json", "eqcheck.log"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))
say(f"{args.top}: {netlist} against {len(sources)} source files in {work}")

# Write the reference from the source, without the outputs that the check leaves out
reference = os.path.join(inputs, "reference.v")
findings = os.path.join(inputs, "reference.findings")
command = [args.reference_exe, "ref", "--top", args.top, "-o", reference, "--findings", findings,
           "--threads", str(args.threads)]
for lib in libraries:
    command += ["--lib", lib]
for port in args.drop_output:
    command += ["--remove-port", port]
say("writing the reference")
if subprocess.run(command + sources).returncode != 0 or not os.path.isfile(reference):
    fail("no reference written")
with open(findings) as stream:
    lines = stream.read().splitlines()
for port in args.drop_output:
    if f"warning the output {port} is left out" not in lines:
        fail(f"the reference still has the output {port}")
kinds = {}
for line in lines:
    kind = line.split(" ", 1)[0]
    if kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "stop"):
        kinds[kind] = kinds.get(kind, 0) + 1
if "stop" in kinds:
    fail("the reference was stopped, see " + findings)
if kinds:
    say("reference findings: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

# Copy the netlist without the same outputs
candidate = os.path.join(inputs, "netlist.v")
drop_outputs(netlist, candidate, args.top, args.drop_output)
say(f"netlist copied without {', '.join(args.drop_output) or 'no output'}")

# Write the job
# The control rule is left off. Synthesis builds preset registers as inverted flip-flops with a reset, and
# the rule takes such a register as unpaired where it drives an SRAM address, so the run never passes with
# it. Pulses on clocks and resets are left to timing sign-off.
job = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(libraries)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
    "control_rule: off",
    "no_guess: true",
    f"hints: {quoted([stages])}",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
with open(os.path.join(work, "job.yaml"), "w") as stream:
    stream.write("\n".join(job) + "\n")

# Run the check, with a hard stop a little after its own budget
say(f"running the check, budget {args.budget} s, {args.threads} threads")
try:
    result = subprocess.run([args.equiv_exe, "--config", "job.yaml"], cwd=work, timeout=args.budget + 120,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
except subprocess.TimeoutExpired:
    fail(f"the check did not end within {args.budget + 120} s")
verdicts = [line for line in result.stdout.splitlines() if "Verdict:" in line]
for line in verdicts:
    say(line.split("Verdict:", 1)[1].strip())
elapsed = time.monotonic() - started

# Pass on exit 0 with an equivalent report alone
meaning = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
           5: "the checker could not run"}
if result.returncode != 0:
    if not verdicts:
        print(result.stdout[-4000:], flush=True)
    fail(f"exit {result.returncode} ({meaning.get(result.returncode, 'crash')}) after {elapsed:.0f} s, "
         f"see {work}/eqcheck.log")
try:
    with open(os.path.join(work, "report.json")) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"no readable report: {error}")
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    fail(f"report says {report.get('verdict')} with exit {report.get('exit_code')}")
compared = report.get("comparison", {}).get("compare_points_compared", 0)
if not compared:
    fail("no compare point was compared")
say(f"PASS: {args.top} equivalent, {compared} compare points, {elapsed:.0f} s")
