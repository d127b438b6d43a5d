"""The macro duty report passes gated pins that see exactly their enabled edges, and fails the rest."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PINS = ["bank_0.clk", "bank_1.clk", "bank_2.clk", "bank_3.clk", "ray_state.clk", "tmax.wclk", "tmax.rclk",
        "queue_0.wclk", "queue_0.rclk", "queue_1.wclk", "queue_1.rclk", "queue_2.wclk", "queue_2.rclk",
        "queue_3.wclk", "queue_3.rclk"]


def report(tmp_path, edges_of, pins=PINS, options=()):
    lines = ["BENCH PASS"]
    lines += [f"DUTY {name} enabled 100 edges {edges_of(name)} cycles 400" for name in pins]
    log = tmp_path / "workload.log"
    log.write_text("\n".join(lines) + "\n")
    command = [sys.executable, str(ROOT / "scripts" / "macro_duty.py"), str(log), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_gated_pins_pass(tmp_path):
    result = report(tmp_path, lambda name: 100)
    assert result.returncode == 0, result.stdout
    assert "PASS macro duty: clock pins at 3.750 of 15 pins' edges, 10.70 mW" in result.stdout


def test_pin_clocked_without_enable_fails(tmp_path):
    result = report(tmp_path, lambda name: 400 if name == "tmax.wclk" else 100)
    assert result.returncode == 1
    assert "FAIL macro duty: tmax.wclk had 400 clock edges in 400 cycles with 100 enabled" in result.stdout


def test_ungated_pins_pass_only_with_every_edge(tmp_path):
    assert report(tmp_path, lambda name: 400, options=["--ungated"]).returncode == 0
    assert report(tmp_path, lambda name: 100, options=["--ungated"]).returncode == 1


def test_missing_pin_fails(tmp_path):
    result = report(tmp_path, lambda name: 100, pins=PINS[:-1])
    assert result.returncode == 1
    assert "14 DUTY lines" in result.stdout
