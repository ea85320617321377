#!/usr/bin/env python3
# Static drop at every corner and at the bounding case

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_current_density as layout
import ir_report

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
                "fast_1p32V_m40C": "fast_1p32V_m55C"}
IO_CORNERS = {"slow_1p08V_125C": "slow_1p08V_3p0V_125C", "typ_1p20V_25C": "typ_1p2V_3p3V_25C",
              "fast_1p32V_m40C": "fast_1p32V_3p6V_m40C"}
PART_VIEWS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
SRAMS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
NETS = ("VDD", "VSS")
BLOCK = "ecd_part"
# The kit's parasitic resistor model gives aluminium wires TC1 = 3.53e-3 per K. The technology LEF's
# resistances are taken at 25 C, the typical corner's temperature.
METAL_TC1 = 3.53e-3
METAL_REFERENCE_C = 25.0
SCALE = 1.25
# The timer gives clock pins their SDC clock's rate, which counts a gated branch as running, and keeps
# nets behind a macro's clocked outputs at no activity. The rest must carry the workload's activity.
MIN_ANNOTATED_PCT = 95.0


class RunError(Exception):
    pass


def corner_figures(corner):
    """Give a corner's supply in V and temperature in C from its name."""
    match = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        raise RunError(f"corner {corner} does not name its supply and temperature")
    volts = float(f"{match.group(1)}.{match.group(2)}")
    celsius = float(match.group(4)) * (-1 if match.group(3) else 1)
    return volts, celsius


def metal_scale(celsius):
    return 1.0 + METAL_TC1 * (celsius - METAL_REFERENCE_C)


def need(path):
    if not os.path.isfile(path):
        raise RunError(f"{path} is missing")
    return path


