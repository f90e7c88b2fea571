#!/usr/bin/env python3
# =============================================================================
# liberty_check.py
# Timing view port arcs against flat timing
# =============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

JUDGED = ("setup", "hold", "clock_to_output_late")
HEADER_KEYS = ("spef_warnings", "sdc_unmatched", "inputs", "outputs")
LISTED_MISSES = 40


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["pme_lane", "pme_top"])
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--early-liberty")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def run_side(args, side, work, threads):
    figures = work / f"{side}.txt"
    log = work / f"{side}.log"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CHECK_SIDE="flat" if side == "flat" else "view",
                       CHECK_LEVEL=args.level,
                       CORNER=args.corner,
                       CHECK_SDC=args.sdc,
                       CHECK_LIBERTY=args.early_liberty if side == "early_view" else args.liberty,
                       CHECK_FIGURES=str(figures),
                       LANE_NETLIST=args.lane_netlist,
                       LANE_SPEF=args.lane_spef,
                       TOP_NETLIST=args.top_netlist or "",
                       TOP_SPEF=args.top_spef or "")
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(Path(__file__).with_name("liberty_check.tcl"))]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return None, f"{side} session timed out after {args.timeout} s (see {log})"
    except OSError as error:
        return None, f"{side} session did not start: {error}"
    if code != 0:
        return None, f"{side} session exited with {code} (see {log})"
    return read_figures(figures, log)


def read_figures(figures, log):
    if not figures.exists():
        return None, f"no figures in {figures} (see {log})"
    header = {}
    arcs = {}
    ended = False
    for number, line in enumerate(figures.read_text().splitlines(), 1):
        fields = line.split()
        if fields == ["end"]:
            ended = True
        elif len(fields) == 2 and fields[0] in HEADER_KEYS:
            header[fields[0]] = int(fields[1])
        elif len(fields) == 6 and fields[0] == "arc":
            arcs[tuple(fields[1:5])] = float(fields[5])
        else:
            return None, f"{figures}:{number}: unparsed line '{line}'"
    if not ended:
        return None, f"{figures} ends early (see {log})"
    return (header, arcs), None


def main():
    args = arguments()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report_path = work / "report.txt"
    report_path.unlink(missing_ok=True)

    lines = [f"Liberty check of {args.level} at {args.corner}",
             f"view          {args.liberty}"]
    inputs = [args.liberty, args.sdc, args.lane_netlist, args.lane_spef]
    view_sides = ["view"]
    if args.early_liberty is not None:
        lines.append(f"early view    {args.early_liberty}")
        inputs.append(args.early_liberty)
        view_sides.append("early_view")
    lines += [f"lane netlist  {args.lane_netlist}", f"lane SPEF     {args.lane_spef}"]
    if args.level == "pme_top":
        lines += [f"top netlist   {args.top_netlist}", f"top SPEF      {args.top_spef}"]
        inputs += [args.top_netlist, args.top_spef]
    lines += [f"SDC           {args.sdc}", f"tolerance     {args.tolerance:.1f} ps", ""]

    failures = []
    missing = [path for path in inputs if not path or not Path(path).is_file()]
    sides = {}
    if missing:
        failures.append(f"missing inputs: {' '.join(str(path) for path in missing)}")
    else:
        # -------------------------------------------------------------------
        # Flat layout beside the views, which take their turns
        # -------------------------------------------------------------------
        threads = max(1, args.threads // 2)

        def run_views():
            return [(side, run_side(args, side, work, threads)) for side in view_sides]

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            flat_future = pool.submit(run_side, args, "flat", work, threads)
            views_future = pool.submit(run_views)
        for side, (figures, error) in [("flat", flat_future.result())] + views_future.result():
            if error:
                failures.append(error)
            else:
                sides[side] = figures

    if len(sides) == 1 + len(view_sides):
        flat_header, flat = sides["flat"]
        view_header, view = sides["view"]
        if flat_header.get("spef_warnings", 1):
            failures.append(f"{flat_header.get('spef_warnings', 'unknown')} warnings while reading the SPEF")
        for side in sides:
            header = sides[side][0]
            if header.get("sdc_unmatched", 1):
                failures.append(f"{header.get('sdc_unmatched', 'unknown')} unmatched SDC names on the "
                                f"{side.replace('_', ' ')} side")

        # The early clock to output is read from the early view when there is one
        judged = JUDGED
        if "early_view" in sides:
            judged = JUDGED + ("clock_to_output_early",)
            early_header, early = sides["early_view"]
            view = {key: value for key, value in view.items() if key[2] != "clock_to_output_early"}
            view.update((key, value) for key, value in early.items() if key[2] == "clock_to_output_early")

        # -------------------------------------------------------------------
        # Arcs by kind
        # -------------------------------------------------------------------
        lines.append("1. Port arcs, view less flat (ps)")
        lines.append(f"   {'arc':<24} {'count':>6} {'min':>8} {'max':>8}   worst")
        misses = []
        for kind in JUDGED + ("clock_to_output_early",):
            keys = sorted(key for key in set(flat) | set(view) if key[2] == kind)
            offsets = []
            for key in keys:
                if key not in view or key not in flat:
                    where = "view" if key not in view else "flat timing"
                    if kind in judged:
                        misses.append((float("inf"), f"{' '.join(key)}: no arc in the {where}"))
                    continue
                offset = view[key] - flat[key]
                offsets.append((offset, key))
                if kind in judged and abs(offset) > args.tolerance:
                    misses.append((abs(offset), f"{' '.join(key)}: view {view[key]:.2f}, flat {flat[key]:.2f}, "
                                                f"off by {offset:+.2f}"))
            if offsets:
                low = min(offsets)[0]
                high = max(offsets)[0]
                worst = max(offsets, key=lambda item: abs(item[0]))[1]
                lines.append(f"   {kind:<24} {len(offsets):>6} {low:>8.2f} {high:>8.2f}   "
                             f"{worst[0]} {worst[1]} {worst[3]}")
            else:
                lines.append(f"   {kind:<24} {0:>6} {'-':>8} {'-':>8}")
                if kind in judged:
                    failures.append(f"no {kind} arc to compare")
        lines.append("")
        lines.append(f"   Ports: {flat_header.get('inputs')} data inputs and {flat_header.get('outputs')} outputs "
                     f"in the flat netlist, {view_header.get('inputs')} and {view_header.get('outputs')} "
                     f"in the view.")
        if "early_view" in sides:
            if (early_header.get("inputs"), early_header.get("outputs")) != \
                    (view_header.get("inputs"), view_header.get("outputs")):
                failures.append(f"the early view has {early_header.get('inputs')} data inputs and "
                                f"{early_header.get('outputs')} outputs, the view {view_header.get('inputs')} "
                                f"and {view_header.get('outputs')}")
            lines.append("   The early clock to output is the early view's, read at the same load as the late one.")
        else:
            lines.append("   The early clock to output is listed but not judged: write_timing_model keeps only")
            lines.append("   the late one, so a receiver's hold check reads the view's early arrival this much late.")
        lines.append("")

        lines.append(f"2. Arcs beyond {args.tolerance:.1f} ps or on one side only ({len(misses)})")
        misses.sort(key=lambda miss: -miss[0])
        lines += [f"   {text}" for _, text in misses[:LISTED_MISSES]]
        if len(misses) > LISTED_MISSES:
            lines.append(f"   and {len(misses) - LISTED_MISSES} more")
        lines.append("")
        if misses:
            failures.append(f"{len(misses)} arcs beyond the tolerance or on one side only")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"LIBERTY CHECK {args.level} {args.corner} {verdict}")
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
