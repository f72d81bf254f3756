#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_margins.py    Stage slack against sign-off slack, per endpoint
# ----------------------------------------------------------------------
import argparse
import sys

MARGINS_PS = {"place": 70.0, "cts": 45.0, "route": 20.0}
ENDPOINTS = 1000
LANDED_SHARE = 95.0


def read_slacks(path, stage_file):
    slacks = {}
    constraints = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["#", "constraints"]:
                if len(words) != 7 or words[3:7:2] != ["clock_tree", "pre_tree_allowance"] \
                        or not set(words[4:7:2]) <= {"0", "1"}:
                    raise ValueError(f"{path}:{number}: unparsed constraints line")
                constraints = {"file": words[2], "clock_tree": words[4] == "1",
                               "pre_tree_allowance": words[6] == "1"}
                continue
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unparsed line")
            name, value = words
            if name in slacks:
                raise ValueError(f"{path}:{number}: endpoint {name} listed twice")
            if value in ("missing", "unconstrained") and not stage_file:
                slacks[name] = value
            else:
                try:
                    slacks[name] = float(value)
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed slack '{value}'") from None
    return slacks, constraints


def reading(constraints):
    if constraints["clock_tree"]:
        return f"{constraints['file']} after the tree"
    allowance = "with" if constraints["pre_tree_allowance"] else "without"
    return f"{constraints['file']} before the tree, {allowance} the pre-tree allowance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off slack of the listed endpoints")
    parser.add_argument("stages", nargs="+", help="STAGE=FILE for place, cts and route")
    arguments = parser.parse_args()

    try:
        stages = dict(item.split("=", 1) for item in arguments.stages)
        if set(stages) != set(MARGINS_PS):
            raise ValueError(f"stages {sorted(stages)} given, {sorted(MARGINS_PS)} needed")
        signoff, _ = read_slacks(arguments.signoff, False)
        captured = {}
        constraints = {}
        for stage, path in stages.items():
            captured[stage], constraints[stage] = read_slacks(path, True)
    except (OSError, ValueError) as error:
        print(f"stage_margins: {arguments.level}: {error}")
        return 1

    print(f"Stage margins of {arguments.level} against {arguments.signoff}")
    print(f"  {'stage':6s} {'margin':>7s} {'worst':>9s} {'endpoints':>9s} {'landed':>7s} {'lost':>5s}"
          f" {'share':>7s} {'deepest':>9s}")
    failures = []
    for stage in ("place", "cts", "route"):
        slacks = captured[stage]
        margin = MARGINS_PS[stage]
        if len(slacks) != ENDPOINTS:
            failures.append(f"{stage}: {len(slacks)} endpoints, {ENDPOINTS} needed")
            continue
        landed = 0
        lost = 0
        deepest = 0.0
        for name, slack in slacks.items():
            final = signoff.get(name, "missing")
            if not isinstance(final, float):
                lost += 1
                continue
            shortfall = (slack - margin) - final
            if shortfall <= 0:
                landed += 1
            deepest = max(deepest, shortfall)
        share = 100.0 * landed / ENDPOINTS
        print(f"  {stage:6s} {margin:6.0f}  {min(slacks.values()):8.1f}  {ENDPOINTS:9d} {landed:7d} {lost:5d}"
              f" {share:6.1f}% {deepest:8.1f}")
        if share < LANDED_SHARE:
            failures.append(f"{stage}: {share:.1f}% landed within {margin:.0f} ps, {LANDED_SHARE:.0f}% needed")
    print("  worst: stage slack (ps); lost: endpoints gone or unconstrained at sign-off;"
          " deepest: largest miss below stage slack minus margin (ps)")

    # A stage's slack counts only as read against the constraints that
    # sign-off reads, without the setup allowances added before the tree.
    print("  constraints read:")
    for stage in ("place", "cts", "route"):
        if constraints[stage] is None:
            print(f"    {stage:6s} not stated in {stages[stage]}")
            failures.append(f"{stage}: {stages[stage]} does not state the constraints its slack was read against")
            continue
        print(f"    {stage:6s} {reading(constraints[stage])}")
        if not constraints[stage]["clock_tree"] and constraints[stage]["pre_tree_allowance"]:
            failures.append(f"{stage}: slack read with the pre-tree allowance, not as sign-off reads the constraints")

    for failure in failures:
        print(f"FAIL  {arguments.level}: {failure}")
    if not failures:
        print(f"PASS  {arguments.level}: every stage has {LANDED_SHARE:.0f}% of its {ENDPOINTS} worst endpoints"
              " within its margin at sign-off")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
