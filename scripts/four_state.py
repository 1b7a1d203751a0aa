#!/usr/bin/env python3
# Four-state check after reset

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "four_state"
LEVELS = ("bfd_engine", "bfd_cluster")
REVISIONS = ("A", "B")

# One control register per level loses its reset in the --break copy. The file is
# found by name in the level's source list, so revision B breaks its patched copy.
BREAKS = {
    "bfd_engine": (
        "bfd_channel_buffer.v",
        r"(if \(!rst_n\) begin\s*)state <= FREE;",
        r"\1state <= state;",
        "the buffer state register of bfd_channel_buffer",
    ),
    "bfd_cluster": (
        "bfd_async_fifo.v",
        r"read_ptr <= \{\(ADDR_WIDTH \+ 1\)\{1'b0\}\};",
        "read_ptr <= read_ptr;",
        "the read pointer of bfd_async_fifo",
    ),
}


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def existing(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# Revision B's design descriptions list the patched copy that make revb-rtl writes.
def design_name(level, revision):
    return level if revision == "A" else f"{level}_eco"


def level_sources(level, revision):
    name = design_name(level, revision)
    design = json.loads(existing(ROOT / "designs" / f"{name}.json").read_text())
    sources = []
    for file in design["files"]:
        path = ROOT / file
        if not path.is_file():
            hint = ", made by make revb-rtl" if revision == "B" else ""
            raise CheckError(f"missing file {file}{hint}")
        sources.append(path)

    config = tomllib.loads(existing(ROOT / "signoff" / f"{name}.toml").read_text())
    models = []
    for macro in config.get("macro", []):
        for pattern in macro.get("model", []):
            matches = sorted(glob.glob(str(ROOT / os.path.expandvars(pattern))))
            if not matches:
                raise CheckError(f"no model file matches {pattern} for macro {macro['name']}")
            models.extend(Path(match) for match in matches)
    return sources, models


# The clock-gate wrapper instantiates the kit's ICG, so its functional model
# comes from the kit's own cell library, read as a library file.
def kit_cell_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    pattern = Path(flow_home) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v"
    matches = sorted(glob.glob(str(pattern)))
    if len(matches) != 1:
        raise CheckError(f"expected one kit sequential cell model at {pattern}, found {len(matches)}")
    return Path(matches[0])


def break_copy(level, sources, work):
    name, pattern, replacement, what = BREAKS[level]
    matches = [source for source in sources if source.name == name]
    if len(matches) != 1:
        raise CheckError(f"expected one {name} in the level's sources, found {len(matches)}")
    original = matches[0]
    text, count = re.subn(pattern, replacement, original.read_text(), count=1)
    if count != 1:
        raise CheckError(f"the reset to remove was not found in {shown(original)}")
    copy = work / original.name
    copy.write_text(text)
    say(f"   break: {shown(original)} copied to {shown(copy)} with the reset of {what} removed")
    return [copy if source == original else source for source in sources]


# Stream the tool's output to its log, and kill it when the time is up.
def run(command, log, timeout):
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip("\n"))
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log.relative_to(ROOT)}")
    return process.returncode, lines, time.monotonic() - start


def check_level(level, revision, broken, timeout, idle_cycles):
    folder = design_name(level, revision)
    work = BUILD / (f"{folder}.break" if broken else folder)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    sources, models = level_sources(level, revision)
    if broken:
        sources = break_copy(level, sources, work)
    bench = existing(ROOT / "tb" / "four_state" / f"{level}_x_tb.v")
    cells = kit_cell_models()
    table = existing(ROOT / "tests" / "cases" / "code_table.hex")

    # compile
    say(f"   compile: {len(sources)} sources, {len(models)} macro models, kit cells {cells.name}")
    image = work / "sim.vvp"
    command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-s", f"{level}_x_tb",
               "-o", str(image), str(bench)]
    command += [str(path) for path in sources + models]
    command += ["-l", str(cells)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    status, lines, compile_seconds = run(command, work / "compile.log", timeout)

    # Icarus cannot model edge-sensitive ifnone paths in the kit's specify
    # blocks; they carry timing only, and this simulation has no delays.
    specify = [line for line in lines if str(cells) in line and "ifnone with an edge-sensitive path" in line]
    for line in lines:
        if line not in specify:
            say(f"   {line}")
    if specify:
        say(f"   note: {len(specify)} specify paths of the kit's cell models not supported by Icarus (timing only)")
    if status != 0 or not image.is_file():
        raise CheckError(f"compile failed (exit {status}), see {(work / 'compile.log').relative_to(ROOT)}")
    say(f"   compiled in {compile_seconds:.1f} s")

    # simulate
    command = ["vvp", "-n", str(image), f"+table={table}", f"+idle_cycles={idle_cycles}"]
    (work / "run.cmd").write_text(" ".join(command) + "\n")
    status, lines, run_seconds = run(command, work / "run.log", timeout)
    for line in lines:
        say(f"   {line}")
    say(f"   simulated in {run_seconds:.1f} s")
    if status != 0:
        raise CheckError(f"simulation exited with {status}, see {(work / 'run.log').relative_to(ROOT)}")
    if "FOUR-STATE PASS" in lines:
        return "PASS", "no control output unknown"
    if not any(line.startswith("FOUR-STATE FAIL") for line in lines):
        raise CheckError(f"simulation gave no verdict, see {(work / 'run.log').relative_to(ROOT)}")
    unknown = [line.split(":")[0].removeprefix("CHECK ") for line in lines
               if line.startswith("CHECK") and "UNKNOWN" in line]
    errors = [line.removeprefix("ERROR: ") for line in lines if line.startswith("ERROR")]
    reasons = []
    if unknown:
        reasons.append(f"unknown after reset: {', '.join(unknown)}")
    reasons.extend(errors)
    return "FAIL", "; ".join(reasons)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output unknown after reset")
    parser.add_argument("--level", action="append", choices=LEVELS,
                        help="level to check, may be repeated (default: both)")
    parser.add_argument("--revision", choices=REVISIONS, default="A",
                        help="B reads designs/LEVEL_eco.json, whose sources make revb-rtl writes (default A)")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="simulate a copy of one RTL file with a control register's reset removed")
    parser.add_argument("--idle-cycles", type=int, default=300,
                        help="core cycles after reset before the configuration packet")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each compile and run")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            say(f"four_state: {tool} not found")
            return 2

    results = {}
    revision = arguments.revision
    for level in arguments.level or LEVELS:
        say(f"== {level} revision {revision}{' (broken copy)' if arguments.broken else ''}")
        start = time.monotonic()
        try:
            results[level] = check_level(level, revision, arguments.broken, arguments.timeout,
                                         arguments.idle_cycles)
        except CheckError as error:
            results[level] = ("ERROR", str(error))
        say(f"== {level} revision {revision} {results[level][0]}: {results[level][1]} "
            f"({time.monotonic() - start:.0f} s)")

    for level, (result, detail) in results.items():
        say(f"four_state {level} revision {revision}: {result} ({detail})")
    if all(result == "PASS" for result, _ in results.values()):
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
