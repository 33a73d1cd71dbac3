"""Probe reference routes in the seed summary, read from the crossing table."""
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tools"))

import pnr_summary  # noqa: E402

HEADER = ["| from | to | method | source | sink | pin | levels | routed ns | from | bound ns |",
          "|---|---|---|---|---|---|---|---|---|---|"]


def row(sink, delay, method="reference sample, fixed sites and routes", bound="0.8"):
    return (f"| comp_clocks.ref_clk | comp_clk | {method} | comp_clocks.ref_clk | {sink} | M | 0 | {delay} | sdf "
            f"| {bound} |")


def test_probe_routes_within_bound():
    lines = HEADER + [row("comp_clocks.probe.ref_at_edge", "0.558"), row("comp_clocks.probe.ref_after_edge", "0.564"),
                      row("link.u_phase.held_90", "1.600", method="phase resample, fixed sites", bound="4.0")]
    probes = pnr_summary.probe_routes(lines)
    assert probes == [("comp_clocks.probe.ref_at_edge", "M", 0.558, 0.8),
                      ("comp_clocks.probe.ref_after_edge", "M", 0.564, 0.8)]
    assert pnr_summary.probe_misses("seed1", probes) == []


def test_probe_route_over_bound_fails():
    probes = pnr_summary.probe_routes(HEADER + [row("comp_clocks.probe.ref_after_edge", "0.865")])
    assert pnr_summary.probe_misses("seed4", probes) == [
        "seed4: probe reference route comp_clocks.probe.ref_after_edge.M 0.865 ns over 0.8 ns"]


def test_probe_route_without_delay_fails():
    with pytest.raises(ValueError, match="has no routed delay"):
        pnr_summary.probe_routes(HEADER + [row("comp_clocks.probe.ref_at_edge", "-")])
