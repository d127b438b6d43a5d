"""Each verification check of checks.mk passes a sound small input and fails a faulty one."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"


def make(target, build, **variables):
    command = ["make", "--no-print-directory", "-f", "checks.mk", target, f"CHECKS_BUILD={build}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def output(result):
    return result.stdout + result.stderr


@pytest.fixture(scope="module")
def build(tmp_path_factory):
    return tmp_path_factory.mktemp("checks").resolve()


# Vt mix
def run_vt(design):
    command = [sys.executable, str(ROOT / "scripts" / "check_vt.py"), str(design)]
    return subprocess.run(command, capture_output=True, text=True)


def test_vt_within_limit_passes():
    result = run_vt(CASES / "vt" / "low_slvt.def")
    assert result.returncode == 0, result.stdout
    assert "SLVT 16.7% of 12 cells" in result.stdout


def test_vt_over_limit_fails_with_taps_left_out():
    result = run_vt(CASES / "vt" / "high_slvt.def")
    assert result.returncode == 1
    assert "FAIL, SLVT 40.0% of 10 cells" in result.stdout


def test_vt_reads_netlist():
    result = run_vt(CASES / "equiv" / "good.v")
    assert result.returncode == 0, result.stdout
    assert "of 11 cells" in result.stdout


# Equivalence
def run_equiv(build, netlist):
    return make("equiv", build, EQUIV_BUILD=build / f"equiv_{netlist}", EQUIV_TOP="counter",
                EQUIV_RTL=CASES / "equiv" / "counter.sv", EQUIV_NETLIST=CASES / "equiv" / f"{netlist}.v",
                EQUIV_PARAMETERS="", EQUIV_STAGES="", EQUIV_BUDGET_S=120, EQUIV_THREADS=2)


def test_equiv_proves_sound_netlist(build):
    result = run_equiv(build, "good")
    assert result.returncode == 0, output(result)
    assert "EQUIV PASS: equal" in result.stdout


def test_equiv_fails_netlist_with_lost_reset(build):
    result = run_equiv(build, "bad")
    assert result.returncode != 0
    assert "EQUIV FAIL: not equal" in result.stdout


# Unknowns after reset
def run_xcheck(build, stand_in):
    sources = f"tb/cells/ICGx1_ASAP7_75t_L.sv {CASES / 'xcheck' / stand_in}.sv"
    return make("xcheck-rtl", build, XCHECK_BUILD=build / f"xcheck_{stand_in}", XCHECK_SOURCES=sources, CLIP_LANES=4)


def test_xcheck_passes_reset_outputs(build):
    result = run_xcheck(build, "dpt_idle")
    assert result.returncode == 0, output(result)
    assert "XCHECK PASS" in result.stdout


def test_xcheck_fails_unreset_output(build):
    result = run_xcheck(build, "dpt_unreset")
    assert result.returncode != 0
    assert "csr_bvalid is" in result.stdout


# Clock tree
def run_clocks(build, design):
    return make("check-clocks", build, CLOCK_DEF=CASES / "clocks" / design,
                CLOCK_SDC=CASES / "clocks" / "clock.sdc")


def test_clocks_balanced_tree_passes(build):
    result = run_clocks(build, "balanced.def")
    assert result.returncode == 0, output(result)
    assert "check_clocks: core_clk PASS, 4 registers" in result.stdout


def test_clocks_late_register_fails(build):
    result = run_clocks(build, "late_register.def")
    assert result.returncode != 0
    assert "check_clocks: core_clk FAIL" in result.stdout
    assert "latest flop_3/CLK" in result.stdout


def test_clocks_without_database_fails(build):
    result = run_clocks(build, "missing.def")
    assert result.returncode != 0
    assert "no clock tree database" in result.stdout


# Scan shift
def run_scan(build, netlist, chains):
    return make("scan-sim", build, SCAN_BUILD=build / f"scan_{netlist}_{chains}",
                SCAN_NETLIST=CASES / "scan" / f"{netlist}.v", SCAN_CHAINS=CASES / "scan" / f"{chains}.tsv",
                SCAN_MODELS="")


def test_scan_shifts_through_both_chains(build):
    result = run_scan(build, "two_chains", "two_chains")
    assert result.returncode == 0, output(result)
    assert "SCAN PASS: 2 chains" in result.stdout


def test_scan_fails_chain_one_flop_short(build):
    result = run_scan(build, "short_chain", "two_chains")
    assert result.returncode != 0
    assert "SCAN chain 0:" in result.stdout
    assert "SCAN chain 1:" not in result.stdout


def test_scan_fails_flop_left_off_chain_file(build):
    result = run_scan(build, "two_chains", "missing_flop")
    assert result.returncode != 0
    assert "1 scan flops on no chain, first first_1" in result.stdout


def test_scan_leaves_spare_flops_off_the_chains(build, tmp_path):
    netlist = (CASES / "scan" / "two_chains.v").read_text().replace(
        "  TAPCELL_ASAP7_75t_L tap_0 ();",
        "  DFFHQNx1_ASAP7_75t_L spare_0_0_dff_0 (.CLK(logic_0), .D(logic_0), .QN());\n  TAPCELL_ASAP7_75t_L tap_0 ();")
    (tmp_path / "spare.v").write_text(netlist)
    result = make("scan-sim", build, SCAN_BUILD=build / "scan_spare", SCAN_NETLIST=tmp_path / "spare.v",
                  SCAN_CHAINS=CASES / "scan" / "two_chains.tsv", SCAN_MODELS="")
    assert result.returncode == 0, output(result)
    assert "5 in all, 1 spare flops off the chains" in result.stdout
    assert "SCAN PASS: 2 chains" in result.stdout


def test_scan_fails_spare_flop_on_a_chain(build, tmp_path):
    chains = (CASES / "scan" / "two_chains.tsv").read_text().replace("\tfirst_1\t", "\tspare_0_0_dff_0\t")
    (tmp_path / "spare.tsv").write_text(chains)
    result = make("scan-sim", build, SCAN_BUILD=build / "scan_spare_chain",
                  SCAN_NETLIST=CASES / "scan" / "two_chains.v", SCAN_CHAINS=tmp_path / "spare.tsv", SCAN_MODELS="")
    assert result.returncode != 0
    assert "chain 0: spare flop spare_0_0_dff_0 is on the chain" in result.stdout


# Testbench from random register contents
def run_bench_random(build, stand_in):
    sources = f"{CASES / 'bench' / stand_in}.sv {CASES / 'bench' / 'step_pair_tb.sv'}"
    return make("bench-random", build, BENCH_BUILD=build / f"bench_{stand_in}", BENCH_SOURCES=sources,
                BENCH_TOP="step_pair_tb", BENCH_RANDOM_MODULE="step_pair", BENCH_RANDOM_SEEDS="1 2 3 4 5 6 7 8")


def test_bench_random_passes_check_that_waits_for_reset(build):
    result = run_bench_random(build, "step_pair_guarded")
    assert result.returncode == 0, output(result)
    assert result.stdout.splitlines().count("BENCH PASS") == 8


def test_bench_random_fails_check_that_trusts_unset_reset(build):
    result = run_bench_random(build, "step_pair_unguarded")
    assert result.returncode != 0
    assert "step count" in result.stdout


def test_bench_random_guarded_check_fires_after_reset(build):
    result = run_bench_random(build, "step_pair_guarded_double")
    assert result.returncode != 0
    assert "step count 3" in result.stdout


def bench_random_seeds(target):
    command = ["make", "--no-print-directory", "-n", "-f", "checks.mk", target]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True)
    return [int(seed) for seed in re.findall(r"random_(\d+)\.log", result.stdout)]


def test_bench_random_runs_the_whole_sweep():
    assert sorted(set(bench_random_seeds("bench-random"))) == list(range(1, 201))
