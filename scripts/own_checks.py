#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402

# TARGETS
SLVT_SHARE_MAX_PCT = 25.0
CLOCK_SKEW_MAX_PS = 80.0
FLOORPLAN_UTILIZATION_PCT = 46.0

# Fill, decap and tap cells hold no logic, and fill would dilute the share.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_")


class Check:
    def __init__(self, name, report):
        self.name = name
        self.report = report
        self.lines = []
        self.failures = []

    def add(self, line=""):
        self.lines.append(line)

    def fail(self, reason):
        self.failures.append(reason)

    def close(self, detail):
        verdict = "FAIL" if self.failures else "PASS"
        summary = f"CHECK {self.name} {verdict}: " + ("; ".join(self.failures) if self.failures else detail)
        if self.report:
            os.makedirs(os.path.dirname(os.path.abspath(self.report)), exist_ok=True)
            with open(self.report, "w") as handle:
                handle.write(summary + "\n\n" + "\n".join(self.lines).rstrip() + "\n")
        print(summary)
        return 1 if self.failures else 0


def read_figures(path):
    """Figures of a layout session, one "name value" a line, and the report lines that it kept."""
    if not os.path.isfile(path):
        return None, []
    figures, report = {}, []
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        if key == "report":
            report.append(value)
        elif key:
            figures[key] = value
    return figures, report


# SIMULATIONS
def simulations(args):
    check = Check(args.name, args.report)
    detail = args.detail
    for label, status, log, pass_line in args.run:
        text = open(log).read() if os.path.isfile(log) else ""
        found = re.search(args.detail_from, text, re.M) if args.detail_from else None
        if found and detail == args.detail:
            detail += f" ({found.group(0).strip()})"
        check.add(f"{label}: exit {status}, log {log}")
        for line in text.splitlines():
            if args.keep and re.match(args.keep, line):
                check.add("  " + line)
        check.add()
        if not text:
            check.fail(f"{label}: no log")
        elif int(status) != 0 or not re.search(pass_line, text):
            reasons = re.findall(args.fail_line, text, re.M)
            lines = [line for line in text.splitlines() if line.strip()]
            check.fail(f"{label}: exit {status}, " + (reasons[0] if reasons else lines[-1]))
    return check.close(detail)


# SLVT SHARE
def slvt_share(args):
    check = Check("slvt-share", args.report)
    cells = cell_count.read_cells(args.netlist)
    logic = {name: count for name, count in cells.items()
             if not cell_count.MACRO.search(name) and not PHYSICAL.match(name)}
    total = sum(logic.values())
    slvt = sum(count for name, count in logic.items() if cell_count.SLVT.search(name))
    share = 100.0 * slvt / total if total else 0.0
    check.add(f"netlist            {args.netlist}")
    check.add(f"instances          {total:>8}   (macros, fill, decap and tap cells left out)")
    check.add(f"SLVT instances     {slvt:>8}")
    check.add(f"SLVT share         {share:>8.1f}%  (at most {SLVT_SHARE_MAX_PCT:.0f}%)")
    if total == 0:
        check.fail(f"no cell instances in {args.netlist}")
    elif share > SLVT_SHARE_MAX_PCT:
        check.fail(f"SLVT share {share:.1f}% is over {SLVT_SHARE_MAX_PCT:.0f}% of instances")
    if args.figures:
        figures, _ = read_figures(args.figures)
        if figures is None or "database_cells" not in figures:
            check.fail(f"no cell counts of the database in {args.figures}")
        else:
            check.add(f"database           {figures.get('database')}: {figures['database_cells']} instances, "
                      f"{figures['database_slvt_cells']} SLVT")
            if (int(figures["database_cells"]), int(figures["database_slvt_cells"])) != (total, slvt):
                check.fail("the netlist and the database hold different cells")
    return check.close(f"{slvt} of {total} instances SLVT ({share:.1f}%, at most {SLVT_SHARE_MAX_PCT:.0f}%)")


