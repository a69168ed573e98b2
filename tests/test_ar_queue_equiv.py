"""AR queue equivalence proof."""

import subprocess
import sys
from pathlib import Path

PROVE = Path(__file__).resolve().parent / "formal" / "ar_queue_equiv" / "prove"


def test_ar_queue_matches_prior_rtl():
    run = subprocess.run([sys.executable, str(PROVE)], capture_output=True, text=True)
    report = run.stdout + run.stderr
    assert run.returncode == 0, report
    assert "ar_queue_equiv: PASS" in report, report
