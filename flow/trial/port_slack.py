#!/usr/bin/env python3
"""Set the trial's worst slack through each group of block pins beside the block's own
sign-off slack on the paths from or to the same ports, at one grade.

usage: port_slack.py REPORTS GRADE [SIGNOFF_RUN]

REPORTS holds the trial's ports_func_GRADE_CORNER.tsv. SIGNOFF_RUN is the folder of the
sign-off run of that grade's level; its timing/func/CORNER/sta.tsv lists the worst path of
every endpoint, so an input group shows only where one of its paths is the worst at its
endpoint. Without it, the trial's figures are printed alone.
"""
import fnmatch
import os
import sys

GROUPS = {
    "video_in": ("in", ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast"]),
    "s_axis_tready": ("out", ["s_axis_tready"]),
    "video_out": ("out", ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]),
    "m_axis_tready": ("in", ["m_axis_tready"]),
    "apb_in": ("in", ["paddr*", "psel", "penable", "pwrite", "pwdata*"]),
    "apb_out": ("out", ["prdata*", "pready", "pslverr"]),
    "resets": ("in", ["rst_n", "presetn"]),
}
SIDES = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold",
         "output setup": "setup", "output hold": "hold"}


def group_of(port):
    for group, (_, patterns) in GROUPS.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


def trial_figures(path):
    figures = {}
    with open(path) as file:
        next(file)
        for line in file:
            group, setup, _, hold, _ = line.rstrip("\n").split("\t")
            figures[group] = {"setup": setup, "hold": hold}
    return figures


def signoff_figures(path):
    worst = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in SIDES:
                continue
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            if fields[2].startswith("output"):
                port = endpoint if "/" not in endpoint else None
                direction = "out"
            else:
                port = startpoint if "/" not in startpoint else None
                direction = "in"
            group = group_of(port) if port else None
            if group is None or GROUPS[group][0] != direction:
                continue
            key = (group, SIDES[fields[2]])
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    reports, grade = sys.argv[1], sys.argv[2]
    run = sys.argv[3] if len(sys.argv) == 4 else None
    timing = os.path.join(run, "timing", "func") if run else None
    if timing and not os.path.isdir(timing):
        print(f"{grade}: no sign-off timing in {timing}, the trial's figures alone")
        timing = None
    print(f"{grade}: worst slack (ns) through each group of block pins, trial top / block sign-off"
          + (f" ({run})" if timing else ""))
    print(f"{'group':14} {'corner':6} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}")
    for corner in ("slow", "fast"):
        trial = trial_figures(os.path.join(reports, f"ports_func_{grade}_{corner}.tsv"))
        signoff = {}
        if timing:
            folders = [name for name in os.listdir(timing) if name.startswith(corner + "_")]
            if len(folders) != 1:
                sys.exit(f"{timing}: {len(folders)} folders of the {corner} corner")
            signoff = signoff_figures(os.path.join(timing, folders[0], "sta.tsv"))
        for group in GROUPS:
            if group not in trial:
                continue
            cells = []
            for side in ("setup", "hold"):
                reference = signoff.get((group, side))
                cells += [trial[group][side], f"{reference:.3f}" if reference is not None else "-"]
            print(f"{group:14} {corner:6} {cells[0]:>8} {cells[1]:>9} {cells[2]:>8} {cells[3]:>9}")


if __name__ == "__main__":
    main()
