#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

MODE = "func"
CORNER = "SS"


class ReadError(Exception):
    pass


# SIGN-OFF
def signoff_slacks(table):
    """Worst setup slack in ps at each port, and the clock period, from the sign-off's timing table.

    The table holds each endpoint's worst path: an output port is its own endpoint, and an input port
    has the worst slack of the endpoints whose worst path starts at it."""
    slacks = {}
    period = None
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) >= 3:
                period = float(fields[2]) * 1000
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise ReadError(f"{table}:{number}: unread slack line")
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            port = endpoint if kind == "output setup" else startpoint if kind == "setup" else None
            if port is None:
                raise ReadError(f"{table}:{number}: unknown path kind {kind}")
            if "/" in port:
                continue
            slacks[port] = min(slack, slacks.get(port, slack))
    if period is None or not slacks:
        raise ReadError(f"{table}: no clock period or no port slack")
    return slacks, period


def path_drivers(report):
    """The driving cell's delay at each input port that a path of the sign-off's report shows, and at
    the clock port as the launch and the capture clock see it, in ps."""
    ports = {}
    clock = []
    path_clock = []
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("Startpoint:"):
                if len(path_clock) == 2:
                    clock.append(tuple(path_clock))
                path_clock = []
            if len(words) < 5 or words[-1] != "(in)":
                continue
            name, delay = words[-2], float(words[-5]) * 1000
            if name == "clk":
                path_clock.append(delay)
            else:
                ports[name] = delay
    if len(path_clock) == 2:
        clock.append(tuple(path_clock))
    return ports, clock


def beyond(difference, allowed):
    return difference is not None and allowed is not None and abs(difference) > allowed


# VIEW CHECK
def view_slacks(table, period):
    slacks = {}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("side", "setup") != "setup":
                continue
            if row["mode"] == MODE and row["corner"] == CORNER and abs(float(row["period_ps"]) - period) < 0.01:
                slacks[row["port"]] = (float(row["slack_ps"]), row["direction"])
    if not slacks:
        raise ReadError(f"{table}: no {MODE} {CORNER} port slack at {period:g} ps")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="The view check's port slack beside the sign-off's, "
                                                 f"{MODE} mode at {CORNER}.")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="folder of a sign-off run")
    parser.add_argument("--views", required=True, type=pathlib.Path, help="the view check's port slack table")
    parser.add_argument("--worst", type=int, help="print only this many ports, worst first, and those that "
                                                  "differ by more than the clock driver's delay")
    arguments = parser.parse_args()

    folder = arguments.signoff / "timing" / MODE / CORNER
    try:
        signoff, period = signoff_slacks(folder / "sta.tsv")
        drivers, clock = path_drivers(folder / "setup.rpt")
        views = view_slacks(arguments.views, period)
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f"port slack: {error}")
        return 1

    # The clock port's driver is in the sign-off's launch and capture clocks and in no view, so the
    # two may differ by up to its delay; a port beyond that is marked.
    allowed = min((min(pair) for pair in clock), default=None)
    rows = []
    for port, (view, direction) in views.items():
        own = signoff.get(port)
        difference = None if own is None else view - own
        rows.append((min(view, own if own is not None else view), port, direction, own, view, difference,
                     drivers.get(port)))
    rows.sort()
    shown = rows
    if arguments.worst is not None:
        shown = [row for index, row in enumerate(rows) if index < arguments.worst or beyond(row[5], allowed)]

    print(f"Port slack at {period:.2f} ps, {MODE} mode at {CORNER}: sign-off {arguments.signoff}, "
          f"view check {arguments.views}")
    print(f"{'port':<20} {'dir':<6} {'sign-off':>9} {'view':>9} {'view-so':>8} {'driver':>7}")
    for _, port, direction, own, view, difference, driver in shown:
        text = lambda value: "-" if value is None else f"{value:.1f}"
        mark = "  beyond the clock driver's delay" if beyond(difference, allowed) else ""
        print(f"{port:<20} {direction:<6} {text(own):>9} {text(view):>9} {text(difference):>8} {text(driver):>7}{mark}")
    missing = sorted(port for port in views if port not in signoff)
    differences = [row[5] for row in rows if row[5] is not None]
    print(f"{len(rows)} ports, view less sign-off {min(differences):.1f} to {max(differences):.1f} ps; "
          f"{len(missing)} with no sign-off slack of their own (no endpoint's worst path starts at them); "
          f"{sum(beyond(value, allowed) for value in differences)} beyond the clock driver's delay")
    for launched, captured in sorted(set(clock)):
        print(f"clk driver in the sign-off's paths: {launched:.1f} ps in the launch clock, "
              f"{captured:.1f} ps in the capture clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
