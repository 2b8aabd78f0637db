#!/usr/bin/env python3
# ============================================================================
# delay_scan.py : worst sampling error of the receive delay scan
# ============================================================================

import argparse
import sys

UNIT_INTERVAL_PS = 2500
TAP_PS           = 25
STEP_TAPS        = 16
STEPS            = 8


def offset(time, centre):
    return (time - centre + UNIT_INTERVAL_PS / 2) % UNIT_INTERVAL_PS - UNIT_INTERVAL_PS / 2


# A step is good when its sample lies in the window and the move into it did
# not cross a bit edge. The lane hunts again only after a bad step, so a
# crossing after a good step leaves the lane misframed for the next window.
def good_steps(window_ps, centre):
    offsets = [offset(step * STEP_TAPS * TAP_PS, centre) for step in range(STEPS)]
    good = []
    for step, position in enumerate(offsets):
        crossed = step > 0 and position < offsets[step - 1]
        good.append(abs(position) <= window_ps / 2 and not (crossed and good[step - 1]))
    return good


# The rule of link_source: the first longest run of good steps wins, and
# the delay is set to 16 * start + 8 * (length - 1) taps.
def chosen_taps(good):
    best_start = best_length = run_start = run_length = 0
    for step, ok in enumerate(good):
        if ok:
            if run_length == 0:
                run_start = step
            run_length += 1
            if run_length > best_length:
                best_start, best_length = run_start, run_length
        else:
            run_length = 0
    if best_length == 0:
        return None
    return STEP_TAPS * best_start + STEP_TAPS // 2 * (best_length - 1)


def worst_error(window_ps, resolution_ps):
    worst = 0.0
    positions = int(UNIT_INTERVAL_PS / resolution_ps)
    for index in range(positions):
        centre = index * resolution_ps
        taps = chosen_taps(good_steps(window_ps, centre))
        if taps is None:
            return None
        worst = max(worst, abs(offset(taps * TAP_PS, centre)))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Sweep the eye position over one unit interval.")
    parser.add_argument("window", type=float, nargs="+", help="good window width in ps")
    parser.add_argument("--resolution", type=float, default=0.1, help="sweep step in ps")
    parser.add_argument("--every", type=float,
                        help="also take every window between the first and the last given, in these steps")
    arguments = parser.parse_args()

    windows = list(arguments.window)
    if arguments.every:
        low, high = min(windows), max(windows)
        count = int(round((high - low) / arguments.every))
        windows = sorted(set(windows) | {low + n * arguments.every for n in range(count + 1)})

    status = 0
    least = None
    for window in windows:
        error = worst_error(window, arguments.resolution)
        if error is None:
            print(f"window {window:.0f} ps: some eye position has no good step")
            status = 1
            continue
        margin = window / 2 - error
        print(f"window {window:.0f} ps: worst error {error:.1f} ps, {margin:.1f} ps left on the nearer side")
        if least is None or margin < least[0]:
            least = (margin, window)
    if least is not None and len(windows) > 1:
        print(f"least margin {least[0]:.1f} ps, at a window of {least[1]:.0f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