# UTILIZATION
def utilization(args):
    check = Check("utilization", args.report)
    figures, _ = read_figures(args.figures)
    keys = ["die_width_um", "die_height_um", "die_area_um2", "core_area_um2", "cell_area_um2",
            "macro_area_um2", "physical_area_um2", "utilization_pct"]
    if figures is None:
        check.fail(f"the layout session wrote no figures ({args.figures})")
        return check.close("")
    missing = [key for key in keys if key not in figures]
    if missing:
        check.fail(f"no figure for {', '.join(missing)}")
        return check.close("")
    check.add(f"database           {figures.get('database')}")
    check.add(f"die                {figures['die_width_um']} x {figures['die_height_um']} um, "
              f"{figures['die_area_um2']} um2")
    check.add(f"core               {figures['core_area_um2']} um2")
    check.add(f"standard cells     {figures['cell_area_um2']} um2")
    check.add(f"macros             {figures['macro_area_um2']} um2")
    check.add(f"fill, decap, taps  {figures['physical_area_um2']} um2 (not counted)")
    check.add(f"utilization        {figures['utilization_pct']}% of the core "
              f"(the floorplan starts from {FLOORPLAN_UTILIZATION_PCT:.0f}%)")
    return check.close(f"{figures['utilization_pct']}% of a {figures['die_width_um']} x "
                       f"{figures['die_height_um']} um die, standard cells and macros over the core")


# CLOCK SKEW
def clock_skew(args):
    check = Check("clock-skew", args.report)
    details = []
    for path in args.figures:
        figures, report = read_figures(path)
        if figures is not None and "error" in figures:
            check.fail(f"{figures.get('corner', path)}: cannot measure, {figures['error']}")
            continue
        if figures is None or figures.get("complete") != "1":
            check.fail(f"the layout session did not finish ({path})")
            continue
        corner = figures.get("corner", path)
        check.add(f"corner {corner}: {figures.get('database')}, parasitics {figures.get('parasitics')}")
        check.add(f"  clock tree          {figures.get('clock_tree')}: {figures.get('clock_repeaters')} repeaters, "
                  f"{figures.get('clock_sinks_without_repeater')} of {figures.get('clock_sinks')} clock pins "
                  "with none in front")
        for key, label in (("latency_min_ps", "insertion min"), ("latency_max_ps", "insertion max"),
                           ("tree_skew_ps", "skew over flops"), ("setup_skew_ps", "setup skew"),
                           ("hold_skew_ps", "hold skew"), ("macro_latency_min_ps", "macro latency min"),
                           ("macro_latency_max_ps", "macro latency max")):
            if key in figures:
                check.add(f"  {label:<19} {figures[key]} ps")
        if figures.get("clock_tree") != "built":
            check.fail(f"{corner}: cannot measure, clk has no clock tree in {figures.get('database')}")
        elif "tree_skew_ps" not in figures:
            check.fail(f"{corner}: no clock arrival at the flops of clk")
        else:
            skew = float(figures["tree_skew_ps"])
            if skew > CLOCK_SKEW_MAX_PS:
                check.fail(f"{corner}: skew {skew:.1f} ps over the flops of clk is over {CLOCK_SKEW_MAX_PS:.0f} ps")
            estimate = " (estimated parasitics)" if figures.get("parasitics") == "estimated" else ""
            details.append(f"{corner} {skew:.1f} ps, insertion {figures['latency_min_ps']} to "
                           f"{figures['latency_max_ps']} ps{estimate}")
        check.add("  " + "\n  ".join(report))
        check.add()
    return check.close("; ".join(details) + f" (at most {CLOCK_SKEW_MAX_PS:.0f} ps)")


def main():
    parser = argparse.ArgumentParser(description="Judge the project's own checks and write their reports.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("simulation", help="judge simulation runs by exit and pass line")
    command.add_argument("--name", required=True)
    command.add_argument("--run", action="append", nargs=4, required=True, metavar=("LABEL", "EXIT", "LOG", "PASS"),
                         help="a run, its exit status, its log and the line that it prints when it passes")
    command.add_argument("--fail-line", default=r"^.*(?:FAIL|MISMATCH|ERROR|[Ee]rror|scan chain list:).*$")
    command.add_argument("--keep", help="log lines copied into the report")
    command.add_argument("--detail", default="")
    command.add_argument("--detail-from", help="a log line that joins the summary when the check passes")
    command.add_argument("--report")
    command.set_defaults(run_check=simulations)

    command = commands.add_parser("slvt", help="SLVT share of the instances")
    command.add_argument("--netlist", required=True)
    command.add_argument("--figures", help="figures of the layout session, to compare the cell counts")
    command.add_argument("--report")
    command.set_defaults(run_check=slvt_share)

    command = commands.add_parser("utilization", help="die, core and cell areas")
    command.add_argument("--figures", required=True)
    command.add_argument("--report")
    command.set_defaults(run_check=utilization)

    command = commands.add_parser("skew", help="clock skew and insertion delay of clk")
    command.add_argument("--figures", nargs="+", required=True, help="one file for each corner")
    command.add_argument("--report")
    command.set_defaults(run_check=clock_skew)

    args = parser.parse_args()
    return args.run_check(args)


if __name__ == "__main__":
    sys.exit(main())
