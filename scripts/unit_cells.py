#!/usr/bin/env python3
"""Writes the block plan's table of synthesized cells per unit, from a Yosys synthesis that keeps the hierarchy.

Usage: python3 scripts/unit_cells.py [--out build/unit_cells]
"""

import argparse
import json
import os
import subprocess
import sys
from collections import Counter
from pathlib import Path

# plan units and the RTL instances that make them, by instance path
UNITS = [
    ("lane_array", ["u_front.u_lane_array"]),
    ("code_gen (code walker)", ["u_front.u_code_walker"]),
    ("replay, carrier_nco, sample_broadcast", ["u_front.u_replay", "u_front.u_carrier_nco", "u_front.u_sample_broadcast"]),
    ("psum_writer", ["u_front.u_psum_writer"]),
    ("doppler_fft", ["u_back.u_fft"]),
    ("noise_norm", ["u_back.u_norm"]),
    ("llr_update", ["u_back.u_test"]),
    ("report_queue", ["u_back.u_queue"]),
    ("survivor_list", ["u_control.u_survivor_list"]),
    ("sequencer, phase_loader", ["u_control.u_sequencer", "u_control.u_phase_loader"]),
    ("l5_select", ["u_control.u_l5_select"]),
    ("core_status", ["u_control.u_core_status"]),
    ("l1_capture, l5_capture", ["u_l1_capture", "u_l5_capture"]),
    ("capture links", ["u_l1_link", "u_l5_link"]),
    ("ring_node", ["u_ring_node"]),
    ("ring link and status snapshots", ["u_ring_link", "u_core_status_sync", "u_l1_status_sync", "u_l5_status_sync"]),
    ("clock_reset", ["u_clock_reset", "u_l5_stopped_sync", "u_l5_stopped_ring_sync"]),
]

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


def synthesize(root, out):
    files = json.loads((root / "design.json").read_text())["files"]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    macros = [kit / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
              for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")]
    # ABC runs the flow's own area script at the core period, as synthesis in
    # the flow does, so that the counts without buffers are comparable.
    abc_script = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "scripts/abc_area.script"
    (out / "abc.constr").write_text("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
    script = "\n".join([
        f"read_liberty -lib {liberty}",
        *[f"read_liberty -lib {macro}" for macro in macros],
        f"read_slang --keep-hierarchy --top karajo_acq {' '.join(str(root / name) for name in files)}",
        "hierarchy -check -top karajo_acq",
        "synth -top karajo_acq",
        f"dfflibmap -liberty {liberty}",
        "opt",
        "setundef -zero",
        f"abc -script {abc_script} -liberty {liberty} -constr {out / 'abc.constr'} -D 8333",
        "opt_clean -purge",
        f"stat -liberty {liberty}",
        f"write_json {out / 'units.json'}",
    ])
    (out / "units.ys").write_text(script + "\n")
    with open(out / "yosys.log", "w") as log:
        done = subprocess.run(["yosys", "-q", "-s", str(out / "units.ys")], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"yosys failed, see {out / 'yosys.log'}")
    return json.loads((out / "units.json").read_text())["modules"]


def totals(modules):
    """Library cells of each module, its submodules included."""
    memo = {}

    def count(name):
        if name not in memo:
            cells = Counter()
            for cell in modules[name]["cells"].values():
                kind = cell["type"]
                if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                    cells.update(count(kind))
                else:
                    cells[kind] += 1
            memo[name] = cells
        return memo[name]

    return count


def instance_module(modules, path):
    module = "karajo_acq"
    for name in path.split("."):
        cells = modules[module]["cells"]
        if name not in cells:
            sys.exit(f"no instance {name} in {module}")
        module = cells[name]["type"]
    return module


def plain(cells):
    """Standard cells without macros, buffers and ties."""
    return sum(number for kind, number in cells.items()
               if kind.startswith("sg13g2_") and not kind.startswith(BUFFERS) and "tie" not in kind)


def flops(cells):
    return sum(number for kind, number in cells.items() if kind.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dll")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit_cells")
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    modules = synthesize(root, out)
    count = totals(modules)

    whole = count("karajo_acq")
    listed = Counter()
    print(f"{'unit':40s} {'cells':>7s} {'flops':>6s}")
    for unit, paths in UNITS:
        cells = Counter()
        for path in paths:
            cells.update(count(instance_module(modules, path)))
        listed.update(cells)
        print(f"{unit:40s} {plain(cells):7d} {flops(cells):6d}")
    rest = whole - listed
    print(f"{'top level and wrappers':40s} {plain(rest):7d} {flops(rest):6d}")
    print(f"{'total':40s} {plain(whole):7d} {flops(whole):6d}")
    buffers = sum(number for kind, number in whole.items() if kind.startswith(BUFFERS))
    print(f"buffers {buffers}, macros {sum(n for kind, n in whole.items() if kind.startswith('RM_'))}")


if __name__ == "__main__":
    main()
