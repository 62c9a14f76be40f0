#!/usr/bin/env python3
"""Standard-cell power of the top with every lane disarmed, against full load."""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

import vcd_window

LIMIT = 0.15
BENCH = "tests/power/trg_top_power_tb.v"
SCOPE = "trg_top_power_tb/dut"


def fail(message):
    print(f"idle_power: FAIL, {message}")
    sys.exit(1)


def power(level, design, vcd, scope, stopped, log, timeout):
    environment = dict(os.environ, LEVEL=level, DESIGN=design, VCD=vcd, SCOPE=scope, STOPPED=str(int(stopped)))
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/checks/power.tcl"],
                             env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad on {scope} ran past {timeout} s")
    with open(log, "w") as file:
        file.write(run.stdout + run.stderr)
    match = re.search(r"own cells (\S+) W", run.stdout)
    annotated = re.search(r"activity on \d+ of \d+ pins \((\S+)%\)", run.stdout)
    if run.returncode or not match:
        fail(f"openroad on {scope} did not report power, see {log}")
    if not annotated:
        fail(f"no activity annotation count for {scope}, see {log}")
    return float(match.group(1)), float(annotated.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-design", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=int, default=50, help="sample clock cycles in each window")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--fault", action="store_true", help="leave every lane armed in the idle window")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp", "openroad"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    inputs = [options.top_design, options.top_netlist, options.tile_design, options.tile_netlist, BENCH]
    for path in inputs + options.cells:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(options.out, exist_ok=True)
    out = os.path.abspath(options.out)

    # simulation of both levels' netlists
    binary = os.path.join(out, "power.vvp")
    sources = [os.path.abspath(path) for path in options.cells + [options.tile_netlist, options.top_netlist, BENCH]]
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "trg_top_power_tb"] + sources,
                           capture_output=True, text=True, timeout=options.timeout)
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode:
        fail(f"iverilog stopped, see {out}/build.log")
    arguments = [f"+window={options.window}"] + (["+fault"] if options.fault else [])
    try:
        run = subprocess.run(["vvp", "-n", binary] + arguments, capture_output=True, text=True,
                             cwd=out, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {options.timeout} s")
    with open(os.path.join(out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    windows = {name: (float(start), float(end))
               for name, start, end in re.findall(r"^POWER window (armed|idle) ([\d.]+) ([\d.]+)$", run.stdout, re.M)}
    if run.returncode or "POWER done" not in run.stdout or set(windows) != {"armed", "idle"}:
        fail(f"simulation did not finish both windows, see {out}/run.log")
    for line in run.stdout.splitlines():
        if line.startswith("POWER note"):
            print("idle_power:", line[len("POWER note "):])
    try:
        vcd_window.cut(os.path.join(out, "activity.vcd"),
                       {os.path.join(out, f"{name}.vcd"): times for name, times in windows.items()})
    except ValueError as error:
        fail(str(error))

    # power of the top's own cells and of each tile, in each window
    tiles = [f"u_tile{index}" for index in range(8)]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for window in windows:
            vcd = os.path.join(out, f"{window}.vcd")
            clocks = {(tuple(SCOPE.split("/")) + (tile,), "clk"): tile for tile in tiles}
            try:
                edges = {clocks[key]: count for key, count in vcd_window.changes(vcd, clocks).items()}
            except ValueError as error:
                fail(str(error))
            stopped = [tile for tile in tiles if edges[tile] == 0]
            print(f"idle_power: {window:5s} tile clocks stopped: {' '.join(stopped) or 'none'}")
            jobs[window, "top"] = pool.submit(power, "trg_top", options.top_design, vcd, SCOPE, False,
                                              os.path.join(out, f"{window}_top.log"), options.timeout)
            for tile in tiles:
                jobs[window, tile] = pool.submit(power, "trg_tile", options.tile_design, vcd, f"{SCOPE}/{tile}",
                                                 tile in stopped, os.path.join(out, f"{window}_{tile}.log"),
                                                 options.timeout)
    totals = {}
    for window in windows:
        figures = {part: jobs[window, part].result() for part in ["top"] + tiles}
        for part, (watts, annotated) in figures.items():
            if annotated < 95:
                fail(f"only {annotated}% of the pins of {part} have activity in the {window} window")
        top = figures["top"][0]
        tile_sum = sum(figures[tile][0] for tile in tiles)
        totals[window] = top + tile_sum
        print(f"idle_power: {window:5s} top {1e3 * top:8.3f} mW  tiles {1e3 * tile_sum:8.3f} mW  "
              f"total {1e3 * totals[window]:8.3f} mW")
    if totals["armed"] <= 0:
        fail("full load is zero")
    ratio = totals["idle"] / totals["armed"]
    print(f"idle_power: idle is {100 * ratio:.1f}% of full load (limit {100 * LIMIT:.0f}%)")
    if ratio > LIMIT:
        fail(f"idle power over {100 * LIMIT:.0f}% of full load")
    print("idle_power: PASS")


if __name__ == "__main__":
    main()
