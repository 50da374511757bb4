"""Utilization of the placed or routed servo lane."""

import argparse

from lane_db import CheckError, flow_setting, open_block, run

# The floorplan allows the placed and routed block from 12 points below the target up to it
WINDOW_BELOW_TARGET = 0.12


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    args = parser.parse_args()
    print(f"check_utilization: reading {args.odb}", flush=True)
    try:
        target = float(flow_setting("target_utilization"))
    except ValueError:
        raise CheckError("target_utilization not readable from the flow settings")
    block = open_block(args.odb)

    # Sum areas by kind
    # Fill and decap cells are CORE SPACER in the LEF and do not count. Taps do, as in
    # the floorplan check.
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    fill_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        if master.isBlock():
            macro_area += area
        elif kind == "CORE_SPACER":
            fill_area += area
        elif kind == "CORE_WELLTAP":
            tap_area += area
        else:
            cell_area += area
            cells += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise CheckError("the core area is empty")

    # Judge against the floorplan window
    utilization = (cell_area + tap_area + macro_area) / core_area
    low = target - WINDOW_BELOW_TARGET
    print(f"check_utilization: {cells} cells {cell_area:.0f} um2, taps {tap_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, fill and decap {fill_area:.0f} um2 left out, "
          f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um ({core_area:.0f} um2)")
    passed = low - 1e-9 <= utilization <= target + 1e-9
    print(f"{'PASS' if passed else 'FAIL'} utilization: {100 * utilization:.1f}%, "
          f"allowed {100 * low:.0f}% to {100 * target:.0f}%", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    run(check)
