import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def test_model_checks():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "check_model.py")],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr


def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True, text=True, timeout=300)
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
