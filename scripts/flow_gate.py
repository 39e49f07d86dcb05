#!/usr/bin/env python3
import argparse
import sys

# key of the summaries, the project's key in the pending list, the worst value that passes, and
# whether larger values are better
RULES = [
    ("unconstrained_endpoints", "flow_unconstrained_endpoints", 0, False),
    ("sdc_unmatched", "flow_sdc_unmatched", 0, False),
    ("macro_faults", "flow_macro_placement", 0, False),
    ("placement_illegal", "flow_placement", 0, False),
    ("unconnected_supply", "flow_unconnected_supply", 0, False),
    ("unrouted_nets", "flow_unrouted_nets", 0, False),
    ("router_violations", "flow_router_violations", 0, False),
    ("setup_wns_ps", "flow_setup_slack", 0.0, True),
    ("hold_wns_ps", "flow_hold_slack", 0.0, True),
    ("slvt_percent", "flow_slvt_share", 35.0, False),
]


def read_summaries(paths):
    figures = {}
    for path in paths:
        with open(path) as summary:
            for number, line in enumerate(summary, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: not a key and a value: {line.rstrip()}")
                figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    pending = {}
    try:
        with open(path) as rows:
            for line in rows:
                words = line.split(None, 1)
                if not words or words[0].startswith("#") or ":" in words[0]:
                    continue
                if len(words) < 2:
                    raise ValueError(f"{path}: the row {words[0]} gives no reason")
                pending[words[0]] = words[1].strip()
    except FileNotFoundError:
        pass
    return pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("summaries", nargs="+")
    arguments = parser.parse_args()

    try:
        figures = read_summaries(arguments.summaries)
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    for key, pending_key, limit, larger_is_better in RULES:
        if key not in figures:
            print(f"FAIL {pending_key}: no figure {key} in the summaries")
            failures += 1
            continue
        value = figures[key]
        missed = value < limit if larger_is_better else value > limit
        if missed and pending_key in pending:
            print(f"PENDING {pending_key}: {key} {value:g} against {limit:g} ({pending[pending_key]})")
        elif missed:
            print(f"FAIL {pending_key}: {key} {value:g} against {limit:g}")
            failures += 1
        elif pending_key in pending:
            print(f"FAIL {pending_key}: {key} {value:g} meets {limit:g}, so its pending row must go")
            failures += 1
        else:
            print(f"PASS {pending_key}: {key} {value:g}")

    print(f"flow gate: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
