#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rc_correlation.py    Global-route estimates against extracted delays
# ----------------------------------------------------------------------
import argparse
import sys

PATHS = 1000
MEAN_ERROR_PCT = 3.0
PATH_ERROR_PCT = 8.0
PATH_SHARE_PCT = 95.0


def read_delays(path, extracted):
    delays = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2 or (extracted and len(words) != 2):
                raise ValueError(f"{path}:{number}: unparsed line")
            name, value = words[0], words[1]
            if name in delays:
                raise ValueError(f"{path}:{number}: endpoint {name} listed twice")
            if extracted and value == "missing":
                delays[name] = None
                continue
            try:
                delays[name] = float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed delay '{value}'") from None
            if delays[name] <= 0:
                raise ValueError(f"{path}:{number}: delay {value} is not positive")
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("estimate", help="path delays on global-route estimates")
    parser.add_argument("extracted", help="the same paths on extracted parasitics")
    arguments = parser.parse_args()

    try:
        estimate = read_delays(arguments.estimate, False)
        extracted = read_delays(arguments.extracted, True)
    except (OSError, ValueError) as error:
        print(f"rc_correlation: {arguments.level}: {error}")
        return 1

    failures = []
    if len(estimate) != PATHS:
        failures.append(f"{len(estimate)} estimated paths, {PATHS} needed")
    errors = []
    lost = 0
    for name, delay in estimate.items():
        final = extracted.get(name)
        if final is None:
            lost += 1
        else:
            errors.append(100.0 * (delay - final) / final)

    within = sum(1 for error in errors if abs(error) <= PATH_ERROR_PCT)
    share = 100.0 * within / len(estimate) if estimate else 0.0
    mean = sum(errors) / len(errors) if errors else float("nan")
    spread = sum(abs(error) for error in errors) / len(errors) if errors else float("nan")
    worst = max(errors, key=abs) if errors else float("nan")

    print(f"Layer RC correlation of {arguments.level}, estimate minus extracted over extracted")
    print(f"  {'paths':>6s} {'lost':>5s} {'mean':>8s} {'mean abs':>9s} {'worst':>8s} {'within 8%':>10s}")
    print(f"  {len(estimate):6d} {lost:5d} {mean:7.2f}% {spread:8.2f}% {worst:7.2f}% {share:9.1f}%")
    print(f"  target: mean within {MEAN_ERROR_PCT:.0f}%, {PATH_SHARE_PCT:.0f}% of paths within"
          f" {PATH_ERROR_PCT:.0f}%; a lost path counts as outside")

    if not errors or abs(mean) > MEAN_ERROR_PCT:
        failures.append(f"mean error {mean:.2f}%, limit {MEAN_ERROR_PCT:.0f}%")
    if share < PATH_SHARE_PCT:
        failures.append(f"{share:.1f}% of paths within {PATH_ERROR_PCT:.0f}%, {PATH_SHARE_PCT:.0f}% needed")
    for failure in failures:
        print(f"FAIL  {arguments.level}: {failure}")
    if not failures:
        print(f"PASS  {arguments.level}: mean error {mean:.2f}%, {share:.1f}% of paths within"
              f" {PATH_ERROR_PCT:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
