#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_boundary.py : pair boundary slacks, views against routed netlists
# ----------------------------------------------------------------------------
"""usage: compare_boundary.py FOLDER CORNER...

FOLDER holds flat_CORNER.txt and model_CORNER.txt from pair_timing.tcl.
"""
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
LINK_BITS = 265
LINK_PREFIX = "u_south/llr_in_"


def read_slacks(path):
    if not path.is_file():
        return None
    slacks = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pin, setup, hold = line.split()
        slacks[pin] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    return slacks


def compare(folder, corner):
    """Returns the corner's failures and its figures."""
    flat = read_slacks(folder / f"flat_{corner}.txt")
    model = read_slacks(folder / f"model_{corner}.txt")
    if not flat or not model:
        return [f"{corner}: flat or model slacks missing in {folder}"], None

    failures = []
    figures = {"compared": [0, 0], "difference": [(0.0, ""), (0.0, "")],
               "link": [None, None], "ports": [None, None], "untimed": []}
    for pin in sorted(set(flat) | set(model)):
        if pin not in flat or pin not in model:
            failures.append(f"{corner}: {pin} is a boundary pin on one side only")
            continue
        if flat[pin] == (None, None) and model[pin] == (None, None):
            figures["untimed"].append(pin)
            continue
        for check, name in enumerate(("setup", "hold")):
            flat_slack = flat[pin][check]
            model_slack = model[pin][check]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                side = "flat" if flat_slack is None else "model"
                failures.append(f"{corner}: {pin} {name} is untimed in the {side} pair")
                continue
            figures["compared"][check] += 1
            difference = model_slack - flat_slack
            if abs(difference) > abs(figures["difference"][check][0]):
                figures["difference"][check] = (difference, pin)
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner}: {pin} {name} slack {flat_slack:.2f} ps flat, "
                                f"{model_slack:.2f} ps with the views ({difference:+.2f} ps)")
            group = "link" if pin.startswith(LINK_PREFIX) else "ports"
            worst = figures[group][check]
            if worst is None or flat_slack < worst[0]:
                figures[group][check] = (flat_slack, pin)

    link_pins = [pin for pin in flat if pin.startswith(LINK_PREFIX)
                 and None not in flat[pin] and None not in model.get(pin, (None, None))]
    if len(link_pins) != LINK_BITS:
        failures.append(f"{corner}: {len(link_pins)} of {LINK_BITS} link pins timed for setup and hold")
    return failures, figures


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    folder = Path(sys.argv[1])
    failures = []
    rows = []
    for corner in sys.argv[2:]:
        corner_failures, figures = compare(folder, corner)
        failures += corner_failures
        if figures is None:
            continue
        rows.append((corner, figures))
        for pin in figures["untimed"]:
            print(f"pair check: {corner}: {pin} is untimed on both sides")

    print()
    print(f"{'corner':<7}{'check':<7}{'pins':>6}{'worst difference (ps)':>24}  {'pin':<30}"
          f"{'link slack (ps)':>17}{'port slack (ps)':>17}")
    for corner, figures in rows:
        for check, name in enumerate(("setup", "hold")):
            difference, pin = figures["difference"][check]
            link = figures["link"][check]
            ports = figures["ports"][check]
            print(f"{corner:<7}{name:<7}{figures['compared'][check]:>6}{difference:>+24.2f}  {pin:<30}"
                  f"{link[0] if link else float('nan'):>17.2f}{ports[0] if ports else float('nan'):>17.2f}")
    print()
    for corner, figures in rows:
        for check, name in enumerate(("setup", "hold")):
            for group in ("link", "ports"):
                worst = figures[group][check]
                if worst:
                    print(f"pair check: {corner} {name} worst {group} slack {worst[0]:.2f} ps at {worst[1]}")

    for failure in failures[:50]:
        print(f"pair check: FAIL: {failure}")
    if len(failures) > 50:
        print(f"pair check: FAIL: {len(failures) - 50} more")
    status = "FAIL" if failures else "PASS"
    print(f"pair check: {status}: {len(failures)} failures over {len(rows)} corners, "
          f"tolerance {TOLERANCE_PS:.0f} ps")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
