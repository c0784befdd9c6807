# ----------------------------------------------------------------------------
# test_virus_stimulus.py  Committed virus beats against their generator
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "scripts" / "virus_stimulus.py"
COMMITTED = ROOT / "tests" / "cases" / "virus_ingress.hex"


def test_committed_virus_file_is_the_generator_output(tmp_path):
    written = tmp_path / "virus_ingress.hex"
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(written)], check=True)
    assert COMMITTED.read_bytes() == written.read_bytes(), \
        f"{COMMITTED.relative_to(ROOT)} differs from the output of {GENERATOR.relative_to(ROOT)}"
