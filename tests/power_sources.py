"""Feed points of the sign-off configuration against the power grid stage"""

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def sources(path):
    try:
        with open(path, "rb") as source:
            table = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"Can't read {path}: {error}")
        print("FAIL")
        sys.exit(1)
    power = table.get("power", {}).get("sources", {})
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points) for net, points in power.items()}


# Compare every supply net's points
configured = sources(args.config)
written = sources(args.report)
failed = 0
for net in sorted(set(configured) | set(written)):
    mine = configured.get(net, [])
    grid = written.get(net, [])
    missing = [point for point in grid if point not in mine]
    extra = [point for point in mine if point not in grid]
    status = "ok" if grid and not missing and not extra else "FAIL"
    print(f"{net}: {len(grid)} points from the grid, {len(mine)} in {args.config}, "
          f"{len(missing)} missing, {len(extra)} not on the grid  {status}")
    if status != "ok":
        failed += 1
if not written:
    print(f"No feed points in {args.report}")
    failed += 1
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
