#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice.py : puts the scratch session's routing into the edit's DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def net_entries(text):
    """Maps each net of the NETS section to its (start, end) span in text."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("splice: no NETS section")
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        start = section.start(1) + match.start()
        end = section.start(1) + match.end()
        entries[match.group(1)] = (start, end)
    return entries


# The regular routing of an entry runs from its first routing keyword to the
# next net attribute or the closing semicolon
ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(?=\n\s*\+ |\s*;\s*$)", re.S)


def routing_of(entry):
    match = ROUTING.search(entry)
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit_def")
    parser.add_argument("scratch_def")
    parser.add_argument("plan")
    parser.add_argument("window")
    parser.add_argument("out_def")
    args = parser.parse_args()

    plan = []
    with open(args.plan) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, _, gained = line.split()
            plan.append((kind, name, gained != "-"))

    # New wiring must stay 2 um inside the window whose shapes the scratch
    # session held
    with open(args.window) as handle:
        x0, y0, x1, y1, margin = [int(value) for value in handle.read().split("\n")[1].split()]
    inner = (x0 + 2000, y0 + 2000, x1 - 2000, y1 - 2000)

    with open(args.edit_def) as handle:
        text = handle.read()
    with open(args.scratch_def) as handle:
        scratch = handle.read()
    edit_entries = net_entries(text)
    scratch_entries = net_entries(scratch)

    # Each planned net takes the scratch session's routing: in place of none
    # for a new net, after its own routing for a net that gained pins. A net
    # that only lost pins was trimmed and is not routed.
    changes = []
    for kind, name, gained in plan:
        if kind == "trim" and not gained:
            continue
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in edit_entries else escaped
        if key not in edit_entries or key not in scratch_entries:
            sys.exit("splice: net %s is missing from a DEF" % name)
        start, end = edit_entries[key]
        entry = text[start:end]
        routed = routing_of(scratch[slice(*scratch_entries[key])])
        if not routed:
            sys.exit("splice: the scratch session left %s unrouted" % name)
        points = re.sub(r"RECT \([^)]*\)", "", routed.group(2))
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points):
            if (x != "*" and not inner[0] <= int(x) <= inner[2]) or (y != "*" and not inner[1] <= int(y) <= inner[3]):
                sys.exit("splice: %s is routed outside the held window, at %s %s" % (name, x, y))
        own = routing_of(entry)
        if kind == "branch" and not own:
            sys.exit("splice: branch net %s has no routing of its own" % name)
        if own:
            if kind == "new":
                sys.exit("splice: new net %s has routing" % name)
            insert_at = start + own.end()
            addition = "\n      NEW" + routed.group(2)
        else:
            insert_at = start + entry.rstrip().rstrip(";").rstrip().__len__()
            addition = "\n      + ROUTED" + routed.group(2)
        changes.append((insert_at, addition))
        print("splice: %-8s %s" % (kind, name))

    for insert_at, addition in sorted(changes, reverse=True):
        text = text[:insert_at] + addition + text[insert_at:]
    with open(args.out_def, "w") as handle:
        handle.write(text)
    print("splice: %d nets written to %s" % (len(changes), args.out_def))


if __name__ == "__main__":
    main()
