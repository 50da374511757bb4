"""SLVT share of the placed or routed servo lane."""

import argparse

from lane_db import CheckError, open_block, run

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT = 0.32


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    args = parser.parse_args()
    print(f"check_slvt: reading {args.odb}", flush=True)
    block = open_block(args.odb)

    # Count standard cells by threshold flavour
    # Fill and decap (CORE SPACER) take the flavour of their neighbours and are left out.
    # Taps count, as in the budgets.
    counts = {"L": 0, "R": 0, "SL": 0}
    other = 0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() == "CORE_SPACER":
            fill += 1
            continue
        name = master.getName()
        if name.endswith(SLVT_SUFFIX):
            counts["SL"] += 1
        elif name.endswith("_ASAP7_75t_R"):
            counts["R"] += 1
        elif name.endswith("_ASAP7_75t_L"):
            counts["L"] += 1
        else:
            other += 1
    total = sum(counts.values()) + other
    if total == 0:
        raise CheckError("no standard cells")

    # Judge the share
    share = counts["SL"] / total
    print(f"check_slvt: {total} standard cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, "
          f"other {other}), {fill} fill and decap cells left out")
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} slvt: {100 * share:.1f}% of the standard cells, "
          f"at most {100 * SLVT_LIMIT:.0f}% allowed", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    run(check)
