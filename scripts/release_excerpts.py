#!/usr/bin/env python3
"""Cut a release run's report excerpts from its build folder.

Usage: scripts/release_excerpts.py BUILD RUN [WHAT] > runs/reports/RUN-release-excerpts.txt

WHAT names the run in the first line; by default it is a release run
(make signoff on a clean clone).

Each section names the file it is cut from; lines are copied as they are.
A file or section that is missing stops the script, so that no excerpt is
left out without notice.
"""
import pathlib
import re
import sys


def die(message):
    sys.exit(f"release_excerpts: {message}")


def read(path, prefix=None):
    """The file's lines, less the timer's Liberty warnings; with prefix, only the lines that start with it."""
    if not path.is_file():
        die(f"no file {path}")
    lines = [line for line in path.read_text(errors="replace").splitlines() if not line.startswith("[WARNING STA-1212]")]
    if prefix is not None:
        lines = [line for line in lines if line.startswith(prefix)]
        if not lines:
            die(f"no line starting {prefix!r} in {path}")
    return lines


def worst_path(lines, keep_full=False):
    """The path of least slack in an OpenSTA report: its ends and slack, or all of it."""
    paths, current = [], []
    for line in lines:
        if line.startswith("Startpoint:") and current:
            paths.append(current)
            current = []
        current.append(line)
    if current:
        paths.append(current)
    scored = []
    for path in paths:
        for line in path:
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                scored.append((float(match.group(1)), path))
                break
    if not scored:
        return None, 0
    slack, path = min(scored, key=lambda item: item[0])
    if keep_full:
        return path, len(scored)
    ends = [line for line in path if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:"))
            or line.startswith("            (") or line.startswith("          (")]
    ends += [line for line in path if re.search(r"slack \((MET|VIOLATED)\)", line)]
    return ends, len(scored)


def main():
    if len(sys.argv) not in (3, 4):
        die("usage: release_excerpts.py BUILD RUN [WHAT]")
    build, run = pathlib.Path(sys.argv[1]), sys.argv[2]
    what = sys.argv[3] if len(sys.argv) == 4 else "the release run (make signoff on a clean clone)"
    out = [f"# Run {run}, {what}: excerpts of its reports (see the run's record).",
           "# Cut from the files named in each section by scripts/release_excerpts.py; nothing was edited inside a kept line.",
           ""]

    out.append("## Sign-off console (build/signoff_run.log)")
    out += read(build / "signoff_run.log")
    out.append("")

    timing = build / "signoff" / "pst" / "timing"
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                report = timing / mode / corner / f"{kind}.rpt"
                ends, count = worst_path(read(report))
                if ends is None:
                    die(f"no path with a slack in {report}")
                out.append(f"## Worst {kind} path, {mode} at {corner} "
                           f"(build/signoff/pst/timing/{mode}/{corner}/{kind}.rpt: the path of least slack among its {count} paths; ends and slack)")
                out += ends
    out.append("")
    for mode in ("func", "shift"):
        report = timing / mode / "SS" / "hold.rpt"
        path, _ = worst_path(read(report), keep_full=True)
        out.append(f"## Worst hold or removal path, {mode} at SS, in full (build/signoff/pst/timing/{mode}/SS/hold.rpt)")
        out += path
        out.append("")

    out.append("## Clock tree (make measure-clock_tree, build/measure/clock_tree.txt: its own lines, not the path reports)")
    out += read(build / "measure" / "clock_tree.txt", "clock_tree:")
    out.append("")
    out.append("## Scheduled offsets (make measure-clock_offsets, build/measure/clock_offsets.txt)")
    out += read(build / "measure" / "clock_offsets.txt")
    out.append("")
    out.append("## Scheduled offsets at the fast corner (make measure-clock_offsets_fast, build/measure/clock_offsets_fast.txt)")
    out += read(build / "measure" / "clock_offsets_fast.txt")
    out.append("")
    out.append("## Hold buffers (make measure-hold_buffers and measure-crossing_hold)")
    out += read(build / "measure" / "hold_buffers.txt")
    out += read(build / "measure" / "crossing_hold.txt")
    out.append("")

    grt_log = build / "flow" / "logs" / "asap7" / "pst" / "base" / "5_1_grt.log"
    lines = read(grt_log)
    starts = [i for i, line in enumerate(lines) if "GRT-0096" in line]
    if not starts:
        die(f"no congestion report (GRT-0096) in {grt_log}")
    out.append("## Congestion after global route (5_1_grt.log, GRT-0096)")
    out += lines[starts[0]:starts[0] + 16]
    hook = [line for line in lines if line.startswith(("pst route:", "pst hold:", "pst clock:", "pst sdc:"))]
    if not hook:
        die(f"no hook lines in {grt_log}")
    out.append("")
    out.append("## Global-route hook (5_1_grt.log, lines of flow/route_repair.tcl)")
    out += hook
    out.append("")

    eco = read(build / "flow" / "reports" / "asap7" / "pst" / "base" / "5_eco.txt")
    out.append("## ECO (5_eco.txt, lines of flow/eco.tcl, flow/eco_clock.tcl, flow/eco_route.tcl, flow/eco_trim.tcl, flow/eco_hold.tcl, flow/eco_markers.tcl and flow/eco_cuts.tcl)")
    out += [line for line in eco if line.startswith(("pst eco:", "pst eco clock:", "pst eco trim:", "pst eco hold:", "pst eco markers:", "pst eco cuts:", "pst hold:", "pst sdc:"))]
    out.append("")

    out.append("## Power at SS and TT (make measure-power, build/measure/power.txt: its own lines)")
    out += read(build / "measure" / "power.txt", "power:")
    out.append("")
    out.append("## Utilization and SLVT share (build/measure/utilization.txt, slvt_share.txt)")
    out += read(build / "measure" / "utilization.txt")
    out += read(build / "measure" / "slvt_share.txt")
    print("\n".join(out))


if __name__ == "__main__":
    main()
