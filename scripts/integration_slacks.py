#!/usr/bin/env python3
"""Port slacks of the top's sign-off, by the port groups of the integration notes."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SETUP_TYPES = {"setup", "recovery", "output setup"}
HOLD_TYPES = {"hold", "removal", "output hold"}

# group: side of the path that is the port, pattern of the port's name
GROUPS = {
    "lane_inputs": ("start", r"lane[0-7]_(data\[\d+\]|valid)"),
    "event_outputs": ("end", r"evt_(data\[\d+\]|valid)"),
    "apb_inputs": ("start", r"apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|pstrb\[\d+\]|pprot\[\d+\])"),
    "apb_outputs": ("end", r"apb_(prdata\[\d+\]|pready|pslverr)"),
    "resets": ("start", r"smp_rst_n|apb_presetn"),
    "scan_inputs": ("start", r"scan_in\[\d+\]"),
    "scan_outputs": ("end", r"scan_out\[\d+\]"),
}

# Checks that the SDCs leave out. A row in one of them means that the
# constraints no longer match the notes' table.
UNTIMED = {
    ("lane_inputs", "shift", "setup"),
    ("lane_inputs", "shift", "hold"),
    ("resets", "func", "hold"),
    ("resets", "shift", "hold"),
    ("scan_inputs", "func", "hold"),
    ("scan_outputs", "func", "setup"),
}


class SlackError(Exception):
    pass


def read_rows(path):
    if not path.is_file():
        raise SlackError(f"{path} is missing")
    rows = []
    ended = False
    with path.open() as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise SlackError(f"{path}:{number}: {len(fields)} fields in a slack row, not 7")
            _, side, kind, _, value, end, start = fields
            if (side, kind in SETUP_TYPES, kind in HOLD_TYPES) not in {("max", True, False), ("min", False, True)}:
                raise SlackError(f"{path}:{number}: unknown slack row '{side} {kind}'")
            try:
                slack = float(value) * 1000
            except ValueError:
                raise SlackError(f"{path}:{number}: slack '{value}' is no number") from None
            rows.append(("setup" if side == "max" else "hold", slack, end, start))
    if not ended:
        raise SlackError(f"{path} has no end row, so it is cut short")
    if not rows:
        raise SlackError(f"{path} has no slack rows")
    return rows


def group_of(end, start):
    for name, (side, pattern) in GROUPS.items():
        if re.fullmatch(pattern, start if side == "start" else end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="the top's sign-off folder, such as build/signoff/trg_top")
    arguments = parser.parse_args()

    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            for check, slack, end, start in read_rows(arguments.signoff / "timing" / mode / corner / "sta.tsv"):
                group = group_of(end, start)
                if group is None:
                    continue
                key = (group, mode, check)
                if key in UNTIMED:
                    raise SlackError(f"{mode}/{corner}: {start} to {end} is timed for {check}, which the notes give as not timed")
                # setup is read at SS alone, hold at every corner
                if check == "setup" and corner != "SS":
                    continue
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, corner, end, start)

    for group in GROUPS:
        for mode in MODES:
            for check in ("setup", "hold"):
                key = (group, mode, check)
                if key in UNTIMED:
                    print(f"integration: {mode}/{check}/{group} not_timed")
                    continue
                if key not in worst:
                    raise SlackError(f"no {mode} {check} row for {group}")
                slack, corner, end, start = worst[key]
                print(f"integration: {mode}/{check}/{group} {slack:.1f} {corner} {end} {start}")


if __name__ == "__main__":
    try:
        main()
    except SlackError as error:
        sys.exit(f"integration_slacks: {error}")
