#!/usr/bin/env python3
"""Router against sign-off setup slack on the worst endpoints"""

import argparse
import math
import sys


class Refused(Exception):
    pass


def read_list(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}") from None
    slacks = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            slack = float(fields[1])
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            raise Refused(f"{path}:{number}: not 'pin slack_ps': {line!r}") from None
        if fields[0] in slacks:
            raise Refused(f"{path}:{number}: {fields[0]} is listed twice")
        slacks[fields[0]] = slack
    return slacks


def read_signoff_table(path):
    """Worst setup slack of each endpoint, in ps, from the sign-off command's timing table of one scene."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}") from None
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        try:
            slack = 1000.0 * float(fields[4])
            pin = fields[5]
        except (IndexError, ValueError):
            raise Refused(f"{path}:{number}: not a setup slack row: {line!r}") from None
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise Refused(f"{path} has no setup slack rows")
    return slacks


def worst(slacks, count):
    return sorted(slacks, key=lambda pin: (slacks[pin], pin))[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("router", help="the router's endpoint list")
    parser.add_argument("signoff", help="the sign-off command's endpoint list, or its timing table (.tsv)")
    parser.add_argument("--count", type=int, default=200, help="endpoints to compare, the sign-off's worst (200)")
    parser.add_argument("--show", type=int, default=0, help="also list this many of the largest differences each way")
    args = parser.parse_args()
    try:
        if args.count < 2:
            raise Refused(f"--count {args.count}: at least 2 endpoints are needed")
        router = read_list(args.router)
        signoff = read_signoff_table(args.signoff) if args.signoff.endswith(".tsv") else read_list(args.signoff)
        for path, slacks in ((args.router, router), (args.signoff, signoff)):
            if len(slacks) < args.count:
                raise Refused(f"{path} lists {len(slacks)} endpoints, fewer than the {args.count} asked")
        compared = worst(signoff, args.count)
        for pins, path, side in ((compared, args.router, "router's"), (worst(router, args.count), args.signoff,
                                                                        "sign-off's")):
            missing = [pin for pin in pins if pin not in (router if side == "router's" else signoff)]
            if missing:
                raise Refused(f"{len(missing)} endpoint(s) of the compared set are missing from the {side} list "
                              f"{path}, first {missing[0]}")
    except Refused as error:
        print(f"slack_compare: FAIL: {error}", file=sys.stderr)
        return 1

    differences = [(router[pin] - signoff[pin], pin) for pin in compared]
    values = [difference for difference, _ in differences]
    mean = sum(values) / len(values)
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / (len(values) - 1))
    optimistic = max(differences)
    pessimistic = min(differences)
    print(f"router {args.router}, sign-off {args.signoff}")
    print(f"compared: the {len(compared)} worst sign-off endpoints, sign-off slack {signoff[compared[0]]:.3f} to "
          f"{signoff[compared[-1]]:.3f} ps")
    print(f"difference router - sign-off: mean {mean:+.2f} ps, standard deviation {deviation:.2f} ps")
    print(f"router most optimistic:  {optimistic[0]:+.2f} ps at {optimistic[1]} "
          f"(router {router[optimistic[1]]:.2f}, sign-off {signoff[optimistic[1]]:.2f})")
    print(f"router most pessimistic: {pessimistic[0]:+.2f} ps at {pessimistic[1]} "
          f"(router {router[pessimistic[1]]:.2f}, sign-off {signoff[pessimistic[1]]:.2f})")
    print(f"worst slack: router {min(router.values()):.2f} ps, sign-off {min(signoff.values()):.2f} ps")
    if args.show:
        ordered = sorted(differences)
        for label, rows in (("pessimistic", ordered[:args.show]), ("optimistic", ordered[::-1][:args.show])):
            for difference, pin in rows:
                print(f"  {label:11s} {difference:+7.2f}  {pin}  router {router[pin]:.2f}  sign-off {signoff[pin]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
