import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slack_gate"


def gate(case, pending=CASES / "pending", stage="5_3_route"):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "slack_gate.py"), "temari_port", str(CASES / case),
                             stage, str(pending)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_listed_misses_pass():
    status, text = gate("listed")
    assert status == 0, text
    assert "temari_port: setup func slow tx_fclk -31.7 ps, listed at -31.7 ps" in text
    assert "40 items read, 4 negative" in text


def test_miss_worse_than_listed_fails():
    status, text = gate("worse")
    assert status == 1
    assert "setup func slow tx_fclk -35.0 ps is worse than listed (-31.7 ps)" in text


def test_miss_in_an_unlisted_group_fails():
    status, text = gate("new_group")
    assert status == 1
    assert "setup func slow core_clk -4.2 ps is negative and not listed" in text


def test_unread_table_line_fails():
    status, text = gate("unparsed")
    assert status == 1
    assert "unread line" in text


def test_group_that_the_table_lost_fails():
    # the timer's worst hold in func at the slow corner is in no group of the table
    status, text = gate("hidden")
    assert status == 1
    assert "the timer -40.3 ps" in text


def test_missing_reports_or_pending_fail(tmp_path):
    assert gate("listed", stage="6_final")[0] == 1
    assert gate("listed", pending=tmp_path / "pending")[0] == 1


def test_bad_or_stale_rows_fail(tmp_path):
    rows = (CASES / "pending").read_text()
    bad = tmp_path / "bad"
    bad.write_text(rows + "slack/temari_port/func/slow/rx_fclk/setup  none  no figure\n")
    assert gate("listed", pending=bad)[0] == 1
    stale = tmp_path / "stale"
    stale.write_text(rows + "slack/temari_port/func/slow/rx_fclk/setup  -3.0  a miss that has since closed\n")
    status, text = gate("listed", pending=stale)
    assert status == 1
    assert "setup func slow rx_fclk 58.9 ps meets, listed at -3.0 ps: remove the row" in text
