"""At-speed capture slack from a sign-off report"""

import json
import re
import sys

if len(sys.argv) != 2:
    print("usage: capture_slack.py REPORT_JSON")
    sys.exit(2)

# Read the slack check's items for capture mode
try:
    with open(sys.argv[1]) as source:
        report = json.load(source)
    items = report["checks"]["slack"]["items"]
except (OSError, ValueError, KeyError) as error:
    print(f"Can't read the slack check from {sys.argv[1]}: {error}")
    print("FAIL")
    sys.exit(1)

rows = []
for item in items:
    match = re.fullmatch(r"(setup|hold)/capture/(SS|TT|FF)", item["name"])
    if not match:
        continue
    slack = re.match(r"\s*(-?[0-9.]+) ns", item["text"])
    if not slack:
        print(f"Can't read the slack of {item['name']}: {item['text']}")
        print("FAIL")
        sys.exit(1)
    rows.append((match.group(1), match.group(2), float(slack.group(1)) * 1000.0, item["status"], item["text"]))

# Print one line a check and corner, and fail on a missing corner or a negative slack
print(f"{'check':<6} {'corner':<6} {'slack ps':>9}  worst path")
for check, corner, slack, status, text in rows:
    path = text.split(", ", 1)[1] if ", " in text else ""
    print(f"{check:<6} {corner:<6} {slack:9.1f}  {path}")
expected = {(check, corner) for check in ("setup", "hold") for corner in ("SS", "TT", "FF")}
found = {(check, corner) for check, corner, *_ in rows}
if found != expected:
    print(f"Capture mode is missing {sorted(expected - found)}")
    print("FAIL")
    sys.exit(1)
if any(slack < 0 for _, _, slack, _, _ in rows):
    print("FAIL")
    sys.exit(1)
print("PASS")
