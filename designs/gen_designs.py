#!/usr/bin/env python3
"""Write designs/ofe_top.json and designs/ofe_tile.json from the files under rtl/ and tb/."""

import glob
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TILE_MODULES = {"ofe_tile", "ofe_tile_lane"}
TILE_SHARED = ["rtl/ofe_clock_gate.sv", "rtl/ofe_sync.sv", "rtl/ofe_sram_256x128.sv", "rtl/ofe_sram_256x64.sv"]
TILE_RUNS = ["+test=workload", "+test=edges", "+test=omega"]


def bench_runs():
    runs = []
    for line in open(ROOT / "tests/bench/runs.txt"):
        line = line.split("#")[0].split()
        if line:
            runs.append(" ".join(line[1:]))
    return runs


def sources(pattern):
    return sorted(str(Path(name).relative_to(ROOT)) for name in glob.glob(str(ROOT / pattern)))


def tile_file(name):
    stem = Path(name).stem
    return stem in TILE_MODULES or (stem.startswith("ofe_tile_") and stem != "ofe_tile_link")


def main():
    package = "rtl/ofe_pkg.sv"
    rtl = [package] + [name for name in sources("rtl/*.sv") if name != package]
    bench = ["tb/ofe_tb.sv"] + sources("tb/ofe_tb_*.sv")
    tile = [package] + [name for name in rtl if tile_file(name)] + TILE_SHARED
    clk = {"port": "clk", "period_ns": 0.962, "target_ns": 0.962}
    hclk = {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
    common = {
        "inc": [],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "spec": "doc/specification.rst",
        "model": "model/ofe_model.py",
        "platform": "asap7",
        "goal": {"figure": "bench_block_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }

    top = dict(common)
    top.update({
        "top": "ofe_top",
        "files": rtl,
        "clocks": [clk, hclk],
        "more_resets": [{"port": "hresetn", "active": "low", "sync": True}],
        "bench": {"top": "ofe_tb", "files": bench, "inc": [], "data": ["tests/cases"],
                  "seconds": 40, "timescale": "1ns/1ps", "plusargs": bench_runs()},
        "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "ofe_tile"],
        "flow": {"config": "Makefile", "sdc": ["flow/sdc/ofe_top.func.sdc"]},
    })

    block = dict(common)
    block.update({
        "top": "ofe_tile",
        "files": tile,
        "clocks": [clk],
        "bench": {"top": "ofe_tb", "files": [name for name in rtl if name not in tile] + bench,
                  "inc": [], "data": ["tests/cases"], "instance": "dut.u_tile0",
                  "timescale": "1ns/1ps", "plusargs": TILE_RUNS},
        "macros": ["fakeram_256x128", "fakeram_256x64"],
        "flow": {"config": "Makefile", "sdc": ["flow/sdc/ofe_tile.func.sdc"]},
    })

    for name, design in (("ofe_top", top), ("ofe_tile", block)):
        with open(ROOT / "designs" / f"{name}.json", "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
