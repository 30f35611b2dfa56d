"""Sign-off figures of two runs side by side, as a reStructuredText table.

    python3 scripts/compare_reports.py BEFORE/report.json AFTER/report.json NAME_BEFORE NAME_AFTER

Each figure is read from the report.json that `signoff run` writes. A figure
that either report lacks stops the script, so that no row is left blank.
"""
import json
import sys

ROWS = [
    ("setup slack, func at SS (ps)", "setup_slack_func_SS_ns", 1000, "{:+.2f}"),
    ("setup slack, shift at SS (ns)", "setup_slack_shift_SS_ns", 1, "{:+.3f}"),
    ("hold slack at FF (ps)", "hold_slack_func_FF_ns", 1000, "{:+.2f}"),
    ("hold slack at SS (ps)", "hold_slack_func_SS_ns", 1000, "{:+.2f}"),
    ("timed endpoints", "timed_endpoints", 1, "{:,.0f}"),
    ("excepted endpoints", "excepted_endpoints", 1, "{:,.0f}"),
    ("registers", "registers", 1, "{:,.0f}"),
    ("synthesized cells", "synth_cells", 1, "{:,.0f}"),
    ("placed cells", "placed_cells", 1, "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("utilisation (%)", "utilisation_pct", 1, "{:.2f}"),
    ("signal wire (um)", "wire_length_um", 1, "{:,.0f}"),
    ("vias", "vias", 1, "{:,.0f}"),
    ("router checker markers", "router_violations", 1, "{:,.0f}"),
    ("DRC deck violations", "drc_violations", 1, "{:,.0f}"),
    ("DRC stock markers", "drc_stock_markers", 1, "{:,.0f}"),
    ("power at the workload (mW)", "power_mw", 1, "{:.3f}"),
    ("leakage (mW)", "leakage_power_mw", 1, "{:.3f}"),
    ("clock power (mW)", "clock_power_mw", 1, "{:.3f}"),
    ("static IR drop (%)", "ir_drop_pct", 1, "{:.3f}"),
    ("mean clk latency at SS (ps)", "clock_latency_ns", 1000, "{:.1f}"),
    ("clk skew at SS (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("port-register skew (ps)", "port_skew_ns", 1000, "{:.1f}"),
    ("clock slew (ps)", "clock_slew_ps", 1, "{:.1f}"),
]


def main():
    before_file, after_file, before_name, after_name = sys.argv[1:5]
    before = json.load(open(before_file))["figures"]
    after = json.load(open(after_file))["figures"]
    lines = []
    for label, key, scale, form in ROWS:
        if key not in before or key not in after:
            sys.exit(f"compare_reports: {key} is missing from {before_file if key not in before else after_file}")
        lines.append((label, form.format(before[key] * scale), form.format(after[key] * scale)))
    widths = [max(len(row[i]) for row in lines + [("figure", before_name, after_name)]) for i in range(3)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(("figure", before_name, after_name), widths)).rstrip(), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in lines]
    out.append(rule)
    print("\n".join(out))


if __name__ == "__main__":
    main()
