import re
import sys

from hold_buffers import judge_levels
from own_check import CheckError

SLVT_SHARE_LIMIT_PCT = 35.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def slvt_share(path, module, cells):
    mix = dict.fromkeys(VT_NAMES.values(), 0)
    for instance, master, _ in cells:
        match = VT_SUFFIX.search(master)
        if not match or match.end() != len(master):
            raise CheckError(f"{path}: {instance} is a {master}, which has no ASAP7 threshold suffix")
        mix[VT_NAMES[match.group(1)]] += 1
    share = 100.0 * mix["SLVT"] / len(cells)
    row = (f"{module:<12} {len(cells):>7} {mix['RVT']:>7} {mix['LVT']:>7} {mix['SLVT']:>7} {mix['SRAM']:>7}"
           f" {share:>9.2f}")
    return row, f"{module} {share:.2f}%" if share > SLVT_SHARE_LIMIT_PCT else None


def main():
    limit = f"{SLVT_SHARE_LIMIT_PCT:g}% of standard cells"
    return judge_levels("SLVT cells as a share of all standard cells at each level.",
                        f"{'level':<12} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SRAM':>7} {'slvt_pct':>9}",
                        slvt_share, "SLVT share", f"SLVT share at most {limit} at every level",
                        f"SLVT share over {limit}")


if __name__ == "__main__":
    sys.exit(main())
