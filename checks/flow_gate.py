#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Holds a flow stage's facts to the pending list
# ============================================================================

import argparse
import os
import re
import sys


def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="the level's reports folder")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--asynchronous", action="append", default=[],
                        help="an input that is bounded by a maximum delay instead of an input delay")
    args = parser.parse_args()

    facts_path = os.path.join(args.reports, "gate_%s.txt" % args.stage)
    fast_path = os.path.join(args.reports, "gate_%s_fast.txt" % args.stage)
    unconstrained_path = os.path.join(args.reports, "gate_%s_unconstrained.txt" % args.stage)
    setup_path = os.path.join(args.reports, "gate_%s_setup.txt" % args.stage)
    for path in (facts_path, fast_path, unconstrained_path, setup_path, args.log):
        if not os.path.isfile(path):
            print("FAIL missing %s" % path)
            return 1

    # The slow session gives every fact, the fast one its slack alone.
    corners = {}
    for corner, path, keys in (
            ("slow", facts_path, ("setup_slack_ps", "hold_slack_ps", "placement", "supply_VDD", "supply_VSS")),
            ("fast", fast_path, ("setup_slack_ps", "hold_slack_ps"))):
        corners[corner] = {}
        for line in open(path):
            words = line.split()
            if len(words) != 2:
                print("FAIL unparsed line in %s: %r" % (path, line))
                return 1
            corners[corner][words[0]] = words[1]
        for key in keys:
            if key not in corners[corner]:
                print("FAIL %s has no %s" % (path, key))
                return 1
    facts = corners["slow"]

    misses = {}
    unread_path = os.path.join(args.reports, "gate_%s_unread.txt" % args.stage)
    if not os.path.isfile(unread_path):
        print("FAIL missing %s" % unread_path)
        return 1
    unread = {line.strip() for line in open(unread_path) if line.strip()}
    # An endpoint that a maximum delay bounds counts as constrained, such as
    # the first stage of a reset synchronizer.
    bounded_path = os.path.join(args.reports, "gate_%s_bounded.txt" % args.stage)
    if not os.path.isfile(bounded_path):
        print("FAIL missing %s" % bounded_path)
        return 1
    bounded = {line.strip() for line in open(bounded_path) if line.strip()}
    # Only the indented endpoint names count; an input that drives nothing has
    # no check to constrain.
    unconstrained = [line.strip() for line in open(unconstrained_path)
                     if line.startswith("  ") and line.strip() not in unread | bounded]
    if unconstrained:
        misses["unconstrained"] = "%d lines of unconstrained endpoints" % len(unconstrained)
    setup_warnings = [line for line in open(setup_path) if line.strip()]
    # An asynchronous input has no input delay by design; its warning lines
    # (the count and the name) go only when every named input is such a one.
    named = [line.strip() for line in setup_warnings if line.startswith("  ")]
    if named and all(name in args.asynchronous for name in named):
        setup_warnings = []
    if setup_warnings:
        misses["constraints"] = "check_setup reports %d lines" % len(setup_warnings)
    unmatched = [line.strip() for line in open(args.log, errors="replace")
                 if re.search(r"WARNING STA-\d+.*(not found|matches nothing|no match)", line, re.I)]
    if unmatched:
        misses["unmatched"] = "%d constraint objects match nothing, first: %s" % (len(unmatched), unmatched[0])
    if facts["placement"] != "ok":
        misses["placement"] = "check_placement failed"
    for net in ("VDD", "VSS"):
        if facts["supply_%s" % net] != "ok":
            misses["supply"] = "%s fails the power-grid check" % net
    for check in ("setup", "hold"):
        key = "%s_slack_ps" % check
        slack, corner = min((float(corners[name][key]), name) for name in corners)
        if slack < 0:
            misses[check] = "worst %s slack %.1f ps at the %s corner" % (check, slack, corner)
    if "unrouted_nets" in facts and int(facts["unrouted_nets"]) > 0:
        misses["unrouted"] = "%s nets without wires" % facts["unrouted_nets"]
    if "router_violations" in facts and int(facts["router_violations"]) > 0:
        misses["drc"] = "%s router violations" % facts["router_violations"]

    pending = read_pending(args.pending)
    prefix = "flow-gate.%s." % args.level
    failures = 0
    for kind, text in sorted(misses.items()):
        key = prefix + kind
        if key in pending:
            print("OPEN %s: %s (pending: %s)" % (key, text, pending[key]))
        else:
            print("FAIL %s: %s" % (key, text))
            failures += 1
    # A row under which nothing fails is reported, so that it is removed, but
    # does not fail the gate: a rerun at another thread count may close it.
    for key in sorted(pending):
        if key.startswith(prefix) and key[len(prefix):] not in misses:
            print("NOTE %s is pending but nothing fails under it: remove the row" % key)
    for key, value in sorted(facts.items()):
        print("INFO %s %s" % (key, value))
    for key, value in sorted(corners["fast"].items()):
        print("INFO %s_fast %s" % (key, value))
    print("%s: %d failed" % ("GATE FAIL" if failures else "GATE PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