def liberty(corner, level, part_views):
    """List the Liberty files of one level at one corner."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    files = [os.path.join(platform, f"sg13g2_stdcell_{corner}.lib")]
    for sram in SRAMS:
        files.append(os.path.join(kit, "sg13g2_sram/lib", f"{sram}_{SRAM_CORNERS[corner]}.lib"))
    if level == "ecd_chip":
        files.append(os.path.join(kit, "sg13g2_io/lib", f"sg13g2_io_{IO_CORNERS[corner]}.lib"))
        files.append(os.path.join(part_views, f"{BLOCK}_{PART_VIEWS[corner]}.lib"))
    return [need(path) for path in files]


def run_openroad(openroad, script, folder, environment, log):
    """Run one OpenROAD session on one thread, and fail on anything short of a clean end."""
    started = time.time()
    with open(log, "w") as out:
        process = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                 cwd=folder, env={**os.environ, **environment}, stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if process.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise RunError(f"{os.path.basename(script)} failed in {folder} (exit {process.returncode}), see {log}")
    return time.time() - started


def read_power(path, block):
    """Sum an instance power table into cells, pads and the hardened block's instances, in W."""
    cells = pads = 0.0
    blocks = []
    with open(need(path), newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
                cell, kind = row["cell"], row["class"]
            except (KeyError, TypeError, ValueError):
                raise RunError(f"{path} line {number} cannot be read")
            if cell == block:
                blocks.append(row["instance"])
            elif kind.startswith("PAD"):
                pads += watts
            else:
                cells += watts
    if cells <= 0:
        raise RunError(f"{path} gives no cell power")
    return {"cells_w": cells, "pads_w": pads, "blocks": blocks}


def main():
    parser = argparse.ArgumentParser(description="static drop of both levels at every corner and at the bound")
    parser.add_argument("--part-run", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--chip-run", required=True, help="the chip's sign-off run folder")
    parser.add_argument("--part-views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    args = parser.parse_args()
    scripts = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(scripts)
    started = time.time()

    try:
        # Check the inputs
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(variable):
                raise RunError(f"{variable} is not set")
        if not 1 <= args.threads <= 64:
            raise RunError(f"--threads {args.threads} is out of range")
        runs = {"ecd_part": os.path.abspath(args.part_run), "ecd_chip": os.path.abspath(args.chip_run)}
        sdc = {"ecd_part": need(os.path.join(root, "sdc/ecd_part_func.sdc")),
               "ecd_chip": need(os.path.join(root, "sdc/ecd_chip_func.sdc"))}
        for level, run in runs.items():
            for part in ("layout/final.odb", "layout/final.def", "activity/activity.tcl"):
                need(os.path.join(run, part))
            for corner in CORNERS:
                need(os.path.join(run, "parasitics", f"{corner}.spef"))
        tech = layout.read_tech_lef(args.lef)
        ohms = tech[5]
        if not ohms:
            raise RunError(f"{args.lef} gives no RESISTANCE")
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        print(f"ir_worst: corners {', '.join(CORNERS)}, {args.threads} sessions at once, output in {out}", flush=True)

        # Report instance power at each corner, with the workload of each level's sign-off run
        jobs = []
        folder = os.path.join(out, "power")
        os.makedirs(folder, exist_ok=True)
        for level, run in runs.items():
            for corner in CORNERS:
                environment = {"IR_LIBS": " ".join(liberty(corner, level, os.path.abspath(args.part_views))),
                               "IR_ODB": os.path.join(run, "layout/final.odb"),
                               "IR_SPEF": os.path.join(run, "parasitics", f"{corner}.spef"),
                               "IR_SDC": sdc[level], "IR_ACTIVITY": os.path.join(run, "activity/activity.tcl"),
                               "IR_POWER_TABLE": f"{level}_{corner}.tsv"}
                jobs.append((level, corner, folder, environment))
        with ThreadPoolExecutor(args.threads) as pool:
            futures = {(level, corner): pool.submit(run_openroad, args.openroad, os.path.join(scripts, "ir_power.tcl"),
                                                    folder, environment,
                                                    os.path.join(folder, f"{level}_{corner}.log"))
                       for level, corner, folder, environment in jobs}
            power = {}
            for (level, corner), future in futures.items():
                seconds = future.result()
                power[(level, corner)] = read_power(os.path.join(folder, f"{level}_{corner}.tsv"), BLOCK)
                log = os.path.join(folder, f"{level}_{corner}.log")
                found = re.search(r"^ir_power: (\d+) instances; pins by the origin of their activity: (.*)$",
                                  open(log).read(), re.M)
                words = found.group(2).split() if found else []
                if not found or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
                    raise RunError(f"{log} does not count the pins by the origin of their activity")
                origins = {origin: int(count) for origin, count in zip(words[0::2], words[1::2])}
                annotated = origins["user"] + origins["clock"]
                share = 100.0 * annotated / max(sum(origins.values()), 1)
                if share < MIN_ANNOTATED_PCT:
                    raise RunError(f"only {share:.1f}% of the pins of {level} carry the workload's or their clock's "
                                   f"activity at {corner}, see {log}")
                print(f"ir_worst:   power of {level} at {corner}: {found.group(1)} instances, "
                      f"{origins['user']} pins with the workload's activity, {origins['clock']} with their clock's, "
                      f"{sum(origins.values()) - annotated} left at none ({seconds:.0f} s)", flush=True)

        # Give each corner its supply current and metal resistance
        print()
        print("Peak workload power and supply current per corner, pads left out")
        print(f"{'corner':<16} {'supply V':>8} {'temp C':>6} {'ecd_part mW':>11} {'top mW':>8} {'chip mW':>8} "
              f"{'chip mA':>8} {'metal R':>7}")
        corners = {}
        for corner in CORNERS:
            volts, celsius = corner_figures(corner)
            part_w = power[("ecd_part", corner)]["cells_w"]
            chip = power[("ecd_chip", corner)]
            if len(chip["blocks"]) != 4:
                raise RunError(f"the chip's power table at {corner} holds {len(chip['blocks'])} {BLOCK} instances")
            chip_w = chip["cells_w"] + len(chip["blocks"]) * part_w
            corners[corner] = {"volts": volts, "celsius": celsius, "part_w": part_w, "top_w": chip["cells_w"],
                               "chip_w": chip_w, "amps": chip_w / volts, "part_amps": part_w / volts,
                               "metal": metal_scale(celsius)}
            figures = corners[corner]
            print(f"{corner:<16} {volts:>8.2f} {celsius:>6.0f} {part_w * 1e3:>11.2f} {chip['cells_w'] * 1e3:>8.2f} "
                  f"{chip_w * 1e3:>8.2f} {figures['amps'] * 1e3:>8.2f} {figures['metal']:>7.3f}")

        # Bound every corner by the highest current in the most resistive metal
        # Each case is judged in percent of its own supply, the bound in that of
        # the corner whose current it takes. The percentage of the lowest supply
        # is printed beside it.
        lowest = min(corners[corner]["volts"] for corner in CORNERS)
        current_corner = max(CORNERS, key=lambda corner: corners[corner]["amps"])
        part_corner = max(CORNERS, key=lambda corner: corners[corner]["part_amps"])
        metal_corner = max(CORNERS, key=lambda corner: corners[corner]["metal"])
        if part_corner != current_corner:
            raise RunError(f"the partition draws most at {part_corner} and the chip at {current_corner}")
        print(f"ir_worst: bound: the currents of {current_corner} in the metal of {metal_corner} "
              f"(resistance x {corners[metal_corner]['metal']:.3f})")

        # Name the cases: each corner as it is, and the bound
        cases = {corner: (corner, corner) for corner in CORNERS}
        cases["bound"] = (current_corner, metal_corner)
        jobs = []
        for case, (current, metal) in cases.items():
            figures = corners[current]
            scale = corners[metal]["metal"]
            for level, run in runs.items():
                folder = os.path.join(out, case, level)
                os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
                link = os.path.join(folder, "layout")
                if os.path.islink(link):
                    os.remove(link)
                os.symlink(os.path.join(run, "layout"), link)
                table = power[(level, current)]
                block_w = figures["part_w"] if level == "ecd_chip" else 0.0
                analysis = {"name": level, "case": case, "current_corner": current, "metal_corner": metal,
                            "supply_v": figures["volts"],
                            "judge_v": figures["volts"],
                            "metal_c": corners[metal]["celsius"], "resistance_scale": scale,
                            "power_mw": (table["cells_w"] + table["pads_w"] + block_w * len(table["blocks"])) * 1e3,
                            "pad_mw": table["pads_w"] * 1e3,
                            "block_power_w": {name: block_w for name in table["blocks"]},
                            "ohms": {layer: value * scale for layer, value in ohms.items()}}
                with open(os.path.join(folder, "analysis.json"), "w") as handle:
                    json.dump(analysis, handle, indent=1)
                for net in NETS:
                    environment = {"IR_ODB": os.path.join(run, "layout/final.odb"), "IR_NET": net,
                                   "IR_RESISTANCE_SCALE": f"{scale!r}",
                                   "IR_VOLTS": f"{figures['volts']}",
                                   "IR_OHMS": " ".join(f"{layer} {value:.6g}" for layer, value in analysis["ohms"].items()),
                                   "IR_POWER_TABLE": os.path.join(out, "power", f"{level}_{current}.tsv"),
                                   "IR_BLOCK_POWER": f"{BLOCK} {block_w!r}" if block_w else ""}
                    jobs.append((case, level, net, os.path.join(folder, "ir"), environment))

        # Solve each case
        print(flush=True)
        with ThreadPoolExecutor(args.threads) as pool:
            futures = {(case, level, net): pool.submit(run_openroad, args.openroad, os.path.join(scripts, "ir_grid.tcl"),
                                                       folder, environment, os.path.join(folder, f"{net}.log"))
                       for case, level, net, folder, environment in jobs}
            for (case, level, net), future in futures.items():
                seconds = future.result()
                inputs = open(need(os.path.join(out, case, level, "ir", f"{net}.inputs"))).read().strip()
                print(f"ir_worst:   {case} {level}: {inputs} ({seconds:.0f} s)", flush=True)

        # Report each case's worst drop at margin power
        print()
        print(f"Worst static drop of each level at {SCALE:g} x peak, in mV and in percent of the case's own supply "
              f"and of {lowest:g} V")
        print(f"{'case':<16} {'level':<9} {'net':<4} {'supply V':>8} {'metal R':>7} {'mA':>7} {'mV':>7} "
              f"{'% own':>6} {'% ' + format(lowest, 'g') + ' V':>8}")
        sums = {}
        for case, (current, metal) in cases.items():
            volts = corners[current]["volts"]
            for level in runs:
                analysis = json.load(open(os.path.join(out, case, level, "analysis.json")))
                milliamps = (analysis["power_mw"] - analysis["pad_mw"]) / volts * SCALE
                for net in NETS:
                    folder = os.path.join(out, case, level, "ir")
                    if "SCRIPT FINISHED" not in open(need(os.path.join(folder, f"{net}.log"))).read():
                        raise RunError(f"{folder}/{net}.log has no complete IR report")
                    points = ir_report.read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net, volts)
                    millivolts = max(point[4] for point in points) * 1e3 * SCALE
                    print(f"{case:<16} {level:<9} {net:<4} {volts:>8.2f} {corners[metal]['metal']:>7.3f} "
                          f"{milliamps:>7.1f} {millivolts:>7.3f} {millivolts / volts / 10:>6.3f} "
                          f"{millivolts / lowest / 10:>8.3f}")
                    sums.setdefault((case, net), [0.0, volts])[0] += millivolts
        print()
        print(f"Both levels added, in mV and in percent of the case's own supply and of {lowest:g} V")
        for (case, net), (millivolts, volts) in sums.items():
            print(f"{case:<16} {net:<4} {millivolts:>7.3f} {millivolts / volts / 10:>6.3f} "
                  f"{millivolts / lowest / 10:>8.3f}")
    except (RunError, layout.CheckError, ir_report.ReportError) as error:
        print(f"FAIL: {error}")
        return 1

    print()
    print(f"ir_worst: done in {time.time() - started:.0f} s; each case is judged in percent of its own "
          f"supply, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
