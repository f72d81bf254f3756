#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sdc.py    Resolved hand-off SDC against the committed SDC
# ----------------------------------------------------------------------
import argparse
import sys

TOLERANCE_PS = 0.01
SHOWN = 5
LEVEL = "(level)"


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unparsed line")
            name = words[0]
            if name in slacks:
                raise ValueError(f"{path}:{number}: port {name} listed twice")
            values = []
            for word in words[1:]:
                if word == "untimed":
                    values.append(None)
                    continue
                try:
                    values.append(float(word))
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed slack '{word}'") from None
            slacks[name] = values
    if LEVEL not in slacks or len(slacks) == 1:
        raise ValueError(f"{path}: no worst slack of the level, or no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("committed", help="port slacks with the committed SDC")
    parser.add_argument("resolved", help="port slacks with the resolved SDC")
    arguments = parser.parse_args()

    try:
        committed = read_slacks(arguments.committed)
        resolved = read_slacks(arguments.resolved)
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: {arguments.name}: {error}")
        return 1

    failures = []
    if set(committed) != set(resolved):
        only = sorted(set(committed) ^ set(resolved))
        failures.append(f"{len(only)} ports in one file only, first {only[0]}")

    # Both checks of every port must agree, an untimed one included
    differences = []
    timed = 0
    worst = [None, None]
    for name in sorted(set(committed) & set(resolved)):
        for check, (before, after) in enumerate(zip(committed[name], resolved[name])):
            if before is None or after is None:
                if before is not after:
                    differences.append((float("inf"), name, check, before, after))
                continue
            if abs(after - before) > TOLERANCE_PS:
                differences.append((abs(after - before), name, check, before, after))
            if name == LEVEL:
                continue
            timed += 1
            if worst[check] is None or after < worst[check]:
                worst[check] = after
    if not timed:
        failures.append("no timed port")
    if differences:
        failures.append(f"{len(differences)} port checks differ by more than {TOLERANCE_PS} ps")

    kinds = ("setup", "hold")
    print(f"Resolved SDC, {arguments.name}")
    print(f"  ports                 {len(committed) - 1}")
    print(f"  timed checks          {timed}")
    for check, kind in enumerate(kinds):
        value = "none" if worst[check] is None else f"{worst[check]:.3f} ps"
        print(f"  worst {kind:5s} at ports  {value}")
        value = resolved[LEVEL][check]
        print(f"  worst {kind:5s} of level  {'none' if value is None else f'{value:.3f} ps'}")
    print(f"  checks outside {TOLERANCE_PS} ps {len(differences)}")
    for difference, name, check, before, after in sorted(differences, reverse=True)[:SHOWN]:
        print(f"    {name} {kinds[check]}: committed {before}, resolved {after}")
    if failures:
        print(f"FAIL {arguments.name}: " + "; ".join(failures))
        return 1
    print(f"PASS {arguments.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
