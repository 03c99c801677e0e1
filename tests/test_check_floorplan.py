import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"


def run_check(def_name, scan_report="scan_chains.rpt"):
    lef = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(CASES / def_name),
        "--level", "partition", "--lef", str(lef), "--limits", str(ROOT / "signoff" / "rtm_lane.limits.toml"),
        "--utilization", "0.62", "--scan-report", str(CASES / scan_report), "--chains", "1",
        "--layers", "M4", "M5", "M6",
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_partition_passes():
    result = run_check("partition.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout


def test_phy_pin_on_north_edge_fails():
    result = run_check("partition_pin_north.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL pin sides" in result.stdout
    assert "rx_data[0] on the north edge, expected south" in result.stdout


def test_chain_ending_on_first_stage_fails():
    result = run_check("partition.def", "scan_chains_first_stage.rpt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL scan chains" in result.stdout
    assert "ends on the synchronizer's first stage" in result.stdout
