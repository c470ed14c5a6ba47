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
    parser.add_argument("out_def")
    args = parser.parse_args()

    plan = []
    with open(args.plan) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, name = line.split()[:2]
            plan.append((kind, name))

    with open(args.edit_def) as handle:
        text = handle.read()
    with open(args.scratch_def) as handle:
        scratch = handle.read()
    edit_entries = net_entries(text)
    scratch_entries = net_entries(scratch)

    # Each planned net takes the scratch session's routing: in place of none
    # for a new or rerouted net, after its own routing for a branch
    changes = []
    for kind, name in plan:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in edit_entries else escaped
        if key not in edit_entries or key not in scratch_entries:
            sys.exit("splice: net %s is missing from a DEF" % name)
        start, end = edit_entries[key]
        entry = text[start:end]
        routed = routing_of(scratch[slice(*scratch_entries[key])])
        if not routed:
            sys.exit("splice: the scratch session left %s unrouted" % name)
        own = routing_of(entry)
        if kind == "branch":
            if not own:
                sys.exit("splice: branch net %s has no routing of its own" % name)
            insert_at = start + own.end()
            addition = "\n      NEW" + routed.group(2)
        else:
            if own:
                sys.exit("splice: %s net %s still has routing" % (kind, name))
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
