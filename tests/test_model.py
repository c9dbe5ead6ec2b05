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


def test_restart():
    sys.path.insert(0, str(ROOT / "model"))
    from csi_model import CONFIG, FIELD_N, FIELD_RESTART, PILOT, CsiModel, Link

    def config(model, field, value):
        return model.beat(CONFIG, 0, (field << 16) | value)

    pilots = [0x12345678, 0x7FFF8000, 0x0F00F100, 0xC0004000, 0x23451234, 0x00010001]
    trained = CsiModel()
    for data in pilots:
        for link in (5, 6):
            trained.beat(PILOT, link, data)
    other = trained.links[6].row()
    assert trained.links[5].row() != Link().row()

    # restart and then a pilot equals a fresh link's first pilot
    assert config(trained, FIELD_RESTART, 5) == []
    assert trained.links[5].row() == Link().row()
    assert trained.links[5].history == Link().history
    fresh = CsiModel()
    assert trained.beat(PILOT, 5, pilots[0]) == fresh.beat(PILOT, 5, pilots[0])
    assert trained.links[5].row() == fresh.links[5].row()
    assert trained.links[6].row() == other
    assert (trained.m, trained.horizon, trained.link_count) == (fresh.m, fresh.horizon, fresh.link_count)

    # values at and above N are dropped
    config(trained, FIELD_N, 6)
    before = [link.row() for link in trained.links]
    for value in (6, 7, 255, 256, 0xFFFF):
        assert config(trained, FIELD_RESTART, value) == []
    assert [link.row() for link in trained.links] == before
    assert trained.link_count == 6
    config(trained, FIELD_RESTART, 5)
    assert trained.links[5].row() == Link().row()
    assert trained.links[6].row() == other
