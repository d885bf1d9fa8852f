# Sign-off run summary

import json
import sys

if len(sys.argv) != 2:
    print("signoff summary: usage: signoff_summary.py REPORT_JSON")
    sys.exit(1)
path = sys.argv[1]

# Read the report
try:
    with open(path) as file:
        report = json.load(file)
    verdict = report["verdict"]
    checks = report["checks"]
    not_run = report.get("not_run", [])
    release = report.get("release", False)
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"signoff summary: FAIL, cannot read a verdict and checks from {path}: {error}")
    sys.exit(1)

bars = "release bars" if release else "working bars"
print(f"signoff summary: {report.get('name', '?')} {verdict} under the {bars}, {len(checks)} checks run")

# List every check that did not pass, with its items' figures
passed = 0
for name, check in checks.items():
    status = check.get("status", "missing")
    if status in ("pass", "n/a"):
        passed += 1
        continue
    print(f"signoff summary: {name} {status}")
    for item in check.get("items", []):
        if item.get("status") != "pass":
            listed = " (on the open list)" if item.get("pending") else ""
            print(f"signoff summary:   {item.get('name', '?')} {item.get('status', '?')}: {item.get('text', '')}{listed}")
if not_run:
    print(f"signoff summary: not run: {', '.join(not_run)}")
print(f"signoff summary: {passed} of {len(checks)} checks passed or not applicable")

# Fail on any verdict but a pass, as the sign-off command does
sys.exit(0 if verdict == "PASS" else 1)
