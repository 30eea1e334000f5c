#!/usr/bin/env python3
"""Four-state reset check of dmap with Icarus Verilog."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"RESET FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True)
    return result.returncode, Path(log).read_text()


def out_lanes(rtl_dir):
    package = (rtl_dir / "dmap_pkg.sv").read_text()
    match = re.search(r"LLR_LANES\s*=\s*(\d+)", package)
    if not match:
        fail("no LLR_LANES in dmap_pkg")
    return min(2, int(match.group(1)))


# Yosys elaborates the RTL with the flow's front end and writes it out as
# plain Verilog with every flop and memory intact. Only the clock gate and the
# SRAM stay instances, which take the bench's models.
def elaborate(sources, build, flow_home):
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"
    netlist = build / "dmap_elaborated.v"
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {library}/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
        f"read_liberty -lib {library}/fakeram_256x64.lib",
        "read_slang --ignore-assertions --top dmap --blackboxed-module fakeram_256x64 "
        + " ".join(map(str, sources)),
        "setattr -unset init",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ]) + "\n")
    code, log = run(["yosys", "-m", "slang", "-q", "-s", str(script)], build / "elaborate.log")
    if code != 0:
        print(log[-3000:])
        fail("Yosys could not elaborate the RTL")
    if re.search(r"^\s*initial\b", netlist.read_text(), re.M):
        fail("the elaborated copy gives some state an initial value")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"),
                        help="folder holding the files of design.json's list")
    parser.add_argument("--build", default=str(ROOT / "build/checks/reset"))
    parser.add_argument("--elaborated", action="store_true",
                        help="simulate a Yosys elaboration of the RTL in place of the RTL")
    parser.add_argument("--core-reset-cycles", type=int, default=4)
    parser.add_argument("--apb-reset-cycles", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    rtl_dir = Path(args.rtl_dir).resolve()
    design = json.loads((ROOT / "design.json").read_text())
    sources = [rtl_dir / Path(name).name for name in design["files"]]
    for source in sources:
        if not source.is_file():
            fail(f"no {source}")

    if args.elaborated:
        print(f"Source: Yosys elaboration of {rtl_dir}")
        design_files = [elaborate(sources, build, flow_home)]
    else:
        print(f"Source: RTL in {rtl_dir}")
        design_files = sources

    # Icarus can't run the combiner's concurrent assertions, which the main
    # bench and sign-off run, so it elaborates only the assertions it supports
    bench = build / "reset_x_tb.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(bench), "-s", "reset_x_tb",
               f"-Preset_x_tb.OUT_LANES={out_lanes(rtl_dir)}",
               f"-Preset_x_tb.CORE_RESET_CYCLES={args.core_reset_cycles}",
               f"-Preset_x_tb.APB_RESET_CYCLES={args.apb_reset_cycles}",
               *map(str, design_files), str(ROOT / "tb/models/fakeram_256x64.sv"),
               str(ROOT / "checks/icg_model.v"), str(ROOT / "checks/reset_x_tb.sv")]
    code, log = run(command, build / "iverilog.log")
    print(log.rstrip())
    if code != 0:
        fail(f"Icarus did not compile the design ({len(log.splitlines())} lines of messages)")
    # A port of another width is only a warning, but it leaves bits floating
    if re.search(r"[Pp]ort .* expects .* bits", log):
        fail("a port width differs between the bench and the design")

    code, log = run(["vvp", "-n", str(bench)], build / "vvp.log")
    print(log.rstrip())
    print(f"Reset check: {time.time() - start:.0f} s")
    if code != 0 or "RESET PASS" not in log.splitlines():
        fail("see above")


if __name__ == "__main__":
    main()
