#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import re

from netlist_sim import ROOT, TOOLS, Runner

runner = Runner("fourstate")
log = runner.log
fail = runner.fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist of attn_engine; the RTL when absent")
    parser.add_argument("--part", help="netlist of attn_part, for the four copies in the top netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the simulation")
    arguments = runner.parse(parser)

    # Collect the sources
    sources = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram*.v")))
    if arguments.netlist:
        for path in filter(None, [arguments.part, arguments.netlist]):
            if not os.path.exists(path):
                fail(f"no netlist {path}")
        header = open(arguments.netlist).read(200000)
        match = re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", header)
        if not match:
            fail(f"{arguments.netlist}: no scan_in port")
        chains = int(match.group(1)) + 1
        models = os.path.join(arguments.out, "cells.v")
        runner.write_models(models, False)
        sources = [models] + sources + [path for path in (arguments.part, arguments.netlist) if path]
        log(f"netlist {arguments.netlist}, {chains} scan ports, partition {arguments.part}")
    else:
        design = json.load(open(os.path.join(ROOT, "designs", "attn_engine.json")))
        sources += [os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_L.v")]
        sources += [os.path.join(ROOT, path) for path in design["files"]]
        text = open(os.path.join(ROOT, "rtl", "top", "attn_engine.sv")).read()
        match = re.search(r"input\s+logic\s*\[(\d+):0\]\s*scan_in", text)
        if not match:
            fail("rtl/top/attn_engine.sv: no scan_in port")
        chains = int(match.group(1)) + 1
        log(f"RTL of attn_engine, {chains} scan ports")
    sources.append(os.path.join(TOOLS, "fourstate.sv"))

    # Build and run with Icarus
    binary = os.path.join(arguments.out, "fourstate.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "fourstate_tb",
               f"-Pfourstate_tb.SCAN_CHAINS={chains}", "-o", binary] + sources
    build_time = runner.run(command, os.path.join(arguments.out, "build.log"), arguments.limit)
    log(f"built with Icarus in {build_time:.0f} s")
    simulation_log, text = runner.simulate(["vvp", "-n", binary] + arguments.plusarg, arguments.out, arguments.limit)
    if "FOURSTATE PASS" not in text or "FOURSTATE FAIL" in text:
        fail(f"the simulation did not pass, see {simulation_log}")
    print("FOURSTATE PASS", flush=True)


if __name__ == "__main__":
    main()
