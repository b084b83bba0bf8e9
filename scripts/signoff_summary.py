#!/usr/bin/env python3
"""Summary of a `make signoff` run: the steps, each level's verdict and main
figures from signoff's report.json, and the own checks' verdicts.

usage: signoff_summary.py STEPS TILE_OUT TOP_OUT OWN_CHECKS_LOG
A missing report or figure is printed as missing, never as zero."""
import json
import re
import sys
from pathlib import Path


def load(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        return None
    return json.loads(path.read_text())


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        return None


def ps(value):
    return "missing" if value is None else f"{value * 1000:+.2f} ps"


def level_lines(name, report, own_log):
    lines = [f"{name}"]
    if report is None:
        lines.append("  no report.json: the sign-off run did not finish")
        return lines
    checks = report["checks"]
    failed = sorted(c for c, d in checks.items() if d["status"] in ("fail", "error"))
    open_checks = sorted(c for c, d in checks.items() if d["status"] == "open")
    lines.append(f"  verdict        {report['verdict']}")
    lines.append(f"  failed checks  {', '.join(failed) if failed else 'none'}")
    lines.append(f"  open checks    {', '.join(open_checks) + ' (failing, with a row in signoff/pending)' if open_checks else 'none'}")
    modes = sorted({m.group(1) for key in checks.get("slack", {}).get("figures", {})
                    for m in [re.match(r"setup_slack_(\w+)_SS_ns", key)] if m})
    for mode in modes:
        setup = figure(report, "slack", f"setup_slack_{mode}_SS_ns")
        hold = figure(report, "slack", f"hold_slack_{mode}_FF_ns")
        tns = "0 (no endpoint below zero)" if setup is not None and setup >= 0 else \
            "not given by signoff; see the slack items"
        lines.append(f"  {mode:6s} WNS at SS {ps(setup)}, TNS at SS {tns}, worst hold at FF {ps(hold)}")
    for check, key, label in (("drc", "drc_violations", "DRC violations"),
                              ("routing", "router_violations", "router violations"),
                              ("power", "power_mw", "power at SS, mW"),
                              ("placement", "utilisation_pct", "utilisation, %"),
                              ("placement", "placed_cells", "placed cells")):
        value = figure(report, check, key)
        lines.append(f"  {label:22s} {'missing' if value is None else round(value, 3)}")
    for item in checks.get("ir", {}).get("items", []):
        if item["name"].startswith("drop/"):
            lines.append(f"  IR {item['name'][5:]:6s} {item['status']:5s} {item['text']}")
    level = name.split("_")[-1]
    vt = [m.group(1) for l in own_log
          for m in [re.match(rf"floorplan: (?:pass|FAIL) +({level} \d+ cells, .*SLVT.*)", l)] if m]
    lines.append(f"  SLVT share     {vt[0] if vt else 'missing (own-floorplan-top did not count it)'}")
    return lines


def main():
    steps_path, tile_out, top_out, own_path = sys.argv[1:5]
    out = ["make signoff summary", ""]
    out.append("steps (name, result, seconds)")
    out += ["  " + line for line in Path(steps_path).read_text().splitlines()]
    own_log = Path(own_path).read_text().splitlines() if Path(own_path).is_file() else []
    out.append("")
    for name, folder in (("abus_tile", tile_out), ("abus_top", top_out)):
        out += level_lines(name, load(folder), own_log)
        out.append("")
    out.append("own checks")
    verdicts = [l for l in own_log if re.match(r"own-[\w-]+( \w+)?: ", l)]
    out += ["  " + l for l in verdicts] if verdicts else ["  missing: the own checks did not run"]
    print("\n".join(out))


if __name__ == "__main__":
    main()
