#!/usr/bin/env python3
"""Per-view figures from fresh OpenROAD sessions on sign-off's extracted SPEF, for every mode of a sign-off
configuration with that mode's own SDC files.

Fanout is left to sign-off's electrical check: sta::max_fanout_violation_count crashes in this OpenROAD.
"""
import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CORNERS = {
    "slow": ("slow_1p08V_125C", ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                                 f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"]),
    "fast": ("fast_1p32V_m40C", ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                                 f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_fast_1p32V_m55C.lib"]),
}
FIGURES = ["setup_wns", "setup_tns", "setup_count", "hold_wns", "hold_tns", "hold_count",
           "max_slew", "max_capacitance", "setup_tns_macro"]


def modes(config):
    data = tomllib.loads(pathlib.Path(config).read_text())
    found = {}
    for mode in data.get("mode", []):
        files = mode.get("sdc")
        files = [files] if isinstance(files, str) else files
        if not files:
            raise SystemExit(f"{config}: mode {mode['name']} has no SDC")
        for sdc in files:
            if not pathlib.Path(sdc).is_file():
                raise SystemExit(f"{config}: mode {mode['name']}: {sdc} not found")
        found[mode["name"]] = files
    if not found:
        raise SystemExit(f"{config}: no [[mode]]")
    return found


def view(odb, sdc, mode, corner, parasitics):
    name, libs = CORNERS[corner]
    spef = pathlib.Path(parasitics) / f"{name}.spef"
    if not spef.exists():
        raise SystemExit(f"{spef}: no extracted SPEF; run signoff's timing group first")
    env = dict(os.environ, VIEW_ODB=str(odb), VIEW_SDC=" ".join(sdc), VIEW_SPEF=str(spef),
               VIEW_LIBS=" ".join(os.path.expandvars(lib) for lib in libs))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "view_timing.tcl")],
                         env=env, capture_output=True, text=True, timeout=3600)
    found = {}
    for line in run.stdout.splitlines():
        if line.startswith("FIGURE "):
            _, key, value = line.split()
            found[key] = float(value)
    missing = [key for key in FIGURES if key not in found]
    if run.returncode or missing:
        raise SystemExit(f"{mode}_{corner}: session failed (exit {run.returncode}, missing {missing})\n"
                         + run.stdout[-2000:] + run.stderr[-2000:])
    return f"{mode}_{corner}", found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("parasitics", help="sign-off's parasitics folder")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, whose modes are timed")
    parser.add_argument("--json")
    args = parser.parse_args()

    sdcs = modes(args.signoff)
    jobs = [(mode, corner) for mode in sdcs for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(len(jobs)) as pool:
        results = dict(pool.map(lambda job: view(args.odb, sdcs[job[0]], job[0], job[1], args.parasitics), jobs))

    print("| view | " + " | ".join(FIGURES) + " |")
    print("|" + "---|" * (len(FIGURES) + 1))
    for name, figures in sorted(results.items()):
        print(f"| {name} | " + " | ".join(f"{figures[key]:g}" for key in FIGURES) + " |")
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(results, indent=2) + "\n")


if __name__ == "__main__":
    sys.exit(main())
