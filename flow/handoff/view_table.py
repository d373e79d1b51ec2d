"""Compare the port slack of a timing view with that of the layout it was written from."""

import argparse
import fnmatch
import re
import sys


def read_slack(path):
    """{port: (direction, setup, hold)} with None where no path is timed."""
    ports = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}: cannot read line '{line.rstrip()}'")
            name, direction, setup, hold = fields
            ports[name] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    if not ports:
        sys.exit(f"{path}: no ports")
    return ports


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value, digits=3):
    return "--" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE:CORNER:VIEW_FILE:LAYOUT_FILE:ARRIVALS_FILE")
    parser.add_argument("--output", required=True)
    parser.add_argument("--apart", nargs="*", default=[],
                        help="port groups (glob patterns) left out of the largest differences, such as clocks")
    args = parser.parse_args()

    sections = []
    summary = []
    for run in args.runs:
        mode, corner, view_file, layout_file, arrivals_file = run.split(":")
        view = read_slack(view_file)
        layout = read_slack(layout_file)
        if set(view) != set(layout):
            sys.exit(f"{mode} {corner}: the view and the layout have different ports: "
                     f"{sorted(set(view) ^ set(layout))[:5]}")
        with open(arrivals_file) as stream:
            arrivals = [line.split() for line in stream if line.strip()]

        groups = {}
        for port in sorted(view):
            groups.setdefault(group_name(port), []).append(port)
        rows = []
        largest = {"setup": (0.0, ""), "hold": (0.0, "")}
        timed_only_one_side = []
        for group, ports in sorted(groups.items()):
            row = [group, view[ports[0]][0]]
            for index, kind in ((1, "setup"), (2, "hold")):
                view_worst = worst(view[port][index] for port in ports)
                layout_worst = worst(layout[port][index] for port in ports)
                difference = None if view_worst is None or layout_worst is None else view_worst - layout_worst
                row += [text(view_worst), text(layout_worst), text(difference)]
                for port in ports:
                    if any(fnmatch.fnmatchcase(group, pattern) for pattern in args.apart):
                        continue
                    if (view[port][index] is None) != (layout[port][index] is None):
                        timed_only_one_side.append(f"{port} {kind}")
                    elif view[port][index] is not None:
                        gap = view[port][index] - layout[port][index]
                        if abs(gap) > abs(largest[kind][0]):
                            largest[kind] = (gap, port)
            rows.append(row)

        heading = f"{mode}, {corner} corner"
        lines = [heading, "-" * len(heading), ""]
        if arrivals:
            lines.append("Port budgets count from these clock arrivals in the layout (early to late, ns), given to the view as")
            lines.append("the source latency of a board-side virtual clock:")
            lines += [f"  {clock:<13} {float(early):.3f} to {float(late):.3f} at {pin}" for clock, pin, early, late in arrivals]
            lines.append("Budgets on any other clock count from its edge at the port.")
        else:
            lines.append("Every port budget counts from the clock edge at the port.")
        lines.append("")
        header = ["port group", "dir", "setup view", "setup layout", "difference", "hold view", "hold layout", "difference"]
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)), rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
        lines += [rule, ""]
        lines.append(f"Largest difference at one port ({', '.join(args.apart)} aside): setup {largest['setup'][0]:+.3f} ns ({largest['setup'][1] or '--'}), "
                     f"hold {largest['hold'][0]:+.3f} ns ({largest['hold'][1] or '--'}).")
        if timed_only_one_side:
            lines.append(f"Timed on one side only: {len(timed_only_one_side)} ({', '.join(timed_only_one_side[:8])}).")
        lines.append("")
        sections.append("\n".join(lines))

        data_ports = [port for port in view
                      if not any(fnmatch.fnmatchcase(group_name(port), pattern) for pattern in args.apart)]
        setup_view = worst(view[port][1] for port in data_ports)
        setup_layout = worst(layout[port][1] for port in data_ports)
        hold_view = worst(view[port][2] for port in data_ports)
        hold_layout = worst(layout[port][2] for port in data_ports)
        summary.append([mode, corner, text(setup_view), text(setup_layout), f"{largest['setup'][0]:+.3f}",
                        text(hold_view), text(hold_layout), f"{largest['hold'][0]:+.3f}", str(len(timed_only_one_side))])

    header = ["mode", "corner", "setup view", "setup layout", "largest gap", "hold view", "hold layout", "largest gap",
              "one side only"]
    widths = [max(len(row[column]) for row in summary + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    top = ["Summary", "-------", "",
           f"Worst port slack in ns and the largest difference between view and layout at one port, over every port but",
           f"{', '.join(args.apart)}; the difference is view minus layout, so that a negative one is a view that is pessimistic.",
           "", 
           rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)), rule]
    top += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in summary]
    top += [rule, ""]
    with open(args.output, "w") as stream:
        stream.write("tsb_top timing view against the routed layout\n")
        stream.write("=" * 45 + "\n\n")
        stream.write("\n".join(top) + "\n")
        stream.write("\n".join(sections))
    print("\n".join(top))


if __name__ == "__main__":
    main()
